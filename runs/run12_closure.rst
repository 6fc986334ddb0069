Run 12: the reworked tree routed from an empty build, held-net ECO routing, sign-off
====================================================================================

Run 12 is ``make layout VARIANT=base`` from an empty build folder, on the RTL frozen at feec426
and the flow of 751d820 up to detailed routing (the same files as in 5e9d0a8). Fill, the routed
timing ECO and the route cleanup ran with the scripts of 1492700 and a158bb8, stage by stage after
the fill step had stopped (below). It is the first route of the clock tree and route repair
reworked in run 11. 8 threads throughout.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow's own figures)
   * - synthesis, floorplan, placement
     - 2.4, 1, 8 minutes
     - 92,749 synthesized cells, as in runs 10 and 11
   * - clock tree
     - 4.4 minutes
     - 67 gate copies; trim target 429.8 ps, latest 474.5 ps (u_slice_b/u_staging_gate/u_cell_part7);
       1,840 hold buffers
   * - global routing with repair
     - 47 minutes
     - 1,010 slew misses, 1,723 buffers in 967 nets, 58 for setup, 867 hold buffers; setup -1.23 ps,
       hold +8.63 ps; no overflow (27.6% of the tracks used)
   * - detailed routing
     - 3 hours 11 minutes, 41.9 GB
     - violations by iteration 43,240, 7,287, 5,758, 119, 3, 3, then 1 until the end: one M7 end
       69 nm below the notch's obstruction (u_tracker/net23954)
   * - fill
     - stopped
     - DPL-0050: no filler for the SLVT cells that the repair at global routing had chosen.
       FILL_CELLS now holds the SLVT fillers (1492700); run again, it placed the fill
   * - timing ECO, round 0 (measure)
     - about 5 minutes
     - setup -14.5 ps (TNS -20.6 ps), hold -7.5 ps, 0 slew misses
   * - round 1, threshold swaps
     - about 8 minutes
     - 4 R->L, 5 L->R; setup +5.2 ps, hold -4.6 ps
   * - round 2, buffers
     - about 15 minutes
     - 2 slew buffers (6 nets inside the 5% margin) and 34 hold buffers; 72 nets opened and, with
       100 nets that have no wire, routed with every other net held (101,650 held nets written
       back unchanged); setup +6.0 ps, hold +9.6 ps, 0 slew misses; kept
   * - route cleanup
     - about 6 minutes
     - the one marker's net routed again with bands closed along the notch's south edge; 0
       violations, 101,721 held nets written back unchanged
   * - final report and GDS
     - 6 minutes
     - the platform's own drop report 1.58%

The route cleanup took three tries on run 12's routed database: the net alone came back to the
same via; a band on M7 alone moved the marker to M5; bands on every vertical layer cleared it. The
first try of the cleanup on the ECO's result stopped with DRT-0626 (no guides): the held route had
taken the kept nets' guides off, and the incremental global route then wrote none for the opened
net. The held route now gives the guides back, and the cleanup and the late change route the
block globally in full (a158bb8). The second cleanup run wrote 5_route.odb and then stopped on an
unknown command, because its script was edited while it ran; the database had been written
before, and the final stage ran on it.

Sign-off
--------

``signoff run signoff/ispica_mbs.toml`` on 6_final: SIGNOFF FAIL (runs/run12_signoff.txt).

- Met: setup +6.0 ps at SS, hold +9.6 ps at FF (slack 36 of 36 items), data slew (no pin over),
  routing (the router's checker finds no marker), drc, lvs, gatesim, ir, power 123.3 mW on the
  workload, macros, crossings, sdc, bench, coverage, mutants. The pending row for data slew is
  now stale and is removed.
- Failed: structure (drivers), electrical (port_buffers), equiv and rtl (24 registers, 2 memory
  inputs). Cause, found in the routed netlist: ``scan_out[4]`` to ``[8]`` each appear twice, once
  as the port on the new last flop's net (``assign scan_out[4] = \u_ingress/_01044_``) and once as
  a net of that name driven by a wire buffer (``wire18807``). The restitch by clock leaf after the
  tree looked for the port buffer only, so where the repair had put a wire buffer in front of the
  port it moved the port alone and left the old net, named after the port, with its buffers. The
  same mismatch is in 5_3_fillcell.odb, before any ECO. The merged names join two drivers in the
  netlist, and the registers behind those flops differ in the equivalence checks. Fixed in the
  stitch (5ba446e, which walks back through every buffer in front of the port); not yet run past
  placement.
- Open: clock slew, 143 of 11,516 clock pins over 60 ps at TT, worst 206.2 ps at
  ``u_slice_b/staging[473]/CLK`` (run 11: 122 pins, worst 401 ps).

Own checks on 6_final
---------------------

- ``make check-targets``: 13 of 13 (port insertion and spread, SLVT share, chain balance).
- ``make check``: 20 of 21. ``chain_structure`` fails on 10 links where a hold buffer of the ECO's
  round 2 sits between two chain stages (``SI from 'hold33684'``): the check takes a chain link to
  be a direct wire, so either the check or the hold repair on scan inputs needs to change.
- ``make scan-shift``: chains 0 to 3 and the others not behind the broken ports shift; chains 4
  to 8 fail (no delay up to 826 matches), as the port mismatch above predicts.
- ``make reset-unknown`` on the synthesized netlist: passes.
- ``make check-negative`` on 6_final: the first run used a relative database path, which broke the
  damaged copies' link to 1_synth.odb, so four cases failed on a missing input rather than on
  their item. The script now makes its paths absolute; run again, 5 of 5 damaged inputs fail
  their item, among them a signal wire 5 um into the notch on M4 (``notch_routing``).

The picture of this run is runs/layout_run12_routed.png (``make picture``).
