Run 21: the late change on run 20's base
========================================

Run 21 lays the second revision out on run 20's base, so that both revisions carry the RTL freeze
at 53b565e. The base is run 20's own databases (6_final.odb sha1
94c1112e6ad0d367d3fe66a8c075feade9ee4c99, as its record gives), which this machine still held, so
the base was not built again and its sign-off of run 20 stands. The flow is that of efdda0c;
the commits after it change records and documents only.

Layout
------

``make eco-synth``, then ``make eco-layout NUM_CORES=12`` on run 20's 6_final (2 h 45 min of wall
clock).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - functional ECO
     - the log's counts: "163 cells added, 7 registers taken out, 106 cells swept, 0 spare flops
       reused", 8 far-load buffers, then "170 cells added, 112 removed, 0 resized, 0 moved; added
       and moved 170 of at most 500"; 17 new flops on a neighbouring flop's clock leaf and chain.
       The revision's synthesis against the base's: 82 endpoints changed, 17 added, and 19 absent
       from the revision (the 7 registers taken out and 12 spare flops, which stay placed)
   * - chain balance
     - ``clk`` chains before: 764 766 765 765 759 762 763 761 762 762 762 762 762 762 761;
       targets 763 for chains 0 to 7 and 762 for 8 to 14, reached with 36 moves of 0.3 to 0.5 um
   * - held route of the 494 changed nets, cleanup
     - violations 1,407, 216, 149, 44, 23, 21, 18, 18, 16, 16, 16; the cleanup of the 26 nets
       that the 16 markers name: 178, 18, 14, 1, 1, 0
   * - ``make eco-verify`` on the patched database
     - every register, memory input and output computes the revision's function
   * - timing round 0 (measure)
     - setup +12.0 ps, hold -43.6 ps, 3 slew misses
   * - round 1 (threshold swaps: 31 LVT to RVT for hold)
     - setup +12.0 ps, hold -35.3 ps, 3 slew misses
   * - round 2 (66 hold buffers, 2 slew buffers, 1 resized; 249 nets routed again, 44 of them
       released where their metal met a changed cell)
     - the route stopped at 13 violations after its iterations, and the cleanup of 100 nets took
       them to 0 (120, 33, 6, 6, 0); setup +12.1 ps, hold +10.3 ps, 0 slew misses (kept); the
       clean measure the same
   * - ``make eco-settle``
     - try 1 stopped at DRT-1231 on ``u_egress/g_entry[6].beat[58]`` SE, as in runs 18 and 19 on
       another flop; try 2 (that net routed from its guides): 31, 8, 8, 0 violations; 1,693 held
       clock nets written back unchanged
   * - fill, GDS, ``make eco-verify`` on 6_final
     - the layout computes the revision's function; 6_final.odb sha1
       a123ac4ce7524c2ec17f989ea0dc048fe3287691

The functional route and the round-2 route each stopped with markers left against held nets (16
and 13), as in run 19, and their cleanups cleared them. Round 1 swapped 31 scan flops' drivers for
hold, and round 2's 66 hold buffers sit on the scan links of the balanced chains and the new flops.

Sign-off
--------

``signoff run signoff/ispica_mbs_eco.toml -D variant=eco -j 11 --record`` on 6_final, alone on the
machine: **SIGNOFF PASS**, 29 passed (runs/run21_signoff_eco.txt; 28 min). The figures went to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (53b565e)
     - run 19 (feec426)
   * - setup at SS (func)
     - +12.1 ps
     - +4.8 ps
   * - hold at FF (func and shift)
     - +10.3 ps
     - +10.1 ps
   * - cells added or moved, resized, removed (500 allowed added or moved)
     - 238, 30, 112
     - 229, 27, 104
   * - data slew, worst
     - 289.5 ps at SS (320 allowed)
     - not in its record
   * - clock slew at TT, worst register clock pin
     - 46.6 ps (60 allowed)
     - not in its record
   * - port skew at SS, TT, FF
     - 33.3, 22.8, 17.1 ps (47.15 allowed)
     - not in its record
   * - IR drop, VSS
     - 2.43% (3% allowed)
     - not in its record
   * - power on the workload at TT
     - 122.8 mW
     - 122.9 mW

The ``frozen`` check passed 10 of 10 with the ``c_last`` and ``m_last`` exception naming the two
registers exactly: the clock tree shows 0 changes beyond the 24 that the exception list allows (the
17 new flops and the 7 registers taken out), and no exception name matches nothing. The eight
sinks ``u_resolver.c_last_lane[3:0]`` and ``u_resolver.m_last_lane[3:0]`` are therefore compared
with the base and kept their clock connection and leaf.

Own checks
----------

- ``make check-targets`` on 6_final: 13 of 13. ``m_axis`` 359.6 to 397.1 ps at SS (37.5 ps) and
  216.5 to 240.0 ps at FF (23.5 ps), ``s_axis`` 12.2 ps, ``reg`` 2.4 ps, the latest port register
  397.1 ps after the pin (450 allowed); chains of 762 to 763 flops in the report and the database;
  SLVT 1.2% of 99,708 standard cells.
- ``make scan-shift``: 16 of 16 chains shift with their reported lengths, the 17 new flops among
  them.
- ``make eco-reset-unknown``: 5 of 5 on the revision's 6_final netlist.
- ``make eco-verify`` on the patched database and on 6_final: the layout computes the revision's
  function.

``make ndr-spacing VARIANT=eco``: 229 pairs of wire rectangles at 159 pairs of nets nearer to a
clock root net than its rule's spacing (M2 3, M3 75, M4 138, M5 13), against 11 at 7 pairs of nets
on run 20's base; every gap keeps the LEF's spacing, which sign-off judges. The picture is
runs/layout_run21_late_change.png (``make picture VARIANT=eco``).

Not run
-------

``make signoff`` from a clean checkout was not run: it rebuilds the base (about four hours at 12
threads) before the late change.

Release runs
------------

After this record and its figures were committed (76ef708), both revisions ran ``signoff run
--release`` side by side at 7 jobs each, each with its own ``--out``:

- base, on run 20's 6_final: **SIGNOFF PASS**, 29 passed, the record among them
  (runs/run20_release_base.txt);
- late change, on run 21's 6_final: **SIGNOFF PASS**, 30 passed, the record and ``frozen`` among
  them (runs/run21_release_eco.txt).
