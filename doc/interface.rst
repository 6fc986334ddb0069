Ispica-MBS interface
====================

Ispica-MBS takes reassembled payload of up to 128 flows on a 128-bit AXI4-Stream, finds the
delimiters of multipart MIME bodies nested up to four levels deep, and passes the payload on with
tags. For every part that ends it writes one 128-bit descriptor. A four-phase register port on its
own clock sets two limits and reads counters. This document says what you see at the ports and
registers, fully enough to verify the block from it.

Ports
-----

All ports except ``reg_*`` are synchronous to ``clk``. The ``reg_*`` ports are synchronous to
``reg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock, 0.943 ns
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``reg_clk``
     - 1
     - in
     - register-port clock, 4.0 ns
   * - ``reg_rst_n``
     - 1
     - in
     - register-port reset, active low, asynchronous to ``reg_clk``
   * - ``s_axis_tdata``
     - 128
     - in
     - payload, byte *i* in bits ``8i+7:8i`` (lane *i*), lane 0 first in the stream
   * - ``s_axis_tkeep``
     - 16
     - in
     - valid lanes, contiguous from lane 0, at least one
   * - ``s_axis_tlast``
     - 1
     - in
     - last beat of a packet
   * - ``s_axis_tid``
     - 7
     - in
     - flow
   * - ``s_axis_tuser``
     - 2
     - in
     - bit 0: a message starts at lane 0 of this beat; bit 1: the message is aborted after this beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1, 1
     - in, out
     - handshake
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tid``
     - 128, 16, 1, 7
     - out
     - the accepted beat, unchanged
   * - ``m_axis_tuser``
     - 32
     - out
     - tags of the beat (below)
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 1, 1
     - out, in
     - handshake
   * - ``m_desc_tdata``
     - 128
     - out
     - descriptor (below)
   * - ``m_desc_tvalid``, ``m_desc_tready``
     - 1, 1
     - out, in
     - handshake
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 8, 32
     - in
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - register acknowledge and read data
   * - ``scan_en``, ``scan_in``
     - 1, 16
     - in
     - scan shift enable and chain inputs, held at 0 in functional use
   * - ``scan_out``
     - 16
     - out
     - chain outputs

Each AXI4-Stream port follows the usual rules: a beat moves in a cycle in which ``tvalid`` and
``tready`` are both 1, and a source that raises ``tvalid`` holds the beat until it moves. Beats of
one packet carry one ``tid`` and follow each other without beats of another flow between them.
Packets of different flows may follow each other in any order. Either output can be stalled for
any time. While the descriptor buffer is full, a pass with an event waits, and the beats behind it
wait with it, so ``m_axis`` can stop while ``m_desc`` is stalled.

Delimiters
----------

A flow carries a sequence of messages. A message starts at lane 0 of a beat with
``s_axis_tuser[0]`` set, and its first byte has offset 0. The message is its own level-0 entity with
a header section and a body. A multipart body at level *k* (1 to 4) has a boundary *B* of 1 to 70
bytes, and its parts are separated by delimiter lines:

- open delimiter: CR LF ``--`` *B* CR LF
- close delimiter: CR LF ``--`` *B* ``--``

The delimiter is recognized at its last byte (the second LF or the second ``-`` of the tail). Its
end offset is the offset of its first CR. Transport padding (white space between *B* and the tail)
is not recognized, so a line such as ``--b`` SP CR LF is content. The CR LF in front of ``--`` may
be the CR LF that ends a header section, so a body with no preamble starts with its first delimiter.
A delimiter may also begin with the CR LF that ends the delimiter before it. The empty part between
them has its end and body offsets two bytes before its start offset. The tail is what separates
``--part1`` CR LF from ``--part10`` CR LF.

At depth *d* (the number of open multipart bodies) two boundaries are searched: the current one
(*B*\ :sub:`d`) and its parent's (*B*\ :sub:`d-1`, when *d* is 2 or more). Delimiters of any deeper
ancestor are not recognized until the levels between have closed. Each byte is searched at most
once for an event, and where two events end on the same byte, the current boundary wins over the
parent's. A boundary that has just become current or parent by a push or pop is searched only
for delimiters whose boundary bytes all follow the byte of that push or pop.

Header sections
---------------

A header section starts at the first byte of a message and after the last byte of each open
delimiter. It ends at the LF of the first empty line (CR LF at the start of a line). A line starts
after LF unless the next byte is SP or HTAB (a folded line, which continues the field). Header
names are matched without regard to case, at the start of a line, with no space before the colon.

.. list-table::
   :header-rows: 1

   * - field
     - what is taken from its value
   * - ``Content-Type:``
     - ``multipart/`` anywhere in the value (any case) marks the part multipart. The first
       ``boundary=`` (any case) that follows ``;``, SP or HTAB gives the boundary: either the bytes
       between two double quotes, or a token that ends before ``;``, SP, HTAB, CR or LF.
   * - ``Content-Transfer-Encoding:``
     - the first ``base64`` (encoding 1) or ``quoted-printable`` (encoding 2) in any
       ``Content-Transfer-Encoding`` field of the section, in any case; otherwise encoding 0

Only the first ``boundary=`` in a ``Content-Type`` field of a header section counts. The encoding
and the multipart mark of a part are taken when its header section ends; a part whose header section
never ends reports 0 for both, in its descriptor and in the tags. A boundary is invalid when it is
empty, longer than ``MAX_BOUNDARY``, or quoted without a closing quote before the end of its line. A
CR or LF before the closing quote leaves the quote unclosed. ``OVERSIZE`` counts one at the end of
the header section of a multipart part below depth 4 whose boundary is empty or too long. A quote
left open is not counted in ``OVERSIZE``, whatever its length. A multipart part with no
``boundary=`` has a plain body and is not counted in ``OVERSIZE``. A header line that is not ended
before the header section ends is still read up to the end of the section.

At the end of a header section at depth *d* (the message itself at depth 0, a part at level *d*):

- a multipart part with a valid boundary, at a depth below 4 and below ``MAX_DEPTH``, pushes its
  boundary: the depth becomes *d*\ +1, and the body that follows is the new multipart's preamble;
- a multipart part at depth 4, or at or beyond ``MAX_DEPTH``, opens a fifth level whether its
  boundary is valid or not, and the flow is dropped (below); at depth 4 no boundary is read at all;
- any other part, a multipart part below both limits with an invalid boundary included, has a
  plain body.

Parts and descriptors
---------------------

Inside the multipart body at level *d*, the bytes before the first delimiter are the preamble and
the bytes after the close delimiter are the epilogue, which belongs to the enclosing part. Each
open delimiter starts a part at level *d*, numbered from 0 within its multipart. Events change the
state of the flow as the table shows. Every descriptor comes from exactly one row.

.. list-table::
   :header-rows: 1

   * - event at depth *d*
     - descriptors
     - then
   * - open delimiter of *B*\ :sub:`d`
     - DELIM for the part at level *d*, if one is open
     - a new part at level *d* starts with its header section
   * - close delimiter of *B*\ :sub:`d`
     - CLOSE for the part at level *d*, if one is open
     - pop: depth *d*\ -1, the enclosing part continues (epilogue)
   * - delimiter of *B*\ :sub:`d-1`
     - PARENT for the part at level *d*, if one is open
     - pop, then the same delimiter acts on level *d*\ -1 as in the two rows above
   * - end of a header section
     - DROP for this part, if it opens a fifth level
     - push, plain body, or drop, as in the previous section
   * - ``s_axis_tuser[1]`` on a beat
     - after all events of the beat: ABORT for each open part, innermost first
     - the flow is idle until the next message start
   * - ``s_axis_tuser[0]`` on a beat
     - none (parts still open are abandoned without descriptors)
     - the flow is reset to depth 0, in the message's header section

The descriptors of one flow leave in the order of their events. Descriptors of different flows
leave in the order in which the block accepted their events' beats. The order of descriptors
against the tagged data is free: a descriptor can leave before or after the beats it covers.

.. list-table:: Descriptor (``m_desc_tdata``)
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - flow
   * - 9:7
     - level of the part (1 to 4)
   * - 12:10
     - kind: 0 DELIM, 1 CLOSE, 2 PARENT, 3 ABORT, 4 DROP
   * - 14:13
     - transfer encoding of the part (0 none, 1 base64, 2 quoted-printable)
   * - 15
     - the part is a multipart that was pushed (1 for DROP)
   * - 16
     - opaque (0 in this revision)
   * - 17
     - the part's header section ended
   * - 31:18
     - part index within its multipart, modulo 2\ :sup:`14`
   * - 55:32
     - start offset: the byte after the delimiter that opened the part
   * - 79:56
     - body offset: the byte after the end of the header section, or the end offset if it never
       ended
   * - 103:80
     - end offset: the first CR of the ending delimiter (DELIM, CLOSE, PARENT); the byte after the
       aborted beat (ABORT); the body offset (DROP)
   * - 119:104
     - message sequence of the flow, 0 for the first message after reset
   * - 127:120
     - 0

Offsets count bytes of the message from its first byte, modulo 2\ :sup:`24`. The message sequence
counts message starts of the flow modulo 2\ :sup:`16`.

Dropped and idle flows
----------------------

A dropped flow passes the rest of its current packet, up to and including the beat with
``s_axis_tlast``, with the dropped tag set, and then discards every beat it receives until a beat
with ``s_axis_tuser[0]``. An abort (``s_axis_tuser[1]``) does not end a drop, and the flow stays
dropped until a message start. The tags of its passed beats show the depth at the drop, with header
and encoding 0. Its open parts get no descriptors; the DROP descriptor is the last one of
the message. ``DROPS`` counts each drop.

A flow is idle after reset and after an abort. An idle flow passes its beats with the idle tag and
searches nothing. A message start ends both states.

Tags
----

``m_axis_tuser`` gives the state of the flow at the first byte of the beat. Tags are therefore
provisional within a beat: the bytes of a delimiter are content in the tags of the beats in which
it starts, and a decoder that needs exact extents takes them from the descriptors, whose end offset
is authoritative, and trims by the offset tag.

.. list-table::
   :header-rows: 1

   * - bits
     - tag
   * - 23:0
     - offset of the beat's first byte in its message (0 when idle)
   * - 26:24
     - depth (0 to 4)
   * - 27
     - in a header section
   * - 29:28
     - transfer encoding of the current part at level *d* (0 in a preamble, epilogue or the
       message's own body)
   * - 30
     - dropped
   * - 31
     - idle (all other bits 0)

Every accepted beat leaves on ``m_axis`` exactly once, unchanged in ``tdata``, ``tkeep``,
``tlast`` and ``tid``, in the order of acceptance, except the beats that a dropped flow discards.

Registers
---------

Addresses are byte addresses of 32-bit registers. A read of an address that is not listed returns
0, and a write to it is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - read
     - 0x4D42_5301
     - block identity and revision
   * - 0x04
     - ``MAX_DEPTH``
     - read, write
     - 4
     - bits 2:0, deepest push allowed (1 to 4); a write whose 32-bit data is not 1 to 4 is ignored
   * - 0x08
     - ``MAX_BOUNDARY``
     - read, write
     - 70
     - bits 6:0, longest boundary accepted (1 to 70); a write whose 32-bit data is not 1 to 70 is
       ignored
   * - 0x0C
     - ``DESC_LEVEL``
     - read
     - 0
     - bits 8:0, descriptors waiting in the descriptor buffer, output registers included. The
       buffer holds 256 descriptors in its memory and up to three more in its output registers.
   * - 0x10
     - ``BEATS``
     - read, write clears
     - 0
     - beats accepted on ``s_axis``
   * - 0x14
     - ``MESSAGES``
     - read, write clears
     - 0
     - beats accepted with ``s_axis_tuser[0]``
   * - 0x18
     - ``DESCRIPTORS``
     - read, write clears
     - 0
     - descriptors that left on ``m_desc``
   * - 0x1C
     - ``DROPS``
     - read, write clears
     - 0
     - flows dropped at a fifth level
   * - 0x20
     - ``OVERSIZE``
     - read, write clears
     - 0
     - boundaries rejected as empty or longer than ``MAX_BOUNDARY``
   * - 0x24
     - ``REPLAYS``
     - read, write clears
     - 0
     - beats passed through the match stage again (performance only)

A write to ``ID`` or ``DESC_LEVEL`` is ignored. Counters are 32 bits wide and wrap. A write to a
counter clears it whatever the data. When a clear and an increment meet in one cycle, the counter
takes the increment alone, so no event is lost. A header end in a beat accepted after the write's
``reg_ack`` rises sees the new limit, while one in a beat accepted before may see either.

Register transfers use four phases on ``reg_clk``. You raise ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and hold them until ``reg_ack`` is 1. ``reg_rdata`` is valid
while ``reg_ack`` is 1 (for a write it is 0). You then lower ``reg_req``, and the block lowers
``reg_ack``. Raise the next request only after ``reg_ack`` is 0. The request and the acknowledge
each cross to the other clock through a two-stage synchronizer, and the registers live in the
``clk`` domain. At the rated clocks ``reg_ack`` rises on the fifth ``reg_clk`` edge after
``reg_req`` rises, and falls on the fifth edge after it falls. A synchronizer whose first stage
misses a change adds one cycle of its own clock. ``reg_ack`` is a register
output and never rises without a pending request.

Resets
------

Each reset is synchronized to its own clock on assertion and on release, so the logic behind it
enters and leaves reset on clock edges. The ports are gated by the same synchronized reset, so no
port accepts or presents a transfer while the logic behind it is in reset: ``s_axis_tready``,
``m_axis_tvalid`` and ``m_desc_tvalid`` are 0 while the ``clk`` domain is in reset, and ``reg_ack``
is 0 while the ``reg_clk`` domain is in reset and from at most two ``reg_clk`` cycles after the
``clk`` domain enters reset (its state crosses through a two-stage synchronizer) until that reset
has ended.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every flow (all idle), the queued, egress and descriptor buffers, the limits (to their
       reset values) and counters
     - the register port's own state
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register port; a transfer in progress is abandoned, and a write in it may or may not
       take effect
     - all traffic, limits and counters

The synchronized reset rises on the second ``clk`` edge after ``rst_n`` falls and falls on the
second edge after it rises. Registers are cleared from the third edge after the fall and run from
the third edge after the rise, so ``s_axis_tready`` is 0 in at least the first two cycles after
release. With both outputs ready it rises on the third edge after release, or on the fourth when the
synchronizer's first stage misses the release, so a waiting beat is taken on the fourth or fifth
edge. Beats
and descriptors inside the block when ``rst_n`` is applied are lost, and outputs that were stalled
drop ``tvalid``, which the downstream blocks must tolerate in reset. The 16 cycles cover the
two-stage synchronizer, one cycle of reset for every register, and three ``reg_clk`` cycles (12 ns),
so the register port is sure to see the core reset.

While the ``clk`` domain is in reset, a register request stays pending with ``reg_ack`` at 0, and
it is served with the reset values once the reset ends. If ``rst_n`` falls during a transfer
whose access has already been made, the access may be made a second time after the reset: a write
lands twice, and a counter write clears the counter once more.

Throughput and the sustained workload
-------------------------------------

The block takes one beat per cycle within a flow. A flow switch, push or pop reaches its first
compare within five cycles of the beat's entry, where the beat enters when it is first in the
queue with every beat of the previous flow issued, and each event causes the beats behind it to be
searched again. ``s_axis_tready`` falls when the queue or the egress buffer could otherwise
overflow, and with both outputs ready it stays high except for these short waits.

With both outputs ready and nothing queued ahead, a beat leaves ``m_axis`` 8 cycles after its
``s_axis`` handshake. A flow switch adds up to three cycles. Each event in the beat (a delimiter or
the end of a header section) that has valid lanes after it adds three, and a parent's delimiter
six. An event in the beat's last valid lane adds nothing to its own beat. A beat that switches the
flow and holds two events with lanes after them therefore leaves within 17 cycles.

The sustained workload, which the throughput limit is measured on, is:

- 32 flows (``tid`` 0, 4, 8 ... 124), each carrying messages back to back;
- each message has a header section with ``Content-Type: multipart/mixed`` and a boundary of 1 to
  70 bytes, uniform in length, drawn from letters, digits and ``'()+_,./:=?``;
- nesting two to four levels deep, uniform per message: each multipart has two or three parts, of
  which one (at the levels above the deepest) is itself multipart, and the others are leaf parts
  with a ``Content-Transfer-Encoding`` of none, ``base64`` or ``quoted-printable``;
- leaf bodies of 64 to 4,096 bytes, uniform, of printable text in lines of 76 bytes;
- each message cut into packets of 64 to 1,460 bytes, uniform, with the last packet shorter;
- packets of the 32 flows interleaved at random, each sent back to back in beats of 16 bytes,
  the last beat partial;
- ``s_axis_tvalid`` high whenever a beat is waiting, and both outputs always ready.

The figure is the payload bytes accepted on ``s_axis`` over the cycles from the first to the last
accepted beat. The specification requires at least 11.8 bytes per cycle, which is 100 Gb/s at
1.06 GHz.

Second revision: opaque parts
-----------------------------

The second revision keeps a flow whose part would open a fifth nesting level, where the first
revision drops it. Everything above holds for the second revision except what this section
states. ``ID`` reads 0x4D42_5302 in the second revision, so software tells the two apart by bits
7:0 of ``ID``.

At the end of a header section at depth *d*, a multipart part at depth 4, or at or beyond
``MAX_DEPTH``, is made opaque instead of being dropped. Its boundary is not pushed, the depth stays
*d*, and the current and parent boundaries (*B*\ :sub:`d` and *B*\ :sub:`d-1`) stay the ones that
are searched. The part has a plain body, searched for those two boundaries as any plain body is.
Nothing in it is read as a header section or as a delimiter of its own boundary, so a multipart
nested inside an opaque part, a sixth level included, is content. The end of the header section
gives no descriptor. A boundary that is empty or too long still counts in ``OVERSIZE`` below depth
4, as in the first revision, and at depth 4 no boundary is read.

The second revision never drops a flow. The DROP kind (4) never appears in a descriptor, tag bit
30 is always 0, and every accepted beat leaves on ``m_axis``. While a part is opaque the tags show
depth *d* and the part's transfer encoding, as for any plain part.

Each flow has an opaque flag in its flow context, which is set at the end of the header section
that makes its current part opaque. Only the part at the current level can be opaque, because an
opaque body holds no header section and so no push. The flag is saved and restored with the rest
of the flow context at a flow switch. It is cleared by the event that ends the part, as the table
shows.

.. list-table:: Events while the part at level *d* is opaque
   :header-rows: 1

   * - event
     - descriptors
     - then
   * - open delimiter of *B*\ :sub:`d`
     - DELIM for the opaque part, opaque bit 1
     - the flag is cleared; the new part at level *d* becomes opaque only if its own header
       section opens a fifth level
   * - close delimiter of *B*\ :sub:`d`
     - CLOSE for the opaque part, opaque bit 1
     - the flag is cleared; pop to depth *d*\ -1 as in the first revision
   * - delimiter of *B*\ :sub:`d-1`
     - PARENT for the opaque part, opaque bit 1
     - the flag is cleared; pop, then the delimiter acts on level *d*\ -1 (its descriptor has
       opaque bit 0)
   * - ``s_axis_tuser[1]`` on a beat
     - ABORT for the opaque part with opaque bit 1, then ABORT for each enclosing open part with
       opaque bit 0
     - the flag is cleared; the flow is idle
   * - ``s_axis_tuser[0]`` on a beat
     - none
     - the flow is reset to depth 0; every part of the new message starts at an open delimiter,
       so it starts with the flag cleared
   * - push
     - cannot occur
     - a push needs the end of a header section, and the next one starts only after an open
       delimiter, which has already ended the opaque part

The descriptor that ends an opaque part has bit 16 set. Its other fields follow the first
revision's rules for a plain part, so bit 15 (pushed) is 0, bit 17 (header ended) is 1, bits 14:13
give the part's transfer encoding and the body offset is the byte after its header section. Bit 16
is 0 in every other descriptor.

.. list-table:: Descriptor bit that the second revision uses
   :header-rows: 1

   * - bits
     - field
   * - 16
     - opaque: the part would have opened a fifth level, and its body was not searched for its
       own boundary

The register port cannot reach the flow contexts, so software sees the flags through the
descriptors and through two registers. ``DROPS`` keeps its address and its event: it counts
every end of a header section that would open a fifth level, which in the second revision is
every part made opaque. ``OPAQUE_FLOW`` captures the first flow whose part is made opaque.

.. list-table:: Registers of the second revision
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - read
     - 0x4D42_5302
     - block identity and revision
   * - 0x1C
     - ``DROPS``
     - read, write clears
     - 0
     - parts made opaque at a fifth level
   * - 0x34
     - ``OPAQUE_FLOW``
     - read, write clears
     - 0
     - bit 31: a part has been made opaque since the reset or the last write; bits 6:0: the flow
       of the first such part; other bits 0

To read the flags, you read ``OPAQUE_FLOW``, and a write to it, whatever the data, clears it and
arms it for the next part made opaque. The write clears neither ``DROPS`` nor any flow's own flag,
which only the end of its part clears. When a clear and a part made opaque meet in one cycle,
``OPAQUE_FLOW`` takes that part's flow with bit 31 set, so no event is lost. Both registers follow
a header end within a few cycles, like the other counters. Addresses 0x28 to 0x30 stay unlisted
and read 0, so that further counters can follow ``REPLAYS``.

The throughput of the second revision is that of the first. The end of a header section that makes
a part opaque costs one event, as a push or a drop does.
