Run 20: a new layout of the base for the RTL freeze at 53b565e
==============================================================

Run 20 lays out the base again from synthesis for the RTL freeze at 53b565e, which mends two faults
of the frozen RTL (design review rows 49 and 8). A parent's delimiter whose pop ended in the last
valid lane of a beat left the next beat with the prefix state of the beat's start, so a delimiter
was missed or a false one found. A core reset during a register read reloaded the held read data
while ``reg_clk`` could still sample it. The mends change the next-state logic of the prefix carry
in both bank slices and the enable of the register file's read gate, so a functional ECO on run
19's databases was possible as well. Those databases are not on this machine, and the flow rebuilds
a layout from committed files in about four hours, so the base was built anew with ``make layout
NUM_CORES=12``.

Cause and fix in the flow
-------------------------

The timing ECO's round 2 added 7 slew repeaters and 12 hold buffers and was not kept: setup fell
from +10.6 to -42.1 ps at ``u_flow_control/u_context_1/u_ram/wd_in[11]`` with two slew misses (508
and 521 ps) on a net of ``u_tracker``. One repeater was an HB1xp67 placed at (310.3, 104.0) um
beside its driver, driving a load 110 um away, and all 12 hold buffers were HB4xp67. Both cells
are in the flow's dont-use list (``*xp*``), which ORFS sets inside its own stages only: the
repair step of flow/scripts/eco_timing.tcl, a script of its own, never set it. The step now sets
the list before it repairs (efdda0c). The rounds had run without the list since they were written,
so the ECO rounds of earlier runs could have taken such cells too; their layouts were not checked
for them here. The rounds were run again from the routed database (5_3_fillcell) with the fix.

Run 20, base
------------

``make layout NUM_CORES=12`` from an empty build folder at 53b565e (synthesis to the routed
database), then, after the fix above, ``make eco NUM_CORES=12`` and ``make final NUM_CORES=12``
from the same routed database at efdda0c. Times are this machine's wall clock.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis (3 min)
     - 93,007 cells (92,765 at feec426): the prefix state of a pending pass is computed from its
       bytes in both slices
   * - floorplan, placement, tree (20 min)
     - ``make check-targets`` on 4_cts, 13 of 13: ``m_axis`` 398.0 to 421.4 ps at SS (23.4 ps),
       ``s_axis`` 6.4 ps, ``reg`` 1.6 ps; chains of 761 to 762 flops on ``clk`` and 82 on
       ``reg_clk``; SLVT 0.3%
   * - global route and its repair (42 min)
     - no overflow; setup +14.5 ps and hold +12.8 ps on the router's estimate, 766 hold buffers
   * - detailed route (2 h 6 min, 42 GB at 12 threads)
     - violations 42,662, 6,829, 5,569, 185, 7, 7, 0 (run 15: 40,845, 7,182, 5,299, 161, 9, 1,
       1, 0)
   * - clock slew ECO
     - ``clknet_3_0__leaf_clock_tap_east_0`` split: 3 to 0 register clock pins over 60 ps at TT,
       worst 124.1 to 45.8 ps (kept)
   * - timing round 0 (measure)
     - setup +2.3 ps, hold -17.3 ps, no slew miss
   * - round 1 (threshold swaps: 3 RVT to LVT for setup, 3 LVT to RVT for hold)
     - setup +10.6 ps, hold -4.6 ps
   * - round 2, before the fix
     - 7 repeaters and 12 hold buffers, all HB cells; setup -42.1 ps, 2 slew misses; not kept
   * - round 2, after the fix (21 cells new or resized, 41 nets routed again)
     - setup +11.9 ps, hold +9.9 ps, no slew miss (kept)
   * - port spread step
     - ``m_axis`` 38.1 ps at SS and 23.6 ps at FF, under the step's goal of 42 ps, so no swap;
       ``s_axis`` 8.7 ps, ``reg`` 2.4 ps
   * - route cleanup, clean measure
     - setup +11.9 ps, hold +9.9 ps, no slew miss
   * - fill, GDS, final report
     - 6_final

The databases' sha1, to compare a rebuild with (the run is repeatable at 12 threads): 5_2_route.odb
04f21431f9d6519dd35bde41033ef23f9e79429c, 5_3_fillcell.odb 068910d5d0c7a4637cf5a5bba33cc0aeadf58ddb,
5_4_eco.odb and 6_final.odb 94c1112e6ad0d367d3fe66a8c075feade9ee4c99.

Sign-off and own checks
-----------------------

- ``signoff run signoff/ispica_mbs.toml -D variant=base -j 12 --record`` on 6_final: **SIGNOFF PASS**, 28 checks
  passed (runs/run20_signoff_base.txt; 28 min). Setup +11.9 ps at SS and hold +9.9 ps at FF in
  both modes, data slew 273.1 ps at worst (320 allowed), clock slew 45.8 ps at TT (60 allowed),
  port skew 32.9, 22.5 and 16.8 ps at SS, TT and FF (47.15 allowed), IR drop 2.43%, 122.8 mW on
  the workload at TT, 83,334 cells by the size check. The figures went to runs/signoff.csv.
- ``make check``: 21 of 21 on 6_final.
- ``make check-targets`` on 6_final: 13 of 13. ``m_axis`` 358.9 to 397.0 ps at SS (38.1 ps) and
  216.3 to 239.9 ps at FF (23.6 ps), ``s_axis`` 8.7 ps, ``reg`` 2.4 ps, the latest port register
  397.0 ps after the pin (450 allowed); chains of 761 to 762 flops; SLVT 1.2% of 99,582 standard
  cells.
- ``make scan-shift``: 16 of 16 chains shift with their reported lengths on 6_final.
- ``make reset-unknown``: 5 of 5 on the synthesized netlist.

Not run
-------

The late change was not laid out on this base, so its sign-off, the frozen check with the exact
``c_last`` and ``m_last`` names, its own checks and its views are open. The base's views were built
with the ``--record`` run's parasitics (``make views``), and ``make check-views`` passed 19 of 19. The
revision's tree and bench pass on 53b565e (16 of 16).

``make compare-timing`` on the base: the flow's 100 worst setup endpoints at SS lie within 1.8 ps
of sign-off's parasitics (``m_axis_tdata[97]``; 5 ps allowed). The picture is
runs/layout_run20_routed.png (``make picture``).
