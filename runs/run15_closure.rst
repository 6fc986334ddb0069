Run 15: the tree and all later stages again with run 14's fixes
================================================================

Run 15 is ``make layout VARIANT=base`` on 430bc27. Synthesis, floorplan and placement were not run
again: their databases came from run 14 (708ef7b), and no file that those stages read has changed
since (the changes after 708ef7b touch the tree's leaf repair, the ECO scripts, the Makefile's later
recipes, the late change and documents). ORFS judged the three stages up to date, and the run
started at the clock tree with these fixes in it:

- the leaf repair moves a far register to the nearest leaf of the same kind within 35 um before it
  gives any register a leaf buffer of its own (8cf7904, design review finding 33);
- the dummy loads' supplies are tied before they are held (0d1219a, finding 32);
- the timing ECO may run two buffer rounds (73f2f68), routes the markers of a round again
  (709d15e), and times port paths against the reference register that the project's SDC takes
  on the routed wires, as sign-off does (25e6ea5, finding 35);
- ``make layout`` runs the own layout check on the tree and stops on a failure (20166da).

8 threads throughout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow's own figures)
   * - clock tree
     - 4.7 minutes, 2.2 GB
     - tap means 424.2 to 447.4 ps, 208 pad buffers, 686 dummy loads held, 24 far registers
       moved to a nearer leaf, 25 nets split by 28 leaf buffers (run 14: 29 nets, 35 buffers),
       1,625 hold buffers
   * - own check at the tree (``make check-targets`` on 4_cts)
     - 3 minutes
     - 13 passed, 0 failed. Port register arrivals at the slow corner: s_axis 401.3 to 404.3 ps,
       m_axis (with m_desc) 401.3 to 420.0 ps, spread 18.7 ps (run 14: 59.7 ps, one register
       behind its own leaf buffer), reg 76.6 to 79.0 ps
   * - global routing with repair
     - 45 minutes, 3.9 GB
     - 1,661 buffers in 955 nets, 802 hold buffers; setup +12.20 ps, hold +10.84 ps (run 14:
       +15.42 and +10.74); no overflow
   * - detailed routing, first start
     - ended after 24 minutes at 33.8 GB by the kernel's out-of-memory kill (signal 9), in its
       first pass: a stray text command started beside it (an awk pattern with an interval
       expression, left waiting) had grown to 39 GB
     - none. The stray command was ended and the route started again alone
   * - detailed routing
     - 2 hours 55 minutes, 42.0 GB
     - 40,845 violations after the first pass, 7,182 after the second, 0 at the end (run 14:
       40,374, 6,948, 0)
   * - timing ECO, round 0 (measure, with the SDC read on the routed wires)
     - about 5 minutes
     - setup -7.6 ps (TNS -24.7 ps), hold -18.1 ps, 8 slew misses (run 14, with the frozen
       reference register: setup -37.6 ps, hold -15.3 ps)
   * - round 1, threshold swaps
     - about 8 minutes
     - 13 R->L, 12 L->R; setup +5.2 ps, hold -7.7 ps, 8 slew misses
   * - round 2, buffers
     - about 30 minutes (repair, held route, cleanup, measure)
     - 11 slew buffers in 14 nets and 76 hold buffers; 87 cells new or resized, 169 nets
       opened; the held route of 247 nets left 2 markers, and the route cleanup routed the 4
       nets they named and 78 nets without wires again: 0 violations. Setup +5.3 ps, hold
       +10.1 ps, 5 slew misses (``clone31790/A`` 365.2 ps, ``u_slice_b/place22991/A`` 363.6,
       ``u_slice_b/_41900_/A`` 363.5, ``u_slice_b/place22974/A`` 345.4, ``u_slice_b/_41799_/A``
       345.2, at SS against 320); kept
   * - round 3, buffers
     - about 5 minutes
     - repair_design found the 5 slew misses and changed no cell: it times on its own wire
       estimate (EST-0027, no estimated parasitics) and not on the SPEF, so these nets pass in
       its view. The route step then had no guide for the 78 nets without wires (DRT-0626) and
       the round was not kept. A round that changes no cell should stop before its route
   * - route cleanup
     - about 6 minutes
     - 0 markers from the full detailed route
   * - clock slew ECO
     - about 25 minutes
     - measure at TT: 6 of 11,623 register clock pins over 60 ps, worst 66.6 ps, on
       ``clknet_1_1__leaf_clock_tap_west_7_gates`` (8 loads), and
       ``clknet_3_2__leaf_u_slice_b/staging_clk_part6`` over the 50 ps target (60.8 ps, 17
       loads). Both were split (2 and 10 loads to a copy of the driver); the held route of the 6
       nets ended with 7 violations, so the split was not kept. Its route step has no cleanup of
       its markers, as the timing ECO's has had since 709d15e
   * - clean measure, fill, final report and GDS
     - about 12 minutes
     - setup +5.3 ps, hold +10.1 ps, 5 slew misses (flow's own figures at SS and FF)

Sign-off
--------

``signoff run signoff/ispica_mbs.toml -D variant=base -j 8 --record`` on run 15's 6_final
(runs/run15_signoff.txt): SIGNOFF FAIL, 26 checks passed, failed clocks, electrical and record.
The row that ``--record`` wrote was not kept, since the run does not pass.

- Setup +5.3 ps at SS, hold +10.1 ps at FF, in func and shift (``slack``, 36 of 36).
- Port skew passes at every corner (``clocks`` port_skew items); run 14b failed it on one register.
- Clock slew: 3 of 11,516 register clock pins over 60 ps at TT, worst 60.755 ps at
  ``u_slice_b/staging[28]$_DFF_P_/CLK``, on the leaf that the clock slew ECO split and could not
  route cleanly (above).
- Data slew: the 5 pins of the ECO's last rounds, worst ``clone31790/A`` 357.7 ps at SS.
- DRC, LVS, equiv, rtl, structure, grid, ir (2.43%), power (122.8 mW), gatesim, bench (13.8 bytes
  per cycle), coverage, mutants and goals pass.

Own checks on 6_final: ``make check`` passes; ``make check-targets`` 12 of 13, failing its own
port spread target, m_axis 346.8 to 397.4 ps at the slow corner on the routed parasitics (50.6 ps
against 47; the latest register is 13.2 ps after the group's mean and the earliest 37.4 ps before
it, so every register is within the specification's 47 ps of the mean, which sign-off's port skew
also finds); ``make scan-shift`` and ``make reset-unknown`` pass; ``make compare-timing`` passes:
the worst 100 flow endpoints lie within 1.8 ps of sign-off's parasitics (largest at
``m_desc_tdata[6]``), the first run laid out with 25e6ea5.

What is left and its cause
--------------------------

- Data slew, 5 pins: the ECO's repair_design times on its own wire estimate (EST-0027), not on the
  SPEF that the measure reads, so after round 2 it saw these nets as clean and changed nothing. The
  fix is a repair on the measured list: buffer or upsize the drivers of the pins in the round's
  slew report.
- Clock slew, 3 pins at 60.8 ps: the clock slew ECO found the leaf and split it, but its held route
  left 7 violations and it has no cleanup of its markers; it needs the route cleanup that the timing
  ECO gained in 709d15e.
- A buffer round that changes no cell should end the rounds before its route step.
