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
new grandparent into the other slice's staging register. The replayed beat reaches A four cycles
after the pop, when the part state has arrived.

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
     - out: the part state of the entry read in the previous cycle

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
     - stack group (5 x 256x128), bank and staging registers, compare array, prefix detector,
       carry, snapshot and local first match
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
     - 10-entry tagged-data buffer, its input register and a pair of ``m_axis`` output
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
     - the part state read after a pop (A+1), taken from the slice of the new level's parity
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
in I1, C and M), and a partial last beat half a beat on average. In the sustained workload of
doc/interface.rst a message averages about 11.4 KB in 15 packets, with about 17 events, so it
takes about 715 beats, 60 switch slots, 51 event slots and 8 slots of partial beats. That gives an
estimate of 13.7 bytes per cycle against the required 11.8 when the egress credit never binds.
The bench measures 13.8 with 11 or more egress entries and 12.9 with the 10 that are built.

Size and lane count
-------------------

The first synthesis at 16 lanes gave 103,151 cells (runs/run01_trial_placement.rst), against a
planned 50,000 placed instances and the specification's ceiling of 100,000 synthesized cells. The
byte compares alone are 8,960 XOR and XNOR cells per slice, and the design has about 10,500 flops
where the plan counted 5,000: the bank, staging and window registers of each slice (1,722), the
beat queue (1,328) and the egress buffer (184 bits an entry). Trimming the egress buffer from 16 to
10 entries brought synthesis under the ceiling. Down to 11 entries the workload keeps 13.8 bytes
per cycle, and at 10 it gives 12.9, because the credit loop from acceptance to the ``m_axis``
handshake then no longer covers a switch.

``LANES`` stays at 16. Twelve lanes would remove about a quarter of the compare arrays (about
9,000 cells), which still leaves the block near 90,000 cells, far from 50,000, and they need the
per-flow byte aligner that keeps throughput in step, which is not built. The instance target is
therefore not met, and the lane count is open until the aligner exists.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - design
   * - ``clk``
     - one tree from the south pin at the junction of the legs, built for the registers alone;
       each of the 16 SRAM clock pins then gets its own branch of two buffers from the nearest
       tree buffer three levels above the leaves, one beside that buffer driving the wire and one
       beside the macro driving its 25 fF pin, so that neither the tree's leaves nor the pin carry
       the long wire; the SRAMs are clocked near the registers' mean arrival, and their 50 ps
       input hold is met by the flow's hold buffers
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

Because no flop has an asynchronous reset, every flop maps to the kit's scan flop, which has none.
The reset inputs are asynchronous to their clocks and reach only the first stage of their
synchronizer, so their constraint is a bound on delay, not a false path.

Floorplan
---------

The outline is an L: a box of 1.6:1 whose north-east corner, 40% of each side, is the content
decoder's notch. The L's area is 84% of the box, and the core area is set from the first
synthesis as (standard-cell area + 16,894 um2 of macros) / 0.46, computed by the floorplan script
from the synthesized netlist.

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

The RTL is frozen at commit 9a3dbfe (``rtl/`` and ``macro/``), the netlist that runs 4 to 7 were
built from. The routed misses of run 6 come from the clock tree and from wires, not from logic
depth, so they called for no RTL change. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in runs/ with it.
