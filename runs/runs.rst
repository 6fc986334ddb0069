Ispica-MBS runs
===============

Each row is a run that decided something. Slack is at the slow corner in ``func`` with estimated
parasitics unless the row says otherwise. Figures that rest on the fakeram macros' typical-only
timing are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - cells (synthesis)
     - area (um2)
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
   * - 1 trial
     - working tree before 63f477e
     - detailed placement
     - 103,151
     - 29,489 (12,595 standard cells)
     - -453
     - -896
     - +1.6
     - 17.8% of tiles (placer's estimate)
     - not routed
   * - 2 paths shortened
     - 9d30ad9
     - detailed placement
     - 100,601
     - 29,205
     - -134
     - -10.6
     - not judged before the tree
     - 17.3% of tiles
     - not routed
   * - 3 CI, repair at placement
     - 612f3c6
     - placement with setup repair
     - 100,836
     - 29,208
     - -0.2
     - -0.0002
     - not judged before the tree
     - 16.1% of tiles
     - not routed
   * - 4 CI, egress at 10 entries
     - 9a3dbfe
     - placement with setup repair
     - 99,459
     - 28,977 (12,466 standard cells)
     - -3.7
     - -0.005
     - not judged before the tree
     - 17.2% of tiles
     - not routed
   * - 5e clock tree, memory branches (runs/run05_clock_tree.rst)
     - 9a3dbfe
     - clock tree with setup and hold repair
     - 99,459
     - not measured
     - -0.2
     - -0.0002
     - +10 (repair target), 1,878 hold buffers
     - not routed
     - not routed
   * - 6 first route and full sign-off (runs/run06_first_route.rst)
     - 9a3dbfe
     - GDS, full ``signoff run``
     - 99,443
     - 31,010 (14,117 standard cells)
     - -115 (sign-off, SS)
     - -3.28
     - -6.0 (sign-off, FF)
     - none at global routing
     - 0 (router and deck)
   * - 7 timing ECO on run 6 (runs/run07_timing_eco.rst)
     - 9a3dbfe
     - GDS, ``signoff run`` of timing, routing, placement, structure and equiv
     - 99,443
     - 31,294
     - -385 (sign-off, SS)
     - -30.5
     - +6.4 (sign-off, FF)
     - not run again
     - 0 (router); deck not run again
   * - 8 clock trunk on run 6's netlist (runs/run08_clock_tree.rst)
     - 9a3dbfe
     - clock tree with setup and hold repair, stock tree and trunk on one placement
     - 99,459
     - not measured
     - -45.6 stock, -7.4 trunk
     - -0.47 stock, -0.014 trunk
     - +5.1 stock, +10.0 trunk
     - not routed
     - not routed
   * - 9 frozen RTL of feec426, fixed outline, trunk (runs/run09_closure.rst)
     - feec426
     - global routing with repair
     - 92,765
     - not measured
     - -39.1 (global route)
     - -0.30
     - +8.2 (global route)
     - none at global routing
     - detailed routing not finished in this session
   * - 10 chains stitched by clock leaf, routed, signed off without ECO (runs/run10_closure.rst)
     - feec426
     - GDS and full ``signoff run`` (SIGNOFF FAIL: slack, clocks; open: electrical, record)
     - 92,749
     - 13,976 (sign-off's cell area)
     - -50.5 (sign-off, SS)
     - -2.05
     - -5.4 (sign-off, FF)
     - none at global routing
     - 0 (router and deck)

   * - 11 threshold ECO on run 10's route; tree and route repair reworked (runs/run11_closure.rst)
     - feec426
     - run 10's GDS with threshold swaps, full ``signoff run`` (SIGNOFF FAIL on stale pending
       rows only; open: clocks and electrical slew, record); the new tree to global routing
     - 92,749
     - 13,976 (sign-off's cell area)
     - +2.8 (sign-off, SS)
     - 0.0
     - +1.7 (sign-off, FF)
     - none at global routing
     - 0 (run 10's wires, unchanged)

   * - 12 run 11's tree and route repair routed from an empty build; held-net ECO route and route
       cleanup (runs/run12_closure.rst)
     - feec426 (flow 751d820 to routing, 1492700 and a158bb8 after)
     - GDS and full ``signoff run`` (SIGNOFF FAIL: equiv, rtl, structure, electrical on the
       scan_out ports; open: clock slew, record)
     - 92,749
     - 14,168 (sign-off's cell area)
     - +6.0 (sign-off, SS)
     - 0.0
     - +9.6 (sign-off, FF)
     - none at global routing
     - 0 (router's checker and deck, after the route cleanup)

   * - 13 clusters of 16 within 30 um, dummy loads held, leaf buffers for far registers; chain
       check through hold cells (runs/run13_closure.rst)
     - feec426 (flow 00a892b)
     - detailed routing; ended with the session in its fourth pass, build folder lost
     - 92,749
     - not measured
     - +15.4 (global routing, flow)
     - 0.0
     - +10.7 (global routing, flow)
     - none at global routing
     - not routed

   * - 14a run 13's files from an empty build; ECO round 2 dropped (runs/run14_closure.rst)
     - feec426 (flow 708ef7b to routing, ECO stage 977fc63 and a6c4487)
     - GDS and full ``signoff run`` (SIGNOFF FAIL: grid, ir, clocks port skew, electrical 14
       pins, record)
     - 92,749
     - 14,070 (sign-off's cell area)
     - +6.0 (sign-off, SS)
     - 0.0
     - +2.2 (sign-off, FF)
     - none at global routing
     - 0 (router's checker and deck)

   * - 14b run 14 from ECO round 2 on, with the route cleanup of a round's markers and the dummy
       loads' supplies tied (runs/run14_closure.rst)
     - feec426 (as 14a; 709d15e for round 2's cleanup)
     - GDS and full ``signoff run`` (SIGNOFF FAIL: clocks port skew on 1 register, electrical 1 pin, record)
     - 92,749
     - 14,076 (sign-off's cell area)
     - +6.0 (sign-off, SS)
     - 0.0
     - +10.1 (sign-off, FF)
     - none at global routing
     - 0 (router's checker and deck)

   * - 15 run 14's placement (same files to placement), the tree and all later stages again with
       the leaf repair's move to a nearer leaf (8cf7904), the dummy loads' supplies tied
       (0d1219a), two ECO buffer rounds (73f2f68) and the ECO timed on the routed wires'
       reference register (25e6ea5) (runs/run15_closure.rst)
     - feec426 (flow 430bc27)
     - GDS and full ``signoff run`` (SIGNOFF FAIL: clocks slew 3 pins at 60.8 ps at TT,
       electrical 5 pins, record); own check at the tree 13 of 13; the first detailed route was
       ended by an out-of-memory kill after 24 minutes (a stray command beside it) and started again
     - 92,749
     - 14,079 (sign-off's cell area)
     - +5.3 (sign-off, SS)
     - 0.0
     - +10.1 (sign-off, FF)
     - none at global routing
     - 0 (router's checker and deck)
   * - 16 run 15's detailed route; the routed ECO and the finishing stages again, with the clock
       slew ECO first and its markers routed again, and repeaters on the nets still over the slew
       limit on the routed wires (ee085d3); run 16a, the same with the clock slew ECO after the
       timing rounds, lost hold to -3.9 ps in the flow and was not signed off
       (runs/run16_closure.rst)
     - feec426 (flow ee085d3)
     - GDS and full ``signoff run --record``: SIGNOFF PASS, 28 passed
     - 92,749
     - 14,084 (sign-off's cell area)
     - +5.5 (sign-off, SS)
     - 0.0
     - +10.1 (sign-off, FF)
     - none at global routing
     - 0 (router's checker and deck)
   * - 16 late change on run 16's base: ``make eco-layout``, three starts (far-load buffers
       ca1de43, scan enable branches 8b1e978; the third at 14 threads) and the revision's
       sign-off (runs/run16_closure.rst)
     - feec426 with eco/late_change.patch (flow 8b1e978)
     - GDS and full ``signoff run`` of the revision: SIGNOFF FAIL, 24 passed; rtl, frozen,
       routing, drc and lvs fail
     - 92,789
     - 14,097 (sign-off's cell area)
     - +5.5 (sign-off, SS)
     - 0.0
     - +10.1 (sign-off, FF)
     - none (held route of the changed nets)
     - 17 router-rule markers and 25 shorts at sign-off; 3 deck markers
   * - 17 late change on run 16's base again: held nets released at new cells, removed cells'
       nets rerouted, constants in the revision's RTL (17b), router-rule marker windows (17c,
       17d) (runs/run17_late_change.rst)
     - feec426 with eco/late_change.patch (12439e5)
     - GDS and full ``signoff run`` of the revision: 17b FAIL (routing, drc), 17c FAIL (routing,
       28 passed), 17d (second marker list) route not clean, not signed off
     - 92,695
     - 14,094 (sign-off's cell area)
     - +4.2 (sign-off, SS, 17c)
     - 0.0
     - +10.1 (sign-off, FF)
     - none (held route of the changed nets)
     - 17c: 11 router-rule markers at 5 places, 0 deck markers
   * - 18 late change: run 17c's marker list, then the held route's result settled by the router
       with every signal net routed and the clock nets held (``make eco-finish``, 18cf162;
       runs/run18_route_settle.rst)
     - feec426 with eco/late_change.patch
     - GDS and full ``signoff run --record`` of the revision: 28 passed, routing among them; only
       the two stale pending rows failed, and were removed (dda4a60)
     - 92,695
     - 14,094 (sign-off's cell area)
     - +4.2 (sign-off, SS)
     - 0.0
     - +10.1 (sign-off, FF)
     - none (held route, then the settle)
     - 0 router-rule markers, 0 deck markers
   * - 19 base: the port spread step on run 16's ECO rounds (9cae158); late change on it with the
       chain balance (a0032ea), ``make eco-layout NUM_CORES=14`` (runs/run19_spread_and_chains.rst)
     - feec426; the late change with eco/late_change.patch
     - GDS and full ``signoff run`` of both: base ``--release`` SIGNOFF PASS (29), late change
       ``--record`` SIGNOFF PASS (29) and ``--release`` SIGNOFF PASS (30); every own check passes
     - 92,749 base, 92,695 late change
     - 14,084 base, 14,099 late change (sign-off's cell area)
     - +5.5 base, +4.8 late change (sign-off, SS)
     - 0.0
     - +10.1 both (sign-off, FF)
     - none (base: run 15's route; late change: held route, then the settle)
     - 0 router-rule markers, 0 deck markers, both
   * - 20 base: the RTL freeze at 53b565e laid out anew, ``make layout NUM_CORES=12``; the timing
       ECO's repair with the dont-use list (efdda0c) (runs/run20_rtl_mend.rst)
     - 53b565e
     - GDS and full ``signoff run --record`` of the base: SIGNOFF PASS (28), ``--release`` SIGNOFF
       PASS (29); every own check passes; the late change in run 21
     - 93,007
     - 14,038 (sign-off's cell area)
     - +11.9 (sign-off, SS)
     - 0.0
     - +9.9 (sign-off, FF)
     - none (GRT); detailed route 42,662 to 0 in seven iterations
     - 0 router-rule markers, 0 deck markers
   * - 21 late change on run 20's base: ``make eco-synth``, ``make eco-layout NUM_CORES=12``
       (runs/run21_late_change.rst)
     - 53b565e with eco/late_change.patch
     - GDS and full ``signoff run --record`` of the late change: SIGNOFF PASS (29), ``--release``
       SIGNOFF PASS (30); every own check passes; 238 cells added or moved, 30 resized, 112 removed
     - 92,979
     - 14,051 (sign-off's cell area)
     - +12.1 (sign-off, SS)
     - 0.0
     - +10.3 (sign-off, FF)
     - none (held route, then the settle)
     - 0 router-rule markers, 0 deck markers

Runs 6, 7, 10, 12 and 14 are routed; run 10's picture is runs/layout_run10_routed.png, run 12's runs/layout_run12_routed.png, run 14b's runs/layout_run14_routed.png, run 15's runs/layout_run15_routed.png, run 16's runs/layout_run16_routed.png, run 20's runs/layout_run20_routed.png, the late change's run 18 runs/layout_run18_late_change.png, run 19 runs/layout_run19_late_change.png and run 21 runs/layout_run21_late_change.png. The routed layout is runs/layout_routed.png and the final routing
congestion of run 6 runs/congestion_routed.png; run06_signoff.txt, run06_worst_paths.txt and
run07_signoff.txt hold the sign-off lines that the records quote.

Run 4 placed 108,917 instances (8,369 of them taps) at 48.1% of the L's 63,860 um2. The layout
picture of run 4 is runs/layout_placed.png, drawn by scripts/layout_picture.tcl.
