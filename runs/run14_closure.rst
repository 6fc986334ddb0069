Run 14: run 13's layout from an empty build, sign-off, and the fixes it showed
==============================================================================

Run 13 ended with the session that ran it, in the detailed route's fourth pass, and its build
folder did not survive. Run 14 is ``make layout VARIANT=base`` from an empty build folder on
708ef7b, the same files as run 13 (RTL feec426, flow 00a892b, the ECO recipe of 43b9ede). Its figures
up to the detailed route equal run 13's to the last digit. The ECO stage, which make reads when it
starts, ran from 977fc63 and a6c4487: run 13's timing rounds and route cleanup, then the new clock
slew ECO. 8 threads throughout.

Run 14 was signed off as it came out of ``make layout`` (run 14a below). Its timing ECO had dropped
round 2, so from round 2's routing on the ECO stage and the final step were run again in a scratch
variant, ``run14b``, with the fixes of 709d15e (a held route's markers routed again by the route
cleanup) and a one-off tie of the dummy loads' supplies (0d1219a's fix, which acts at the tree).
Run 14b was signed off with ``-D variant=run14b``. The commands of run 14b are those of the
Makefile's ECO recipe from round 2's route step on; they ran from a script outside the repository.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow's own figures)
   * - synthesis, floorplan, placement
     - 3.0, 0.5, 8.3 minutes (global placement)
     - 92,749 synthesized cells
   * - clock tree
     - 5 minutes
     - tap means 424.2 to 447.4 ps, 208 pad buffers, 686 dummy loads held, 29 nets split by 35
       leaf buffers, 1,633 hold buffers
   * - global routing with repair
     - 47 minutes (CI ran beside it for 20)
     - 1,640 buffers in 957 nets, 862 hold buffers; setup +15.42 ps, hold +10.74 ps; no overflow
   * - detailed routing
     - 3 hours 2 minutes, 42.2 GB
     - 31,848 violations after the first pass, 0 at the end
   * - timing ECO, round 0 (measure)
     - about 5 minutes
     - setup -37.6 ps (TNS -485.8 ps), hold -15.3 ps
   * - round 1, threshold swaps
     - about 8 minutes
     - 26 R->L, 8 L->R; setup +6.0 ps, hold -3.7 ps, 14 slew misses
   * - round 2, buffers
     - about 15 minutes
     - 4 slew buffers in 8 nets and 61 hold buffers; the held route of 208 nets ended with two M2
       shorts against held nets (``s_axis_tkeep[6]`` with ``s_axis_tdata[66]``,
       ``push_part_state[31]`` with ``u_tracker/_0128_``); the round was not kept (run 14a)
   * - round 2 again (run 14b)
     - about 25 minutes
     - the same route wrote its database with the two markers; the route cleanup opened the four
       nets and routed them and 78 nets without wires again with every other net held: 0
       violations. Setup +6.0 ps, hold +10.1 ps, 1 slew miss (``u_slice_b/place19432/A``,
       347.6 ps at SS); kept
   * - route cleanup
     - about 6 minutes
     - 0 markers from the full detailed route
   * - clock slew ECO
     - about 8 minutes
     - 0 of 11,623 register and gate clock pins over 60 ps at TT, worst 45.3 ps; none over the
       50 ps target, so nothing was split
   * - final report and GDS
     - 6 minutes
     - after the one-off tie of the dummy loads' supplies (686 loads, 0 supply pins left open)

Findings and fixes
------------------

- Clock slew: run 12 had 143 register clock pins over 60 ps at TT. With the leaf clusters of
  00a892b, sign-off on run 14a reads none over, and the pending row is removed. The flow's own
  reading at TT (the clock slew ECO's measure step) is 45.3 ps worst. Its first version timed the
  extraction without reading it back and read 15.0 ps, the figure of a block without wires: the
  timer keeps its estimate after ``extract_parasitics`` alone, so the step now writes the SPEF and
  reads it (a6c4487).
- Scan ports: the five ``scan_out`` ports of run 12 are single nets now; sign-off's equiv, rtl and
  structure pass.
- Supplies of the dummy loads (sign-off grid and ir on run 14a): ``global_connect`` leaves a
  dont_touch cell alone, and the leaf repair had marked the 686 dummy loads dont_touch before any
  connection. Read back on 6_final: a dummy load's VDD and VSS stayed open under
  ``global_connect`` until its dont_touch was cleared. The repair now ties the supplies first
  (0d1219a). Run 14b's 5_route.odb got the same connection from a one-off script (dont_touch
  cleared on the dummy loads, ``global_connect``, dont_touch set again) before its final step.
- Port skew (sign-off clocks on run 14a): ``u_egress/egress_release``, an m_axis port register
  placed 100 um from its tap, sat alone behind a leaf buffer of the leaf repair and took the clock
  at 446.7 ps at SS against the group's mean of 359.2 ps (87.5 ps, 47 allowed); 942 of 943 port
  registers were inside. ``make check-targets`` on run 14's tree database had the same register
  59.7 ps off the group at the slow corner, so the own check at the tree would have caught it;
  it had not been run at that stage. The leaf repair now moves a far register to the nearest leaf
  of the same kind within 35 um before it adds a buffer (8cf7904). The tree built again from run
  14's placement moves 24 registers, splits 25 nets with 28 buffers, and gives the m_axis group a
  spread of 18.7 ps (latest 420.0 ps); not yet routed.
- Slew after the ECO: one data pin stays over 320 ps after round 2 (347.6 ps, its net was one of
  the 8 that round 2 buffered). The Makefile now allows two buffer rounds (``ECO_ROUNDS`` 2);
  not yet run.
- Timing ECO routing: the held-net route cannot clear a short against a held net. A first retry
  inside the same session (8357ab9) stopped with DRT-0218, pins outside their guides after a
  second global route; the route step now writes its database and the route cleanup, in a run of
  its own, routes the named nets again (709d15e). Run 14b used it.

Sign-off
--------

``signoff run signoff/ispica_mbs.toml -D variant=run14b -j 8`` (runs/run14_signoff.txt): SIGNOFF
FAIL, 26 checks passed; failed clocks (port skew, one register), electrical (one data pin) and
record. Setup +6.0 ps at SS, hold +10.1 ps at FF (func, and +11.1 at SS), IR drop 2.43%, power
122.9 mW at TT, 0 DRC violations, LVS, equiv, rtl, structure, gatesim, grid and routing pass. The
pending row for clock slew is removed, since nothing fails under it.

Run 14a, the same layout with ECO round 1 kept and the dummy loads' supplies open, had failed grid
and ir (the open supplies), clocks (the same register), electrical (14 data pins, the ECO round
not kept) and record, with hold +2.2 ps.

Own checks on run 14b's 6_final: floorplan, reserved room and scan check 21 of 21; scan shift
through all 16 chains passes; the four-state reset check on the synthesized netlist passes;
``make check-targets`` fails the m_axis port skew (100.1 ps spread at the slow corner, 53.7 ps at
the fast one, on egress_release) and passes its other 11 items; ``make compare-timing``: 99 of 100
endpoints within 0.1 ps, ``u_descriptors/count_descriptor`` 6.0 ps apart (flow +28.2 ps, sign-off's
parasitics +22.2 ps), not traced (runs/run14_compare_timing.txt).

The late change on the routed base
----------------------------------

``make eco-layout`` on run 14a's 6_final placed the revision's 17 new flops on clock leaves and
chains and then stopped: the cone comparison lists the clock gate copies that the tree made
(``u_classifier/u_issue_gate/u_cell_part1`` and others) as registers that the revision no longer
has, since the revision's synthesis has only the original gates, and the removal of a register
found an ICG without the scan flop's QN (the error message now says so). Two of the revision's
changed endpoints are gate enables (``u_egress/u_write_gate/u_cell/ENA``,
``u_tracker/u_descriptor_gate/u_cell/ENA``) whose copies must be patched alike. eco/cone_patch.py
has to treat each copy as its gate, for the patch and for eco-verify's comparison.

With that change (60e3b17) the patch on run 14a's routed netlist compares 124 copy inputs with
their gates, takes out 7 registers and adds 140 cells and 17 flops. The functional ECO, run on its
own on run 14a's 6_final with that patch, then added 163 cells (at most 500 allowed), moved none,
took out 5 registers and kept 2 that a logic cell and a hold buffer still read
(``u_resolver/c_last``, ``u_resolver/m_last``), and routed 328 nets globally. Its held detailed
route stopped before its first pass with DRT-0222: ``u_flow_control/u_context_2/u_ram/rd_out[49]``
and ``[50]`` are visited by no guide. Its cell report counted the removed fill as removed cells
(178,045); the count now leaves fill out (untried). Open: the route of the changed nets at the
memory's pins, then the revision's ECO stage, final step, verify and sign-off.
