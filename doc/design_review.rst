Ispica-MBS design review
========================

The plan was reviewed against the requirements for faults in normal operation, at its limits, in
error cases and at mode changes, and against its timing, area and power budgets. Each row gives the
failing case that showed the fault, its severity, the fix, and the test or run that covers it.
Bench runs are named by their plusargs (for example ``test=switch``). Rows 1 to 12 come from the
first review of the plan, rows 13 to 18 from a second reading of the plan and the requirements,
and rows 19 to 24 from the first routed block (runs 6 and 7). Row 49 is a fault found in the
frozen RTL after sign-off, mended at the RTL freeze of run 20.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A close delimiter found in M and acted on by re-presenting the beat at I0 reaches its
       first compare with the new bank seven cycles after entering I0, over the five-cycle limit.
       A push is the same.
     - high
     - The decision is registered at the end of M. The bank loads in A from its own slice
       (staging register for a push, prefetched grandparent for a pop) and the beat is replayed
       into I1 in the same cycle, so it reaches C four cycles after I0.
     - Assertion in ``match_resolver`` that every replay enters I1 in the flush cycle; bench runs
       ``test=directed`` and ``test=switch`` with events in every lane
   * - 2
     - A push or pop in the last beat of a packet is followed by another flow's first beat. If
       the new flow's banks load before the old beat reaches M, the pop acts on the new flow's
       boundaries.
     - high
     - The switch starts only when the old flow's last pass has left M without a flush. A flush
       re-runs the old flow first.
     - Bench run ``test=switch`` (push, pop and a second delimiter in the last beat, then another
       flow); assertion on the switch timing in ``ingress_stage``
   * - 3
     - With ``s_axis_tready`` reset synchronously from a reset asserted asynchronously, the
       source retires a beat on the edge where the block enters reset, and the beat is lost.
     - high
     - Both resets are synchronized on assertion and release, and ``s_axis_tready``, the output
       valids and ``reg_ack`` are gated by the same synchronized reset (see row 17).
     - Bench runs ``test=reset_core``, ``test=reset_both``
   * - 4
     - At depth 4 a header declares a multipart and its boundary is written back at a flow
       switch to level 4's entry, which is level 0's slot of the same group. Later pops reload
       the fragment.
     - high
     - At depth 4 no boundary is collected and no staging register is written back. Level 4
       has a stack entry of its own in slice A, because levels 2 and 4 use entries {flow, 1} and
       {flow, 0}.
     - Bench run ``test=switch`` (depth-4 multipart header split across packets with a switch,
       then every level closed)
   * - 5
     - With one free descriptor entry, a parent delimiter that ends two parts, or an abort at
       depth 4 that ends four, loses a descriptor when credit counts beats.
     - high
     - Credit counts descriptors. A pass writes at most one descriptor, and each extra
       descriptor takes a pass of its own.
     - Bench run ``test=backpressure`` (buffer held at 255, then a parent delimiter closing
       three levels and an abort at depth 4)
   * - 6
     - ``s_axis_tready`` that counts only output credit lets the queue overflow when replays
       and switch bubbles slow the issue rate.
     - medium
     - ``s_axis_tready`` also counts free queue entries against the beats that can still arrive.
     - Assertions on queue and egress buffer overflow in every bench run, the workload
       included
   * - 7
     - A nested header ends with CR LF CR LF and the body starts at once with ``--b2``. If the
       replay masks the lanes of the header end from the prefix detector, the first delimiter is
       lost.
     - medium
     - The start lane masks events, never the bytes seen by the prefix detector, whose carry
       depends on bytes alone.
     - Bench run ``test=directed`` (header end and delimiter in one beat and split across two)
   * - 8
     - A core reset during a register read clears the acknowledge and the held data while
       ``reg_clk`` captures them.
     - medium
     - Held data has no reset, and its clock gate is shut in reset, so it changes only at an
       access. The core reset state crosses to ``reg_clk`` through a two-stage synchronizer, and
       while it is set ``reg_ack`` stays 0 and the request stays pending. An acknowledge raised
       before the reset acts returns the value at the access.
     - Bench runs ``test=reset_core`` (``rst_n`` in each cycle of a transfer) and
       ``test=reset_read`` (``rst_n`` at each ``clk`` cycle from the request to 34 cycles after
       it, during a read of a limit away from its reset value)
   * - 9
     - A valid flop behind a closed clock gate misses the synchronous reset, so
       ``m_desc_tvalid`` stays 1 after reset.
     - medium
     - Valid and state flops stay on ungated clocks, or every gate's enable includes the reset.
     - Bench run ``test=reset_core`` with both outputs stalled; four-state simulation after
       reset
   * - 10
     - Below 16 lanes each beat takes two passes and throughput falls to 7.9 bytes per cycle.
     - medium
     - Below 16 lanes the ingress gains a byte aligner. Trial synthesis kept 16 lanes, so none
       is built.
     - Workload figure ``bytes_per_cycle``
   * - 11
     - The cell and area estimate leaves out scan flops, reset gating and the staging select.
     - medium
     - Reset only on valid and control flops, staging written in aligned chunks with byte
       enables, and the outline recomputed from the first synthesis.
     - Cell count of the first synthesis in the runs table
   * - 12
     - Stack macros have their pins on one 84 um edge, so a group cannot face south without
       turning, and slice B does not fit its strip.
     - medium
     - Groups placed as MY/R0 pairs around shared pin channels, slice B as a column at the
       junction.
     - Global route with no overflow, congestion map and layout picture in runs/
   * - 13
     - Beat N-1 ends with CR LF CR and beat N starts with LF ``--x``. The header end in N
       pushes, and the replay of N sees the carry of later beats, so the nested delimiter is
       missed.
     - high
     - Every slice and the classifier keep the carry that the pass in M started from, and a
       replay starts from it. The reloaded bank's carry is cleared and the prefix carry kept.
     - Bench run ``test=directed`` (that split)
   * - 14
     - A beat that takes several passes writes the egress buffer once per pass on one credit,
       and the buffer overflows when ``m_axis_tready`` is low.
     - high
     - The beat is written once, by the pass that finishes its lanes, with the tags captured by
       its first pass.
     - Bench run ``test=backpressure``; egress overflow assertion
   * - 15
     - A delimiter that starts in one beat and ends in a later one leaves its first bytes tagged
       as content, and a decoder that trusts the tags takes them as data.
     - medium
     - Tags give the state at the beat's first byte and its message offset. The descriptor's
       end offset, at the delimiter's first CR, is authoritative, so a decoder trims by offset.
     - Bench runs compare tags and descriptors with the reference model
   * - 16
     - Outer boundary ``part1`` and inner ``part10``: the outer bank matches one byte earlier
       and pops the inner multipart.
     - medium
     - A delimiter needs its tail (``--`` or CR LF) right after the boundary. Where both banks
       match on one byte the current level wins.
     - Bench run ``test=directed`` (prefix boundaries and equal boundaries)
   * - 17
     - ``rst_n`` asserted just before a ``clk`` edge forces ``m_axis_tvalid`` and
       ``s_axis_tready`` low at once, inside the neighbours' setup window.
     - medium
     - Reset assertion is synchronized too. The port gating comes from the synchronized reset,
       which is timed to the ports, and the minimum reset length includes its latency.
     - Bench runs ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``; port timing in
       sign-off
   * - 18
     - A flow dropped at a fifth level in mid-packet has no defined output: ``tlast`` may be
       lost, and whether open parts get descriptors is open.
     - medium
     - The drop is defined in the interface: the rest of the packet passes with the dropped
       tag and its ``tlast``, later packets are discarded until a message start, and the DROP
       descriptor is the message's last.
     - Bench run ``test=drop``
   * - 19
     - The egress buffer was cut to 10 entries on the reading that 100,000 synthesized cells is a
       ceiling. It is the planned size, and the size check allows 1.5 times that. At 10 entries
       the credit loop (11 cycles from the ``s_axis`` handshake to the returned credit) no longer
       covers a flow switch.
     - medium
     - 16 entries, five over the loop.
     - Bench run ``test=workload``: 12.9 bytes per cycle at 10 entries, 13.8 at 16
   * - 20
     - Every load enable is a multiplexer in front of its flop, and about 10,500 flops run on
       the free clock, though the plan names clock gates on the banks, staging, stack read and
       descriptor path.
     - medium
     - 45 ``clock_gate`` instances on the register groups whose enables settle early, each with
       ``scan_en`` as its test enable and the synchronized reset in its enable where the group
       has a reset flop. The groups left on the free clock are listed with their reasons in the
       plan.
     - Bench, mutants, coverage and the four-state reset simulation on the gated netlist, scan
       shift on its placement (run 9); gate-level simulation and equivalence wait for its route
   * - 21
     - The part state read from slice B's part-stack macro crosses about 390 um to
       ``u_tracker/part`` in one cycle, through one 387 ps stage: -115 ps at SS.
     - high
     - ``part_state_read`` registers the read in each slice beside its stack group, and the
       tracker takes it one cycle later (``load_ready``). The first compare after a pop does not
       wait for it.
     - Bench run ``test=switch``: push, pops and switch reach the output at most four cycles
       later than a plain beat (the check fails above five). Run 10's routed list of memory paths
       (``make routed-paths``) still shows slice B's stack 4 read at -14.4 ps at SS over 240 um
       to ``u_slice_b/start_shift``, and writes into slice B's stacks 1 to 4 at -5.9 to -21.9 ps
       from ``u_flow_control``: open
   * - 22
     - The tree builder's H-tree over the L's bounding box reaches the east end of the lower leg
       through two unbuffered wires, so the port registers spread over 137 ps from the mean.
     - high
     - A clock trunk drawn for the L, with the tree builder's subtrees below its ends.
     - ``make check-targets`` at the tree (runs 8 and 9); sign-off's port skew on run 10:
       37.6 ps at SS, 0 of 942 port registers over
   * - 23
     - The flow's routed timing read setup about 100 ps better than sign-off on the same layout.
     - high
     - The cause, confirmed on run 10: the flow's timer was never given the extracted
       parasitics, since ``extract_parasitics`` alone does not annotate it (+108.4 ps before the
       SPEF is read, -50.5 ps after). The timing ECO writes the extraction and reads it for each
       corner.
     - ``make compare-timing`` on run 10: worst 100 setup endpoints within 3.3 ps of sign-off's
       parasitics
   * - 24
     - The late change has no room once the base is frozen.
     - medium
     - Six places with a density screen and 18 spare cells each, including two scan flops on
       ``clk`` in the chains, reserved at placement.
     - ``make check`` (item ``eco_room``) and the layout picture
   * - 25
     - Scan chains stitched by location before the tree put chain neighbours on different clock
       leaves, and the shift paths between them took 8,768 hold buffers at the tree (run 9).
     - medium
     - The chains are stitched again by clock leaf once the tree is built, before timing repair.
     - Run 10: 3,027 hold buffers at the tree; ``make check`` and ``make scan-shift`` on the tree
       and on the routed 6_final
   * - 26
     - A clock gate's copies group its flops by count only, so one leaf below slice B's staging
       gate spans 124 x 66 um and its flops see 401 ps of clock slew at TT (60 allowed).
     - high
     - Copies are cut at the widest gap between flops and bounded to 100 um, and the tree
       builder buffers clock wires every 30 um.
     - Not yet routed: sign-off ``clocks`` on the next routed run (run 11 judged at the tree)
   * - 27
     - The routed timing ECO cannot be routed on this machine: the router reassigns every net and
       takes 43 GB.
     - high
     - A first round swaps threshold flavours only, which moves no cell and no wire. Buffer
       rounds route only nets without a wire: every kept net is made special for the route, with
       a copy of its metal as special wiring, and its own wire is written back afterwards and
       compared op for op (eco_route.tcl). Marking the kept wires FIXED did not help (28 GB).
     - Run 10 with the threshold ECO (runs/run11_closure.rst): setup and hold pass at sign-off;
       every wire identical to run 10's. The held-net route on run 12 (runs/run12_closure.rst):
       172 nets in the buffer round and one in the route cleanup, 0 violations, every kept wire
       written back unchanged
   * - 28
     - A database written after extraction carries every wire encoded anew, and its GDS lost
       three M2 shapes (sign-off ``lvs``, item gds/wires).
     - high
     - Measuring runs write no database; the ECO starts from the filled routed database.
     - Sign-off ``lvs`` on run 10 with the threshold ECO, and the wire comparison (0 of 101,170
       nets changed)
   * - 29
     - The trim moved late gate copies onto bare trunk wires, which made the trunk slower in the
       next round (insertion up to 466 ps) and, at global routing, left memory clocks up to
       60 ps late: hold -84 ps on 1,905 endpoints.
     - high
     - Trim pads are spread from the driver to the pin, and a moved gate gets a tap buffer every
       30 um on its way.
     - Hold at global routing (run 11, runs/run11_closure.rst)
   * - 30
     - The restitch of the scan chains after the tree looked for the port buffer in front of
       ``scan_out`` only; where the repair had put a wire buffer there, the port moved alone and
       its old net, still named after the port, kept its buffers (five ports).
     - high
     - The stitch walks back from the port through every buffer whose output has no other load
       and moves the first one's input (5ba446e).
     - Found by sign-off equiv, rtl, structure and electrical on run 12; on run 14 sign-off's
       equiv, rtl and structure pass (runs/run14_closure.rst)
   * - 31
     - Clock leaves of the tree builder's default clusters (up to 50 um) and of its lowest levels
       (registers up to 111 um from their buffer) carried up to 28 fF, and 143 register clock pins
       read over 60 ps at TT at sign-off; the flow's estimate showed none.
     - high
     - Clusters of at most 16 registers within 30 um; dummy loads held at their size; registers
       more than 35 um from their buffer get a leaf buffer per group (00a892b).
     - Sign-off clock slew on run 14: no register clock pin over 60 ps at TT; the flow's own
       reading at TT, 45.3 ps worst (runs/run14_closure.rst)
   * - 32
     - The dummy loads were marked dont_touch before their supply pins were tied, and
       global_connect leaves a dont_touch cell alone: 686 dummy loads reached sign-off with VDD
       and VSS on no net (grid and ir, run 14).
     - high
     - The leaf repair ties the supplies first (0d1219a).
     - Sign-off grid and ir on run 14b, whose dummy loads were tied by a one-off run of the same
       connection; a new tree has not yet been routed with the fix
   * - 33
     - The leaf repair gave a far register a buffer of its own, one stage more than its group:
       the port register ``u_egress/egress_release`` came 87.5 ps after the m_axis group's mean at
       SS (47 ps allowed). The own check at the tree had shown it (59.7 ps spread at the slow
       corner) but was not run at that stage.
     - high
     - A far register moves first to the nearest leaf of the same kind within 35 um (same gate,
       or any free tap), and only the rest get leaf buffers (8cf7904).
     - ``make check-targets`` on the tree built again from run 14's placement: m_axis spread
       18.7 ps (was 59.7). Not yet routed: open
   * - 34
     - A held-net route of the timing ECO cannot clear a short against a held net; run 14's
       round 2 ended with two M2 shorts and was dropped, leaving hold at -3.7 ps and 14 slew
       misses in the flow's figures.
     - medium
     - The route step writes its database with the markers, and the route cleanup routes the
       nets they name again in a run of its own (709d15e).
     - Run 14b: round 2 cleaned to 0 violations and kept (hold +10.1 ps, 1 slew miss)
   * - 35
     - The flow timed port paths against the reference register that the SDC's port budgets
       took when the tree was built, which the stage SDC then holds; sign-off takes it again on
       the routed parasitics. On run 14b an input port path (``m_desc_tready`` to
       ``u_descriptors/count_descriptor``) read +28.2 ps in the flow and +13.5 ps in sign-off,
       and ``make compare-timing``, which read the SDC before the SPEF, showed +22.2 ps for
       sign-off and so a 6.0 ps gap in place of 14.7 ps.
     - high
     - The timing ECO's measure and repair steps load the database without the stage SDC and
       read the project's SDC between two reads of the SPEF; the own check reads SPEF, SDC and
       SPEF, as sign-off does (25e6ea5).
     - ``make compare-timing`` on run 14b with the clean measure run again:
       largest difference 3.5 ps of the worst 100 (runs/run14b_compare_timing_refpin.txt). With
       both corners loaded, the flow takes the register nearest the mean at both corners, which
       is 3.5 ps from sign-off's choice at SS on that path
   * - 36
     - A net that the late change leaves with one pin (a memory output whose loads were swept)
       keeps the base's global routing guides, since the global route skips it, and the
       detailed route of the changed nets stopped on its pin (DRT-0222, run 14a's base).
     - medium
     - The functional ECO takes the guides off every net of one pin before the route (430bc27).
     - The held route on run 14a's base passed the guide stage and reached its eighth pass with
       35 violations, where the memory limit ended it beside the base's detailed route; not
       yet run to the end
   * - 37
     - The timing ECO's ``repair_design`` times each net on its own wire estimate (EST-0027), not
       on the routed parasitics that the round reads: on run 15 it found the 5 pins over the slew
       limit in round 3 and changed no cell. They lie on two nets of about 150 um, each driven by
       a BUFx16f, the largest buffer, so no resize could mend them.
     - high
     - After ``repair_design``, the pins still over the limit on the routed wires are read from
       the timer, and each of their nets gets one repeater halfway between its driver and the
       centre of its loads (flow/scripts/slew_repeaters.tcl, ee085d3).
     - Run 16: round 2 put a BUFx12f on each of the two nets; 0 slew misses in the flow's
       measure, and sign-off's ``electrical`` on run 16 (runs/run16_closure.rst)
   * - 38
     - The clock slew ECO's held route had no cleanup of its markers, so run 15's split was not
       kept and 3 register clock pins stayed at 60.8 ps at TT. Once given the cleanup (run 16a),
       the split, made after the timing rounds, moved the clock arrivals that those rounds had
       repaired hold against: the flow's last measure read hold -3.9 ps at a stack memory's write
       data.
     - high
     - The clock route writes its database with the markers and the route cleanup routes their
       nets again; the split runs on the routed block before the timing rounds, which then
       repair on the final tree (ee085d3).
     - Run 16: 6 -> 0 pins over 60 ps at TT in the flow (worst 47.3 ps), and sign-off's
       ``clocks`` on run 16
   * - 39
     - The late change's held route on run 15's base stood at 44 violations from its fourth pass
       on, markers that a held net takes part in, and the functional ECO then stopped without a
       database.
     - medium
     - The functional ECO writes its database with the markers, and ``make eco-layout`` routes
       the nets that they name again (route_cleanup.tcl, e9f7658).
     - The late change's layout on run 16's base (runs/run16_closure.rst)
   * - 40
     - The functional ECO joins a new cell's input to the net that the revised netlist names,
       wherever its driver stands. On run 16's base two new gates read the core reset register's
       output net 130 and 160 um from the register, and that register's own path through the
       reset buffers to ``u_classifier/context_out`` took 238 ps of slew and 130 ps of clock to
       output: -62.8 ps at SS in the revision's first timing measure, where the base had +5.5 ps.
     - high
     - A new load farther than 40 um from a base driver moves to a buffer beside that driver
       (flow/scripts/eco_functional.tcl), so that the base's loads keep what they had; the timing
       ECO's rounds judge the new wire on the routed parasitics.
     - The late change's layout on run 16's base (runs/run16_closure.rst)
   * - 41
     - The functional ECO joined each new flop's scan enable to the ``scan_en`` port's own net;
       at FF its 17 new flops then missed hold by up to 48.6 ps, since the port's net reaches
       them before the clock does and repair_timing buffered few of them.
     - high
     - A new flop takes the scan enable net of the flop that it is inserted before in its chain,
       a branch of the scan_en tree whose hold the base repaired (flow/scripts/eco_functional.tcl).
     - The late change's layout on run 16's base (runs/run16_closure.rst)
   * - 42
     - The late change's held route reads a held base wire and a new cell's own metal as fixed
       shapes, so it reports nothing where they meet. On run 16's base, M2 wires of the base ran
       through the new SDFH flops' internal M2: sign-off's routing check found 58 M2 shorts and
       LVS 25 shorts through the new cells, where the route and its cleanup had reported none.
     - high
     - Each new, resized or moved cell's M1 and M2 shapes, grown by 50 nm, form a keep-out, and
       a held net whose metal touches it is routed again within its own guides
       (flow/scripts/eco_route.tcl, ``eco_keepout``; the revision's timing rounds with
       ISPICA_ECO_KEEPOUT).
     - The late change's second layout on run 16's base (runs/run17_late_change.rst)
   * - 43
     - A register or gate that the late change takes out left its other nets held, with their
       stubs to its old pins. The clock leaves of the three registers taken out kept M1 stubs,
       which stood alone under the fill placed after the route: M1 minimum-area and spacing
       markers at sign-off.
     - medium
     - Every net of a cell that the change takes out is routed again
       (flow/scripts/eco_functional.tcl).
     - The late change's second layout on run 16's base (runs/run17_late_change.rst)
   * - 44
     - The functional ECO keeps a register that the revision drops while anything but a scan
       input reads it. ``u_resolver/m_last`` reaches its chain successor through the hold buffer
       ``hold32021``, so it stayed, and so did ``u_resolver/c_last`` behind it; sign-off's
       comparison with the RTL found both without a partner.
     - low
     - A buffer that leads to scan inputs alone counts as part of the chain: it takes the removed
       register's scan input net, and the register goes (flow/scripts/eco_functional.tcl).
     - The late change's second layout on run 16's base (runs/run17_late_change.rst)
   * - 45
     - The held route reads held wires as fixed shapes, and the router checks neither the
       end-of-line nor the corner spacing rules of a fixed shape against a new wire. On the late
       change's run 17b sign-off's routing check found 9 such markers at rerouted nets (for
       example ``act_drop`` against the held ``net22291`` on M4), two of which the DRC deck also
       marks (M3.S.6, M4.S.2).
     - high
     - The markers are listed in eco/route_markers_1.txt (``make eco-marker-list``), and
       ``make eco-finish`` routes every net within 0.5 um of each again, with the rest held. That
       pass left 11 markers at 5 new places (run 17c), and a second list did not converge (run
       17d). ``make eco-finish`` now ends with ``make eco-settle`` (flow/scripts/route_settle.tcl):
       the router reads the result with every signal net a routed net, the clock nets held, and
       repairs at its own markers, so it sees the rules that sign-off's check sees.
     - The late change's runs 17c and 18 (runs/run17_late_change.rst,
       runs/run18_route_settle.rst)
   * - 46
     - A detailed route on the routed block with the signal nets' wires loaded as their initial
       routing stopped in its first iteration at a pin without an access point (DRT-1231,
       ``u_egress/g_entry[2].beat[37]`` SE, on the scan enable branch ``net28269``), a net that no
       pass of the change had touched but that the router ripped up at a marker.
     - medium
     - ``make eco-settle`` reads the pin from the router's log, takes that net's wire off and
       tries again, so that the net is routed from its guides (at most 6 tries). One try was
       needed on run 17c's layout.
     - The late change's run 18 (runs/run18_route_settle.rst)
   * - 47
     - The tree step balances the port registers on estimated wires, and the routed wires opened
       the ``m_axis`` group from 18.7 ps at the tree to 50.6 ps at the slow corner (runs 15 and
       16), over the plan's 47 ps between the registers of one group. The four descriptor
       registers on the tap ``clock_tap_m_axis_west`` came 25 ps before the next register of the
       group. Two attempts at the tree (runs 14 and 15) left it open.
     - medium
     - After the timing ECO's rounds, ``flow/scripts/clock_port_spread.tcl`` finds the early
       registers' own clock branch and swaps its buffers one threshold flavour slower, one at a
       time, keeping a swap only while every pin of those registers keeps its setup and hold
       slack or the ECO's targets. Swapping the whole branch at once broke shift-mode hold at two
       scan inputs (-14.4 ps) and was taken back; one swap (``clock_pad_22``, BUFx4 LVT to RVT)
       gives 41.0 ps.
     - Run 19 (runs/run19_spread_and_chains.rst): ``make check-targets`` and sign-off's clocks
       check on both revisions
   * - 48
     - The late change joins each new flop to the chain of a flop near its place. The new flops lie
       where only chains 0 to 6 run, so those chains held 758 to 768 flops against 762 for the
       rest (run 18), and the plan keeps the chains within one flop.
     - low
     - ``flow/scripts/chain_balance.tcl``, run by the functional ECO after the change, passes the
       surplus of each chain to its neighbour (the base stitches the chains in order across the
       block) by moving flops between chains at their nearest direct links: three scan links a
       move, no cell moved. On run 18's layout 41 moves of at most 0.9 um each gave 762 to 763.
     - Run 19 (runs/run19_spread_and_chains.rst): ``make check-targets`` (chain balance and
       trace) and ``make scan-shift`` on the late change
   * - 49
     - A parent's delimiter whose pop ends in the last valid lane of a beat leaves the pending
       pass after it without lanes, as the beat's last pass. That pass kept the prefix state it
       started from, so the next beat began with the prefix state of the beat's start. A
       delimiter beginning on the pop's own CR LF was missed, and a CR LF ``--`` that ended an
       earlier beat joined the next beat's bytes into a false delimiter.
     - high
     - Every pass takes the prefix state at its last lane from its own bytes, a pending pass
       included. The pop clears the bank carries, and the header classifier's carry is set by the
       action itself, so only the prefix carry was affected.
     - Bench run ``test=directed,pop_last_lane``: three cases worked by hand and twelve variants
       (depths 2 to 4, open and close, lane 15 and partial beats, the next beat in the same
       packet, the next packet or after another flow), three of them pushing a new boundary
       right after the pop
