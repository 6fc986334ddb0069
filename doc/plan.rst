Ispica-MBS design plan
======================

Ispica-MBS searches 16 bytes a cycle for the delimiters of two boundaries at once, the current
part's and its parent's, for 128 flows at 1.06 GHz (0.943 ns). This plan is the block's
specification below its ports, which doc/interface.rst gives. It covers the pipeline, the units and
their signals, the memories, the floorplan, clocking and reset, and the budgets that the layout is
held to.

Pipeline
--------

A beat is processed in one or more passes. A pass searches the lanes of a beat from its start lane
*s* to its last valid lane and stops at the first event at or after *s*. A beat with no event needs
one pass. An event is a delimiter of the current or the parent boundary, the end of a header
section, or an action that the previous pass left pending.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work
   * - I0
     - ``s_axis`` inputs beside the west pins
     - the eight-entry beat queue (write, issue and commit pointers), flow compare, credit and
       ``s_axis_tready``
   * - I1
     - window registers in each slice, the classifier and the resolver
     - the issue multiplexer selects the next pass: a new beat, or a replay of the queue entry
       with a start lane
   * - C
     - compare results
     - 16 x 70 byte compares per bank, carry-free runs along the diagonals, the fixed CR LF ``--``
       detector, the classifier's keyword compares
   * - M
     - event and carry registers
     - the one-cycle loop: each slice joins its carry to the runs, finds its first delimiter at or
       after *s* and computes its carry at the last valid lane; the classifier does the same for
       its keywords; the resolver picks the first event and decides the action
   * - A
     - part state, descriptor register, egress write
     - the part tracker applies the action: descriptor, tags, push, pop, stack writes and reads;
       the bank loads; the replay is issued into I1
   * - E
     - ``m_axis`` and ``m_desc`` output registers
     - egress buffer and descriptor buffer beside the east pins

Carries chain from pass to pass inside each slice and the classifier, so the M loop closes inside
one unit and the resolver is not in it. The resolver's decision is registered at the end of M. In
the next cycle (A) it flushes the passes in I1, C and M, and the issue multiplexer puts the replay
into I1. The replay therefore reaches C with the reloaded bank five cycles after the beat entered
I0.

Passes and replay
~~~~~~~~~~~~~~~~~

Every pass carries the queue entry, start lane *s*, the count of valid lanes, and a pending action
(none, parent delimiter, abort). Each slice and the classifier keep a snapshot of the carry that
their last pass in M started from. A replay starts from that snapshot, so a beat searched again
sees exactly the state at its first byte (the CR of a header end in the previous beat included).

.. list-table::
   :header-rows: 1

   * - result at M
     - action at A
     - replay
   * - no event
     - commit the beat, write it to egress
     - none
   * - event at lane *e*, credit available
     - apply the event (table in doc/interface.rst)
     - from *e*\ +1 if lanes remain, the next queued beat otherwise
   * - event, no descriptor credit
     - nothing
     - the same pass again, with every carry from the snapshot
   * - parent delimiter
     - PARENT descriptor, pop
     - a pass with the pending delimiter, which acts at lane *s*\ -1 before any lane
   * - abort flag, lanes done
     - ABORT descriptor and pop while the depth is above 0, then idle
     - a pass with the pending abort for each remaining level

After an open delimiter the classifier starts at the state of a header start, and after any other
event in the body state. A bank that a push or pop has just loaded starts with its carry cleared
and its in-beat starts masked below *s* for the rest of the beat. Its prefix detector carry is not
cleared, because it depends on bytes alone. A beat is written to egress once, by the pass that
finishes its lanes, with the tags that its first pass captured, so one egress credit per beat is
exact. Each pass writes at most one descriptor. An event needs the descriptor buffer's
``credit_ok`` (two free places after the writes already on their way, which covers the pass in A),
or else it waits.

Flow switch
~~~~~~~~~~~

The ingress stage stops issuing when the next beat's flow differs from the active flow. When the
last pass of the old flow leaves M without a replay (cycle *h*\ +3 if it was issued in *h*\ -1),
the switch proceeds:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - *h*\ +3
     - read the new flow's context; read the stack for *B*\ :sub:`d` and *B*\ :sub:`d-1` (one read
       in each group); the old flow's last pass is in A
   * - *h*\ +4
     - write the old flow's context and depth; read *B*\ :sub:`d-2` and the half-collected
       *B*\ :sub:`d+1`; load the banks, carries, classifier and tracker state; issue the new beat
   * - *h*\ +5
     - write back the old flow's half-collected boundary; load the staging registers; first
       compare of the new flow
   * - *h*\ +6
     - the new beat in M
   * - *h*\ +7
     - the new beat in A, with staging loaded

The depth table (128 entries of 3 bits and a valid bit, in flops) gives the new flow's depth for
the stack addresses in *h*\ +3. A flow whose valid bit is clear reads an all-zero context, which is
the idle state. The old flow's staging register is written back in the same cycle in which the read
data replaces it. At depth 4 no boundary is collected or written back, because level 4 shares its
stack entry with level 0's slot of the same group.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organisation
   * - part stack
     - 10 x ``fakeram_256x128``
     - slice A holds the even levels (2 and 4), slice B the odd levels (1 and 3), five macros
       each; address {flow, level bit 1}; an entry is the boundary (70 bytes), its length (7 bits)
       and the part state of that level (67 bits)
   * - flow context
     - 4 x ``fakeram7_128x64``
     - 128 flows x 256 bits: both slices' carries, the classifier state, the tracker state
   * - descriptor buffer
     - 2 x ``fakeram_256x64``
     - 256 descriptors of 128 bits

Stack entry layout. Macros 0 to 3 hold boundary bytes 0 to 63 (byte *i* of a macro in bits
``8i+7:8i``). Macro 4 holds bytes 64 to 69 in bits 47:0, the length in bits 54:48 and the part state
in bits 121:55. The part state is ``{open, index[13:0], start[23:0], body[23:0], header_ended,
encoding[1:0], multipart}``, with ``open`` in the top bit. The macros have no write mask, so a
write of the part state alone writes macro 4 with the bank's own bytes 64 to 69 and length.

Push and pop need no stack read in the critical sequence. A push swaps the bank and staging
registers of the slice that takes the new level: the bank gets the collected boundary and the
staging register keeps the old parent, which is the new grandparent. In the next cycle (A+1) the
collected boundary is written from the bank register to its stack entry, so the macros' write data
always comes from registers, and the part state of the level being left is written to that level's
entry in the other slice. A pop loads the bank of the slice that held the current level from its staging register
(the prefetched grandparent), reads the part state of the new current level, and then reads the
new grandparent into the other slice's staging register. The part state read is registered in the
slice beside its stack group, because the part tracker lies far from slice B's group, and the
tracker takes it from that register two cycles after the pop (A+2). The replayed beat reaches A
three cycles after the pop, when the part state has arrived. Its first compare, in the cycle after
the pop, does not wait for the read.

Units and signals
-----------------

``rst`` below is the synchronized reset of the unit's clock, active high. Every pass-carrying
unit registers the issue bus in its own I1 registers and keeps its own stage valid bits. In a
cycle with ``flush`` the passes in I1, C and M are dead: nothing that they compute is registered,
their carries included, and I1 takes the replay.

.. list-table:: Issue bus (``ingress_stage`` to the slices, classifier and resolver)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``issue_valid``
     - 1
     - a pass enters I1 at the end of this cycle
   * - ``issue_data``
     - 128
     - the beat's bytes
   * - ``issue_count``
     - 5
     - valid lanes, 1 to 16
   * - ``issue_start``
     - 5
     - start lane *s*, 0 to 16
   * - ``issue_entry``
     - 3
     - queue entry
   * - ``issue_replay``
     - 1
     - start every carry from the snapshot
   * - ``issue_message``
     - 1
     - the beat starts a message (acts only when *s* is 0 and nothing is pending)
   * - ``issue_abort``
     - 1
     - the beat aborts its message
   * - ``issue_last``
     - 1
     - the beat ends its packet
   * - ``issue_pending``
     - 2
     - 0 none, 1 parent delimiter, 2 abort
   * - ``issue_pending_close``
     - 1
     - the pending parent delimiter is a close delimiter

.. list-table:: Slice winner (``bank_slice`` to ``match_resolver``, in M)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``win_valid``
     - 1
     - a delimiter of this bank ends in lanes *s* to count-1 of the pass in M
   * - ``win_lane``
     - 4
     - its last byte
   * - ``win_close``
     - 1
     - close delimiter
   * - ``m_valid``
     - 1
     - a live pass is in M (each unit keeps its own copy)

.. list-table:: Action register (``match_resolver`` output, valid in A)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``act_valid``
     - 1
     - a live pass is in A
   * - ``act_entry``, ``act_start``, ``act_count``, ``act_flags``
     - 3, 5, 5, 4
     - the pass (flags: message, abort, last, first pass of the beat)
   * - ``act_wait``
     - 1
     - no credit: nothing applies, the same pass is replayed
   * - ``act_event``
     - 1
     - an event applies at ``act_lane``
   * - ``act_kind``
     - 4
     - current open, current close, parent open, parent close, header end, pending open,
       pending close, abort pop, abort end
   * - ``act_lane``
     - 5
     - event lane *e* (``act_start``\ -1 for pending actions, 15 for abort)
   * - ``act_lanes_done``
     - 1
     - this pass finishes the beat's lanes: write the beat to egress
   * - ``act_commit``
     - 1
     - this pass finishes the beat: free its queue entry
   * - ``flush``
     - 1
     - kill the passes in I1, C and M, and issue the replay below
   * - ``replay_valid``, ``replay_entry``, ``replay_start``, ``replay_pending``, ``replay_close``
     - 1, 3, 5, 2, 1
     - the replay to issue (when ``replay_valid`` is 0 after a flush, issue resumes at the next
       queued beat)
   * - ``header_multipart``, ``header_valid``, ``header_length``, ``header_encoding``
     - 1, 1, 7, 2
     - the classifier's summary at a header end, registered beside the action
   * - ``act_push``, ``act_pop``, ``act_drop``
     - 1, 1, 1
     - decided at M from the depth, ``MAX_DEPTH`` and the summary

.. list-table:: Bank and stack commands (``flow_control`` to each ``bank_slice``, in A)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bank_swap``
     - 1
     - push: exchange bank and staging (boundary and length)
   * - ``bank_from_staging``
     - 1
     - pop: bank takes the staging register
   * - ``bank_from_read``, ``staging_from_read``
     - 1, 1
     - take the stack read data that arrives in this cycle
   * - ``fresh``
     - 1
     - the bank was loaded in this cycle: clear its carry and mask in-beat starts below the
       replay's start lane for the rest of the beat
   * - ``stack_read``, ``stack_read_state``
     - 1, 1
     - read the entry at ``stack_address`` (all five macros, or macro 4 alone for the part state)
   * - ``stack_write``, ``stack_write_state``
     - 1, 1
     - write the staging register and ``part_state_write`` as a full entry (the bank register in
       the cycle after a ``bank_swap``), or write macro 4 alone from the bank's bytes 64 to 69 and
       length with ``part_state_write``
   * - ``stack_address``
     - 8
     - {flow, level bit 1}
   * - ``part_state_write``
     - 67
     - part state for the entry
   * - ``part_state_read``
     - 67
     - out: the part state of the entry read two cycles before, from a register beside the group

.. list-table:: Boundary collection (``header_classifier`` to each ``bank_slice``, in A)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``collect_valid``
     - 1
     - write boundary bytes of the pass in A into the staging register
   * - ``collect_rotate``
     - 4
     - rotate the window right by this many lanes, so that a byte lands on its staging lane
   * - ``collect_chunk``
     - 3
     - the first of two adjacent 16-byte chunks written (0 to 4)
   * - ``collect_enable``
     - 32
     - byte enables over the two chunks
   * - ``collect_length``
     - 7
     - boundary length after this write (0 clears)

.. list-table:: Flow context (``flow_control`` to and from each unit)
   :header-rows: 1

   * - unit
     - width
     - contents
   * - ``bank_slice`` (each)
     - 12
     - prefix detector and bank carry
   * - ``header_classifier``
     - 64
     - keyword carries, field and parameter state, collected length, summary so far
   * - ``part_tracker``
     - 128
     - depth, flags, offset, message sequence, current part state, reserved bits

Each of these units has ``context_out`` (its state now), ``context_in`` and ``context_load`` (take
``context_in`` at the end of this cycle). An all-zero context is the idle state of a flow.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - contents
   * - ``ispica_mbs``
     - top, wiring only
   * - ``ingress_stage``
     - I0 registers, beat queue, issue multiplexer, switch detection, egress credit,
       ``s_axis_tready``
   * - ``flow_control``
     - active flow, depth table, context memory and write-back, switch sequence, bank and stack
       commands for push, pop and switch
   * - ``bank_slice`` (x2)
     - stack group (5 x 256x128), part state read register, bank and staging registers, compare
       array, prefix detector, carry, snapshot and local first match
   * - ``match_resolver``
     - first event across both slices and the classifier, pending actions, credit, action
       register, flush and replay
   * - ``header_classifier``
     - header keyword and parameter matching across lanes, header end, boundary collection
       controls
   * - ``part_tracker``
     - per-flow part state, descriptor build, tags, abort and drop, counter events
   * - ``descriptor_buffer``
     - 256 x 128 FIFO in two 256x64 macros with a three-entry output ring
   * - ``egress_stage``
     - 16-entry tagged-data buffer, its input register and a pair of ``m_axis`` output
       registers
   * - ``reg_port``, ``reg_file``
     - four-phase port on ``reg_clk``; request and acknowledge cross by ``sync_2ff`` with held
       data; limits and counters in the ``clk`` domain
   * - wrappers
     - ``sram_256x128``, ``sram_128x64``, ``sram_256x64``, ``clock_gate`` (ICGx1, test enable on
       ``scan_en``), ``sync_2ff``, ``reset_sync``

.. list-table:: Other signals between units
   :header-rows: 1

   * - from
     - to
     - signal
     - meaning
   * - ``flow_control``
     - ``ingress_stage``, ``part_tracker``
     - ``active_flow[6:0]``
     - the flow whose state is loaded; ingress issues only beats of this flow
   * - ``flow_control``
     - ``ingress_stage``
     - ``switch_issue``
     - cycle *h*\ +4 of a switch: take the new flow as active and issue its beat
   * - ``ingress_stage``
     - ``flow_control``
     - ``switch_request``, ``switch_flow[6:0]``
     - the next beat to issue belongs to another flow (also after reset, when no flow is active)
   * - ``match_resolver``
     - ``flow_control``
     - ``quiet``
     - no live pass in I1, C or M and no flush
   * - ``part_tracker``
     - ``match_resolver``, ``flow_control``, ``header_classifier``
     - ``depth[2:0]``, ``idle``, ``dropped``
     - registered state of the active flow
   * - ``part_tracker``
     - ``flow_control``
     - ``push_part_state[66:0]``
     - the part state of the level left by a push, registered at the end of A; ``flow_control``
       writes it to that level's entry in A+1
   * - ``bank_slice``
     - ``part_tracker``
     - ``part_state_read[66:0]``
     - the part state read after a pop, registered in the slice and taken in A+2 from the slice of
       the new level's parity
   * - ``ingress_stage``
     - ``egress_stage``
     - ``commit_data``, ``commit_keep``, ``commit_last``, ``commit_flow``
     - the queue entry ``act_entry``, read in A
   * - ``part_tracker``
     - ``egress_stage``, ``ingress_stage``
     - ``egress_write``, ``egress_discard``, ``egress_tags[31:0]``
     - in A: write the beat with its tags, or discard it (its credit returns at once)
   * - ``egress_stage``
     - ``ingress_stage``
     - ``egress_release``
     - a beat left on ``m_axis`` (its credit returns)
   * - ``part_tracker``
     - ``descriptor_buffer``
     - ``descriptor_valid``, ``descriptor_data[127:0]``
     - registered at the end of A, written in A+1
   * - ``descriptor_buffer``
     - ``match_resolver``, ``reg_file``
     - ``credit_ok``, ``level[8:0]``
     - registered: at least two free places after the pending writes; descriptors held
   * - ``reg_file``
     - ``match_resolver``, ``header_classifier``
     - ``max_depth[2:0]``, ``max_boundary[6:0]``
     - limits
   * - units
     - ``reg_file``
     - ``count_beat``, ``count_message``, ``count_descriptor``, ``count_drop``,
       ``count_oversize``, ``count_replay``
     - one-cycle pulses from ingress (accepted beats and message starts), descriptor buffer
       (``m_desc`` handshakes), tracker (drops), classifier (rejected boundaries, applied passes
       only) and resolver (flushes with a replay)

Throughput
----------

A switch costs four empty issue slots (cycles *h* to *h*\ +3), an event three (the passes flushed
in I1, C and M), and a partial last beat half a beat on average. In the sustained workload
(Ispica-MBS interface, Throughput and the sustained workload) a message averages about 11.4 KB in
15 packets, with about 17 events, so it takes about 715 beats, 60 switch slots, 51 event slots and
8 slots of partial beats. That gives an estimate of 13.7 bytes per cycle against the required
11.8, as long as the egress credit never binds.

A beat takes one egress credit when it is accepted on ``s_axis``, and the credit returns when the
ingress sees the beat's release from ``m_axis``. The loop, for a beat that meets no event, is:

.. list-table::
   :header-rows: 1

   * - cycle
     - the beat
   * - 0
     - ``s_axis`` handshake
   * - 1
     - I0 register, the credit taken
   * - 2 to 5
     - I1 (queue and issue), C, M, A (``egress_write``)
   * - 6
     - egress input register
   * - 7
     - buffer entry, read into the output pair
   * - 8
     - ``m_axis`` handshake
   * - 9
     - ``egress_release``
   * - 10
     - release seen at ingress, credit returned
   * - 11
     - ``s_axis_tready`` from the returned credit, next handshake on it

At one beat per cycle a credit is therefore held for 11 cycles, and the buffer needs at least 11
entries so that the credit never throttles a run of beats. With 10 entries ``s_axis_tready`` falls
for one cycle in every 11 of a run.

The buffer has 16 entries. That leaves five cycles of margin for register stages that the layout
may add to the loop, which crosses the block twice (from the ingress queue to the east pins, and
back with the release). The pointers of a 16-entry buffer wrap without a compare. The bench
(``test=workload``) measures:

.. list-table::
   :header-rows: 1

   * - egress entries
     - bytes per cycle
   * - 10
     - 12.903
   * - 11
     - 13.799
   * - 12
     - 13.800
   * - 16 (built)
     - 13.801

Size and lane count
-------------------

The specification plans about 100,000 synthesized cells at 16 lanes, and its size check allows 1.5
times that, 150,000 cells. The requirements' estimate of 50,000 placed instances is not met. The
first synthesis at 16 lanes gave 103,151 cells (Ispica-MBS runs, run 1). The byte compares alone
are 8,960 XOR and XNOR cells per slice, and that netlist had about 10,500 flops where the estimate
counted 5,000: the bank, staging and window registers of each slice (1,722), the beat queue (1,328)
and the egress buffer (184 bits an entry). With the egress buffer at 16 entries (Throughput) and
the part state read registers of both slices, synthesis gives 105,845 cells and 11,523 flops. The
size check counts the 94,335 cells that are not buffers or ties. The six egress entries above 10
cost about 6,000 cells.

``LANES`` stays at 16. Twelve lanes would remove about a quarter of the compare arrays (about
9,000 cells), which still leaves the block above 90,000 cells, far from 50,000, and they need the
per-flow byte aligner that keeps throughput in step, which is not built. The instance estimate is
therefore not met, and the lane count is open until the aligner exists.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - design
   * - ``clk``
     - a trunk from the south pin at the junction into each leg, with the same number of
       buffers from the pin to every tap; the port registers of ``s_axis`` and of ``m_axis`` and
       ``m_desc`` on taps of their own, the other registers on region taps of at most 600, and
       each clock gate on a feed buffer beside its tap; the tree builder below each tap and each
       gate; taps and gates then trimmed with pad buffers to the latest tap's mean arrival at
       SS; each of the 16 SRAM clock pins on its own branch of two buffers from a tree buffer
       three levels above the registers, one beside that buffer driving the wire and one beside
       the macro driving its 25 fF pin; the SRAMs are clocked near the registers' mean arrival,
       and their 50 ps input hold is met by the flow's hold buffers
   * - ``reg_clk``
     - a small tree in the register-port region; it meets ``clk`` only through ``sync_2ff``
       first stages and data held stable while a request or acknowledge level is set
   * - resets
     - ``reset_sync`` in each domain: two flops, no asynchronous reset, so assertion and release
       both take two edges; valid, state and control flops reset synchronously, datapath flops
       not at all; the port gating uses the same synchronized reset
   * - scan
     - every flop except the two reset synchronizers becomes a scan flop; 16 chains at 100 MHz,
       15 on ``clk`` and one on ``reg_clk``, stitched by location; no chain crosses a clock
       domain or ends on a synchronizer's first stage
   * - port registers
     - the registers on port paths take the clock at most 450 ps after the ``clk`` pin at the
       slow corner, so that the 5% derate costs a port path at most 23 ps, and the registers of
       one port group lie within 47 ps (5% of the period) of each other at every corner
   * - threshold voltage
     - RVT and LVT; SLVT only on paths that need it, at most 25% of cells

The pad buffers trim the taps on the wires estimated at the tree. The routed wires can open a
port group again: on run 16 the four descriptor registers of ``clock_tap_m_axis_west`` came 25 ps
before the rest of the ``m_axis`` group (50.6 ps against 47). After the timing ECO's rounds, a
group over its target less 5 ps has its early registers' own branch slowed by threshold flavour,
one buffer at a time, while every pin of those registers keeps its slack
(``flow/scripts/clock_port_spread.tcl``; no cell or wire moves). On run 19 one swap gave 41.0 ps.

Because no flop has an asynchronous reset, every flop maps to the kit's scan flop, which has none.
The reset inputs are asynchronous to their clocks and reach only the first stage of their
synchronizer, so their constraint is a bound on delay, not a false path.

Clock gating
~~~~~~~~~~~~

A register group that loads only on a condition is clocked through its own ``clock_gate``
(ICGx1), which takes the place of the enable multiplexer in front of each of its flops. The gate's
latch is open while ``clk`` is low and closes at the rising edge, so the enable must settle before
that edge less the tree latency from the gate to its flops. Every enable below comes from registers
through a few levels of logic and settles early in the cycle. The deepest is ``issue_valid``, which
passes the queue pointer compare and the flow select. The test enable of every gate is ``scan_en``,
so that every gate is open while the chains shift. A group that contains a flop with a synchronous
reset has ``rst`` in its enable, so that its gate is open in reset (design review, row 9). Each
gate drives at least 16 flops. The flop counts are those of the synthesized netlist, which merges
and removes a few constant or duplicate flops of the RTL.

.. list-table:: Gated register groups
   :header-rows: 1

   * - unit
     - register
     - flops
     - enable
     - gate
   * - ``ingress_stage``
     - beat queue entry *i* of 8: data, count, last, flow, message and abort flags
     - 143 each
     - ``in_valid`` and ``write_pointer[2:0]`` = *i*
     - ``g_entry[i].u_gate``
   * - ``flow_control``
     - depth table and its valid bits
     - 512
     - ``rst | switch_load & active_valid``
     - ``u_table_gate``
   * - ``bank_slice`` (each)
     - bank, ``bank_length``, ``row_unused``, ``bank_present``, ``start_shift``
     - 645
     - ``rst | bank_swap | bank_from_staging | bank_from_read``
     - ``u_bank_gate``
   * - ``bank_slice`` (each)
     - staging and ``staging_length``
     - 567
     - ``rst | bank_swap | staging_from_read | collect_valid``
     - ``u_staging_gate``
   * - ``header_classifier``
     - I1 registers: window, count and its decodes, start, pending, message
     - 214
     - ``issue_valid``
     - ``u_issue_gate``
   * - ``header_classifier``
     - ``snapshot_q``
     - 55
     - ``rst | context_load | live``
     - ``u_snapshot_gate``
   * - ``part_tracker``
     - ``part``
     - 67
     - ``context_load | apply | load_ready``
     - ``u_part_gate``
   * - ``part_tracker``
     - ``offset``
     - 24
     - ``context_load | apply``
     - ``u_offset_gate``
   * - ``part_tracker``
     - ``message_sequence``
     - 16
     - ``context_load | message_start``
     - ``u_sequence_gate``
   * - ``part_tracker``
     - ``beat_tags``
     - 32
     - ``first``
     - ``u_tags_gate``
   * - ``part_tracker``
     - ``push_part_state``
     - 66
     - ``act_event & act_push``
     - ``u_push_gate``
   * - ``part_tracker``
     - ``descriptor_data``
     - 119
     - ``emit``
     - ``u_descriptor_gate``
   * - ``egress_stage``
     - input register ``write_beat``
     - 184
     - ``egress_write``
     - ``u_write_gate``
   * - ``egress_stage``
     - buffer entry *i* of 16
     - 184 each
     - ``write_valid`` and ``write_pointer`` = *i*
     - ``g_entry[i].u_gate``
   * - ``reg_file``
     - event counter *i* of 6
     - 32 each
     - ``rst | counter_clear[i] | event_pulse[i]``
     - ``g_counter[i].u_gate``
   * - ``reg_file``
     - ``read_data_held``
     - 32
     - ``access``
     - ``u_read_gate``

The 45 gates drive about 7,990 flops. Inside the depth table gate each entry keeps its select on
``active_flow`` as an enable, because only one entry of the 128 is written. The descriptor
register, which loaded in every cycle before, now holds its value between descriptors. Nothing
reads that value, because the buffer takes the register only with ``descriptor_valid``.

The port registers stay on the free clock: the ``s_axis`` input registers, the ``m_axis`` output
pair, the ``m_desc`` output ring and both sides of the register port. A gate in front of some of
them would add its insertion delay to those registers alone, against the 47 ps allowed between the
registers of one port group. The other groups of 16 bits or more below are not gated either.

.. list-table:: Register groups on the free clock
   :header-rows: 1

   * - unit
     - register
     - flops
     - reason
   * - ``ingress_stage``
     - ``s_axis`` input registers (``in_data``, ``in_keep``, ``in_last``, ``in_flow``,
       ``in_user``)
     - 154
     - port registers, which also load in every cycle
   * - ``flow_control``
     - stack write slices and addresses of a push
     - 11
     - 18 bits in the RTL, but both addresses hold the active flow, and synthesis merges those
       bits below the 16 flops a gate needs
   * - ``bank_slice`` (each)
     - I1 registers (``pass_*``), C registers (``match_*``) and the A window ``apply_data``
     - 719
     - they load in every cycle and have no enable, so a gate would remove no multiplexer
   * - ``bank_slice`` (each)
     - carry (``carry_bank``, ``carry_prefix`` and their one-hot copies)
     - 32
     - the M loop: it loads in every cycle with a pass in M, so a gate would save little, and it
       stays on the clock branch of the C registers that feed it, because the loop's 650 ps
       budget has no room for skew between them
   * - ``bank_slice`` (each)
     - snapshot (``snapshot_bank``, ``snapshot_prefix`` and their one-hot copies)
     - 32
     - its hold multiplexer (``snapshot_*_next``) is also the carry's restore path, so a gate
       would remove none
   * - ``header_classifier``
     - carry register ``carry_q``
     - 55
     - the M loop, as for the slice carry; its hold is folded into the early select
   * - ``header_classifier``
     - C registers (``c_*``) and A registers (``a_*``)
     - 402
     - they load in every cycle and have no enable
   * - ``match_resolver``
     - C, M and action registers
     - 100
     - they load in every cycle and have no enable
   * - ``part_tracker``
     - bank reach copies ``reach_a``, ``reach_b``
     - 16
     - they load in every cycle and have no enable
   * - ``descriptor_buffer``
     - output ring ``stage_data``
     - 384
     - ``m_desc`` output registers
   * - ``egress_stage``
     - output pair ``pair``
     - 368
     - ``m_axis`` output registers
   * - ``reg_port``
     - held request (``request_write_held``, ``request_address_held``, ``request_data_held``)
       and ``reg_rdata``
     - 73
     - register port registers on ``reg_clk``

Floorplan
---------

The outline is an L: a box of 1.6:1 whose north-east corner, 40% of each side, is the content
decoder's notch. The L's area is 84% of the box. The outline is fixed at 351.97 x 219.78 um
(77,356 um2, within the specification's 77,700), the box that gave 46% utilization of the L for
the netlist frozen at 9a3dbfe. Later netlists keep this outline, so their utilization rises, and
the floorplan check reports it against a ceiling of 60% placed.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north edge of the west leg
     - part stack group A (slice A, even levels): five 256x128 macros in MY/R0 pairs whose pin
       edges face shared channels, ending at the notch's west edge; slice A's array below it
   * - north-west corner
     - the four context macros, two by two
   * - junction of the legs
     - slice B's array as a column from the south edge up to the notch; the resolver where the
       two arrays meet, with the classifier and part tracker beside it
   * - lower leg
     - part stack group B (slice B, odd levels) against the notch's south edge, its westmost
       macro facing west onto slice B's array; the egress registers at the east pins
   * - west leg, south-east
     - the descriptor buffer's two macros, whose output runs east along the south strip
   * - west edge
     - ingress pins and I0 registers
   * - south edge
     - register port, clocks, resets and scan pins
   * - east edge of the lower leg
     - ``m_axis`` and ``m_desc`` pins

Every 256x128 macro has its pins on one 84 um edge, on M4, so it is placed R0 (pins west) or MY
(pins east) and never turned. The notch holds no pin, cell or route. Signals use M2 to M7.

Room for the late change
~~~~~~~~~~~~~~~~~~~~~~~~

The late change touches the part-stack write enables and the bank select that the match result
drives, and the part tracker's and register file's state, after macros, pins, grid and clock tree
are frozen. Six places are reserved for it when the block is placed: in each slice, beside the
write-enable pin of the part-state macro (``u_stack_4``) and at the centre of the bank-select
registers (``carry_bank_hot``), and at the centre of the flops of ``u_tracker`` and of
``u_reg_file``. Each place
has a 16 x 16 um screen that keeps global placement out and is then opened to 50% density, and
18 spare cells (two scan flops on ``clk``, eleven gates, four buffers and inverters, and a tie
cell that holds their inputs low). The spare flops are sinks of the clock tree and sit in the scan
chains, so the change can take a clock leaf and a chain position without a new tree or chain.
The floorplan check reports each place's density, its spare cells and their chain positions.
A new flop joins the chain of a flop near it, so the chains near the places grow. After the change
the functional ECO balances the ``clk`` chains again: the base stitches them in order across the
block, so each chain passes its surplus to its neighbour by moving flops at their nearest direct
links (``flow/scripts/chain_balance.tcl``; three scan links a move, no cell moved), until all are
within one flop.

Power grid
----------

M1 and M2 rails follow the rows, with straps on M5 and M6 and a mesh on M7 to M9 that carries the
block's supply pins. The macros are joined by a macro grid. Static drop is held to 3% per rail,
with 3 mW for each 256x128 macro and 1.5 mW for each other macro.

Budgets
-------

The period is 943 ps. Setup uncertainty (28 ps) and the 5% derate leave about 850 ps of logic and
wire for a path between flops.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - M loop (carry register to carry register inside a slice)
     - 650 ps: clock-to-output 100, carry select and join 200, first lane 150, setup 30, margin
       170
   * - M decision (slice winner to action register)
     - 850 ps: slice first lane 450, wire to the resolver 100, priority and action 200, setup 30
   * - stack read (macro to bank register)
     - 240 ps macro with its 10% derate, 250 ps wire and select, 60 ps setup
   * - ingress
     - inputs arrive 380 ps into the cycle, so they are registered within a few cells of the
       west pins
   * - outputs
     - data and descriptors must leave 470 ps before the edge, so they are driven from registers
       at the east pins through one two-way select; ``m_axis_tready`` and ``m_desc_tready`` arrive
       470 ps into the cycle and drive only the output pointers and valid bits
   * - register port
     - 2.0 ns each way against ``reg_clk``

RTL freeze
----------

The RTL is frozen at commit 53b565e (``rtl/`` and ``macro/``). It replaces the freeze at feec426 for
two faults that the layouts of runs 14 to 19 carry. A parent's delimiter whose pop ends in the last
valid lane of a beat left the next beat with the prefix state of the beat's start, so a delimiter
that begins on the pop's own CR LF was missed, and a CR LF ``--`` from an earlier beat could join
the next beat's bytes into a false delimiter (design review, row 49). A core reset during a register
read reloaded the held read data while ``reg_clk`` could still sample it (row 8). The freeze at
feec426 had replaced the one at 9a3dbfe, which runs 4 to 7 were built from, for three reasons found
on the routed block of run 6: the egress buffer of 10 entries no longer covered its credit loop (row
19), no register group was clock gated although the plan calls for gates (row 20), and the part
state read from slice B's stack group crossed the block in one cycle, the worst setup path at -115
ps (row 21). The synthesis of this netlist has 93,007 cells (run 20). A later RTL change needs a
reason from a report, a review finding or a failing test, and is recorded in runs/ with it.
