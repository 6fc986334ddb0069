Run 19: the m_axis spread after routing, and the late change's chain balance
===========================================================================

Run 19 closes the two own layout targets that release 1.0 left open: the plan's spread of 47 ps
between the registers of one port group, which the ``m_axis`` group missed in both revisions
(50.6 ps at the slow corner), and the balance of the late change's scan chains (758 to 768 flops
on ``clk``, the plan keeps them within one). Both earlier attempts at the spread (runs 14 and 15)
worked at the tree; this third attempt works on the routed wires.

Cause
-----

``make check-targets`` listed the ``m_axis`` group's arrivals on run 16's 6_final at the slow
corner (scripts/port_clock.tcl, the check's own measure). Four registers stood apart: the
descriptor registers ``u_descriptors/stage_count[0]``, ``stage_count[1]``, ``count_descriptor``
and ``output_valid`` at 346.8 to 347.9 ps, and the other 760 from 373.3 to 397.4 ps. The four hang
on the tap ``clock_tap_m_axis_west``, whose branch (five pad buffers ``clock_pad_22`` to ``26``,
the tap and three buffers below it) feeds them alone. The tree step had trimmed that tap with the
pad buffers on estimated wires: at the tree the group read 401.3 to 420.0 ps (18.7 ps, run 15).
On the routed wires the group read 346.8 to 397.4 ps: the four at this tap, within the group's
18.7 ps at the tree, now came 25.4 ps before the next register, which opened the group to 50.6 ps.

The late change's new flops join the chain of a flop near their place, and those places lie where
only chains 0 to 6 run.

Fix
---

.. list-table::
   :header-rows: 1

   * - change
     - what it does
   * - port spread step (9cae158), after the timing ECO's rounds
     - For a group over its target less 5 ps, takes the registers earlier than the latest less
       that (the early set) and the clock buffers whose every sink is an early register (their
       own branch), and swaps those one threshold flavour slower, one buffer at a time, the
       buffers above the most early registers and farthest from them first. A swap stays only
       while every pin of the early registers keeps its setup and hold slack, or the timing ECO's
       targets (5 ps setup, 2 ps hold). No cell or wire moves; the step checks that each master
       it swaps in has the old one's footprint. The late change keeps the base's tree and skips
       it.
   * - chain balance (a0032ea), in the late change's functional ECO
     - Targets each ``clk`` chain at the mean length rounded down or up, with the longer targets
       placed by dynamic programming so that the fewest flops pass between neighbouring chains
       (the base stitches the chains in order across the block), and moves flops between
       neighbouring chains at their nearest direct QN-to-SI links: three scan links a move, no
       cell moved.

The first try of the spread step swapped the whole branch at once: the spread fell to 31.9 ps, but
shift-mode hold at the scan inputs of ``count_descriptor`` and ``stage_count[0]`` fell from 19.0
and 24.1 ps to -14.4 and -4.7 ps, the step's own check refused it, and every swap was taken back.
The step then took one buffer at a time. The chain balance was tried first on run 18's layout (a
scratch copy): 41 moves of at most 0.9 um, chains 762 to 763, and the target check's chain balance
and trace passed on the copy.

Run 19, base
------------

The port spread step and the stages after it, from run 16's rounds (5_4_eco.odb; the clock slew
ECO and the rounds come before the step and were not run again), at 8 threads as run 16: the
step, the route cleanup, the clean measure and ``make final``.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - port spread step
     - ``m_axis`` 50.6 ps slow and 23.8 ps fast; 4 early registers (before 355.4 ps); one swap,
       ``clock_pad_22`` BUFx4 LVT to RVT: 41.0 ps slow, 20.7 ps fast. Worst slack at the early
       registers' pins after it: setup 69.7 ps, hold 15.7 ps. ``s_axis`` (29.1 ps) and ``reg``
       (4.0 ps) untouched
   * - route cleanup, clean measure
     - setup +5.5 ps, hold +10.1 ps, 0 slew misses (as run 16)
   * - fill, GDS, final report
     - 6_final
   * - own checks on 6_final
     - ``make check`` 21 of 21; ``make check-targets`` 13 of 13 (``m_axis`` 356.4 to 397.4 ps at
       the slow corner, 41.0 ps; 220.1 to 240.8 ps at the fast corner, 20.7 ps); ``make
       scan-shift`` 16 of 16 chains; ``make reset-unknown`` 5 of 5

Run 19, late change
-------------------

``make eco-layout NUM_CORES=14`` on run 19's base 6_final, at a0032ea (the revision's synthesis of
run 17 kept).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - functional ECO
     - 174 cells added, 104 removed, 0 moved (as run 17); 7 registers taken out, 17 new flops
   * - chain balance
     - ``clk`` chains 765, 768, 768, 758, 760, 762, 763 and 8 x 762 before; targets 763 for
       chains 0 to 9 and 762 for 10 to 14; 41 moves of at most 0.9 um (chain 0 to 1: 2, 1 to
       2: 7, 2 to 3: 12, 3 to 4: 7, 4 to 5: 4, 5 to 6: 3, 6 to 7: 3, 7 to 8: 2, 8 to 9: 1),
       123 scan link nets to route; the same moves as on the scratch copy of run 18
   * - held route of the 491 changed nets, cleanup
     - violations 1,445, 200, 130, 37, 34, 32, 31, 31, 17, 17, 16 over ten passes; the cleanup:
       147, 34, 18, 1, 1, 0
   * - ``make eco-verify`` on the patched database
     - every register, memory input and output computes the revision's function
   * - timing round 0 (measure)
     - setup -57.2 ps (``u_reg_file/opaque_seen``, as run 17), hold -47.9 ps, 6 slew misses. Run
       17 read hold +9.9 ps here, so the hold misses come with the chain moves' new scan links:
       of the 24 scan flops that round 1 slowed for hold, 11 are a moved flop or the flop that it
       now feeds
   * - round 1 (threshold swaps: 24 LVT to RVT, 4 RVT to LVT)
     - setup +5.6 ps, hold -22.6 ps
   * - round 2 (57 cells new or resized, 111 nets routed again)
     - setup +5.5 ps, hold +10.1 ps, 2 slew misses
   * - round 3 (1 cell, 2 nets)
     - setup +5.5 ps, hold +10.0 ps, 0 slew misses (kept); the clean measure the same
   * - marker list 1 (run 17b's markers), held route
     - violations 674, 44, 20, 0
   * - ``make eco-settle``
     - try 1 stopped at DRT-1231 on ``u_egress/g_entry[2].beat[37]`` SE, as in run 18; try 2
       (``net28269`` routed from its guides): 22, 19, 12, 0 violations; 1,709 held clock nets
       written back unchanged
   * - fill, GDS, ``make eco-verify`` on 6_final
     - the layout computes the revision's function

Sign-off
--------

Both sign-off runs of the base that were started beside the late change's routes were killed by the
kernel for want of memory (the first with 6 jobs beside the functional route, the second with 2
jobs when the settle began), after their checks so far had passed. The runs that count ran after
the late change's layout:

- ``signoff run signoff/ispica_mbs.toml -D variant=base -j 7 --release`` on run 19's base:
  **SIGNOFF PASS**, 29 passed, the record among them (the base's figures are those of run 16),
  runs/run19_release_base.txt.
- ``signoff run signoff/ispica_mbs_eco.toml -D variant=eco -j 7 --record`` on run 19's late
  change, beside it: **SIGNOFF PASS**, 29 passed (the record not compared while it is written),
  runs/run19_signoff_eco.txt. Setup +4.8 ps at SS, hold +10.1 ps at FF, 229 cells added or moved,
  27 resized, 104 removed; frozen 10 of 10, routing 5 of 5, drc 3 of 3. The figures went to
  runs/signoff.csv (5ea7096).
- ``signoff run signoff/ispica_mbs_eco.toml -D variant=eco -j 10 --release`` (own ``--out``) on
  run 19's late change, after the record was committed: **SIGNOFF PASS**, 30 passed, the record
  among them, runs/run19_release_eco.txt.

Views: ``make views`` and ``make check-views`` for each revision, with the parasitics of the runs
above (base: the ``--release`` run; late change: the ``--record`` run): 19 of 19 each. ``make
compare-timing`` on the base: the flow's 100 worst setup endpoints at SS lie within 3.2 ps of
sign-off's parasitics (``m_axis_tdata[2]``; 5 ps allowed). ``make ndr-spacing VARIANT=eco``: 242
pairs of wire rectangles at 183 pairs of nets nearer to a clock root net than its rule's spacing
(run 18: 222 at 167); the README's open items give the rest.

Own checks on run 19's late change: ``make check-targets`` 13 of 13 (chains 762 to 763 in the
report and the database; ``m_axis`` 356.5 to 397.4 ps at SS, 40.9 ps, and 20.7 ps at FF);
``make scan-shift`` 16 of 16 chains; ``make eco-reset-unknown`` 5 of 5. Its picture is
runs/layout_run19_late_change.png (``make picture VARIANT=eco``).
