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
     - in progress when this record was written: 87 cells new or resized, 169 nets opened, the
       held route of 247 nets running
     -
