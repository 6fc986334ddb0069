Run 17: the late change laid out again on run 16's base
=======================================================

Run 17 is ``make eco-synth`` and ``make eco-layout NUM_CORES=14`` on run 16's signed-off 6_final,
with the faults that run 16's late change showed at sign-off fixed at their causes. The base is
not touched: its database, scripts and sign-off record are run 16's.

Causes found on run 16's late change
------------------------------------

The layout faults were read from sign-off's routing and LVS reports and traced in the routed
database.

.. list-table::
   :header-rows: 1

   * - sign-off failure on run 16's late change
     - cause
     - fix
   * - routing: 58 M2 shorts and 18 rule markers; lvs: 25 shorts through new cells, for example
       ``net28061`` through ``u_tracker/count_flow[3]``
     - The held route copies every kept net's metal into special wiring, and the router reads it
       as fixed, as it reads a cell's own metal. A base wire that crosses a new cell's place
       therefore meets the cell without a marker. ``u_flow_control/net22315`` runs on M2 at
       y = 37.143 um from x = 24.777 to 27.945 um, straight through the internal M2 of the new
       flop ``u_reg_file/opaque_flow[0]``, and ``eco_1_qn`` was given a via onto that wire.
     - Each new, resized or moved cell's M1 and M2 shapes, grown by 50 nm, form a keep-out, and a
       held net whose metal touches it is routed again (flow/scripts/eco_route.tcl). On run 16's
       late change this released 460 nets, among them every net that the reports name.
   * - routing: M1 minimum-area and spacing markers against fill; drc: 3 M1.A.1 markers at
       (63.19, 51.34), (53.51, 174.61) and (55.20, 174.88) um
     - Four of the registers taken out (``descriptor_data[12]`` at (63.07, 51.30),
       ``beat_tags[30]`` at (63.45, 159.30), ``discard`` at (53.41, 174.42) and ``dropped`` at
       (55.08, 174.69)) kept their clock leaves held, with the stubs to their old CLK pins. The
       fill placed after the route then stood beside lone M1 via landings.
     - Every net of a cell that the change takes out is routed again.
   * - rtl: ``u_resolver.c_last`` and ``m_last`` without a partner in the RTL
     - The patch drops both, but the ECO kept a register while anything other than a scan input
       read it, and ``m_last`` reaches its chain successor through the hold buffer
       ``hold32021``.
     - A buffer that leads only to scan inputs counts as part of the chain.
   * - rtl: ``wd_in[58]`` of both ``u_stack_4`` memories differ, 19 egress ``beat[182]``
       registers undecided
     - The same result came from the revision's synthesized netlist alone
       (``signoff run ... --only rtl`` on eco_synth's 1_synth.odb), so the ECO is not the cause.
       ``wd_in[58]`` is bit 3 (ended) of the pushed part state, and ``beat[182]`` is tag bit 30.
       Each is held by a register with no reset that only ever loads a constant, and synthesis
       ties the bit. An own sequential check of the tracker, flow control and egress cone
       (Yosys, registers paired by name, induction) proved every point of the base and all but
       ``write_beat[182]`` of the revision. A power-up value in ``beat_tags[30]`` with a beat
       written before the first FIRST pass shows the difference at ``m_axis_tuser``.
     - The revision's patch writes both constants directly (flow_control.sv and
       part_tracker.sv). With tag bit 30 alone, the check still failed; with both, ``--only
       rtl`` on the new synthesis passed. The bench passes 16 of 16 on the revised RTL.
   * - frozen: the four bit-indexed registers matched no exception pattern
     - A bit's brackets must be written as the check prints them:
       ``*u_tracker*descriptor_data[16]*`` matched where ``[[]16``, ``?16]`` and ``*?16?*`` had
       not.
     - signoff/ispica_mbs_eco.toml, judged with ``--only frozen`` on run 16's late change.

Two faults of the new scripts came up on the way. The first start stopped with signal 11, since
the keep-out read a new cell that the sweep had taken out again; the cells are now taken from the
block. The route cleanup then left one M2 short (``u_flow_control/_1264_`` against
``eco_net_118``) through 45 passes. A second global route in the same session gave the window's
nets no guides (DRT-0218), so each window now runs as a cleanup of its own (``make
eco-cleanup``: windows of 0.5, 1.5 and 3 um round the markers left). The 0.5 um window (36 more
nets) cleared it.

The second synthesis of the revision (with the two constants) maps the register file and the flow
control differently, so the layout was started again from it (run 17b below).

Run 17b: the layout from the final patch
----------------------------------------

``make eco-synth`` with the final patch (the two constants), then ``make eco-layout
NUM_CORES=14`` on run 16's 6_final (12439e5).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - cone comparison and patch
     - 163 cells added, 7 registers taken out (``c_last`` and ``m_last`` among them), 98 cells
       swept, 12 far-load buffers; 174 added, 0 moved (500 allowed), 104 removed, 0 resized
   * - held route of the 372 changed nets
     - keep-out of 174 cells (3,234 shapes on M1 and M2); 137 held nets released, 586 routed;
       violations 1,288, 181, 141, 47, 35, 29, 24, 24, 16, 16, 16 over ten passes
   * - route cleanup
     - the 16 markers named 26 nets; routed again with every other net held: 139, 32, 44, 0
   * - ``make eco-verify`` on the patched database
     - every register, memory input and output computes the revision's function
   * - timing round 0 (measure)
     - setup -62.9 ps (TNS -245.7 ps) at ``u_reg_file/opaque_seen``, hold +9.9 ps, 6 slew misses
   * - round 1 (threshold swaps)
     - 4 cells from RVT to LVT on the register file's new paths (``eco_82``,
       ``u_reg_file/_1983_``, ``u_reg_port/_324_``, ``wire30578``): setup +5.6 ps
   * - round 2
     - 6 cells new or resized, 6 held nets released by the keep-out: setup +5.5 ps, hold
       +10.1 ps, 2 slew misses
   * - round 3
     - 1 cell, 1 net released: setup +5.5 ps, hold +10.1 ps, 0 slew misses (kept)
   * - clean measure, fill, GDS, ``make eco-verify`` on 6_final
     - setup +5.5 ps, hold +10.1 ps, 0 slew misses; the layout computes the revision's function

Run 16's late change read +5.5 ps in round 0; run 17b's new synthesis of the register file put
its new capture path (``opaque_seen`` and ``opaque_flow``) on RVT cells that needed the threshold
round. The chains now hold 758 to 768 flops on ``clk`` (762 each in the base).

Sign-off of run 17b
-------------------

``signoff run signoff/ispica_mbs_eco.toml -D variant=eco -j 12 --record``: SIGNOFF FAIL, 27
passed. lvs, rtl and frozen now pass, with setup +5.5 ps at SS and hold +10.1 ps at FF. Only
routing and drc failed, at the same places:

- routing: 9 router-rule markers, for example ``Lef58EolKeepOut/M4: act_drop and net22291 at
  45.044 95.820 um``, and 4 M2 and 1 M3 corner spacing markers;
- drc: M3.S.6 at (30.02, 53.02) and M4.S.2 at (45.03, 95.82) and (45.06, 95.82) um.

``act_drop`` was routed again by the ECO, and ``net22291`` was held. The held wire's M4 patch
ends at x = 45.026 um, and the new via's enclosure starts 35 nm beyond it, against 40 nm required.
The router checks a new wire against a held wire's body but not against the end-of-line and
corner rules of that held wire, so the held route reported nothing. In a full route both are
routed objects and the rule is checked (design review finding 45).

Run 17c: the marker windows
---------------------------

``make eco-finish`` routes every net within 0.5 um of each listed marker again, with the rest held.
The list is eco/route_markers_1.txt, taken from the routing check by ``make eco-marker-list``. The
route started from the rounds' result, then fill, GDS and ``make eco-verify`` followed. The nine
markers named 12 nets and the windows 164 more; the held route read 110, 44, then 0 violations.

Sign-off (``--record``, excerpt in runs/run17_signoff_eco.txt): SIGNOFF FAIL, 28 passed; drc now passes, with setup +4.2 ps at SS and
hold +10.1 ps at FF. Routing still fails, with 11 markers at 5 new places. Each lies where a net
rerouted for the first list meets a held wire, for example ``tracker_context_in[76]`` against
``u_flow_control/net25252`` on M3 at (30.83, 168.56) um, far from any first-list window. A rerouted
net is routed again over its whole length, so each window pass can leave new markers of the same
kind elsewhere. ``drt::check_drc`` in 10 um windows round the first list's places had shown two of
them before sign-off.

Run 17d: the second list
------------------------

A second list held run 17c's 11 markers. ``make eco-finish ECO_MARKER_START=5_route`` applied it
to run 17c's route, the same as applying both lists in turn from the rounds' result. The 10 named
nets and 135 more in the windows were routed again.

.. list-table::
   :header-rows: 1

   * - pass
     - violations by iteration
   * - windows of 0.5 um
     - 477, 83, 51, 6, 6, 4, then 4 to 7 to the end; left 4 end-of-line markers between
       ``u_reg_file/_1052_`` and ``u_reg_port/_073_`` on M2 at (25.96, 12.33) um
   * - retry with windows of 1.5 um
     - 164, 20, 20, 19, 7, 7, then 1 or 2 to the end
   * - retry with windows of 3 um
     - not run: the retry at 1.5 um was stopped at one standing marker so that CI could run
       on the landed records

Each pass routed more nets again than the markers named, and each left markers of its own. The
second list is therefore not committed, and the flow rebuilds run 17c's layout. Run 17c is the
revision's best sign-off result: SIGNOFF FAIL, 28 passed, routing failed with 11 markers. The miss
had three attempts (17b, 17c, 17d) and was listed in signoff/pending until a fourth, run 18,
settled the route with the router's full rule set and passed (runs/run18_route_settle.rst).

What was not run: ``drt::check_drc`` over every rerouted net after each pass, a route of the
changed nets without holding the rest, and the revision's views and ``--release`` run.

Own checks on run 17b's 6_final: ``make scan-shift`` passes through every chain with the 17 new
flops. ``make eco-reset-unknown`` passes. ``make check-targets`` passes 11 of 13 and fails chain
balance (758 to 768 flops) and the m_axis spread (50.6 ps, as in the base). The revision's
picture is runs/layout_run17_late_change.png, drawn by ``make picture`` from run 17b's 6_final.
