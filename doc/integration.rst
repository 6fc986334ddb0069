Ispica-MBS integration
======================

Ispica-MBS is delivered as a hardened ASAP7 block with an L-shaped outline, placed once in each
100G slice of the chip. Its ports are on M4 and M5 at three edges, its supplies are straps on M8
and M9, and its signals are routed on M2 to M7. This guide gives what you need to place, connect
and time it: the views and how to build them, the outline, the pins, the supplies, the clocks, the
port budgets, the resets, the scan chains and the two revisions.

Views
-----

The views of a revision are built from its routed database into ``build/views/VARIANT/``. They are
not kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ispica_mbs.gds``
     - the layout, a copy of the flow's ``6_final.gds``
   * - ``ispica_mbs.lef``
     - the abstract: outline box, pins with their layers, obstructions on M1 to M7 over the L,
       ``VDD`` and ``VSS`` on their M8 and M9 straps
   * - ``ispica_mbs_SS.lib``, ``ispica_mbs_TT.lib``, ``ispica_mbs_FF.lib``
     - timing models of the functional mode, one for each corner
   * - ``ispica_mbs.v``, ``ispica_mbs_pg.v``
     - the final netlist without and with supply pins, without fill, tap and decap cells
   * - ``ispica_mbs_SS.spef``, ``ispica_mbs_TT.spef``, ``ispica_mbs_FF.spef``
     - parasitics of the routed block
   * - ``ispica_mbs_func.sdc``, ``ispica_mbs_shift.sdc``
     - the sign-off constraints of each mode as read on the routed block

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty of the kit
     - supply, temperature
   * - SS
     - slow (``*_SS_nldm``), LVT and RVT
     - 0.63 V, 100 C
   * - TT
     - typical (``*_TT_nldm``)
     - 0.70 V, 25 C
   * - FF
     - fast (``*_FF_nldm``)
     - 0.77 V, 0 C

You build and check the views with make from the repository's root:

.. code-block:: shell

   make views VARIANT=base
   make check-views VARIANT=base
   make check-views-negative VARIANT=base

``VIEWS_STAGE`` names the database that the views come from (default ``6_final``). Any other stage
gives every view except the GDS, which is useful to try the views on a placed or clock-tree database
before routing. The SPEF files are copied from the last sign-off run when that run was made on the
same database (``build/signoff/ispica_mbs/parasitics``), and are otherwise extracted with the
platform's rules. The kit has one set of extraction rules, so the three SPEF files are equal.

Each timing model is written in a session with only its own corner loaded, because with several
corners loaded every model takes the slow corner's clock-to-output. The models are written from the
functional constraints without their ``set_driving_cell``, because ``write_timing_model`` would
otherwise count the driving cell into every arc. Your own driver at each input is timed by your
netlist. For the same reason the pin capacitances are the block's own, without the SDC's 4 fF, and the
models carry no derate, so your own derates apply to them as to your cells. The
SDC files keep the driving cell and the 4 fF loads, as sign-off read them, in ps and fF.

``make check-views`` reads every view back and ends with ``VIEWS PASS`` or ``VIEWS FAIL``. It checks
the LEF's size, each pin's edge and shapes against the database and the pin plan, the notch free of
pins and obstructions, the obstructions over the L on M1 to M7 and the supply straps. It reads each
Liberty file in OpenSTA and requires the netlist's ports, an arc at every signal port, the same
arcs at every corner, and longer insertion and clock-to-output delays at SS than at TT and at TT
than at FF. It compares the netlists' ports with the LEF's pins, requires every SPEF file
to name the top and all its ports, and reads both SDC files on the netlist without a warning.
``make check-views-negative`` damages copies of the views (a pin removed, an obstruction and a pin
put into the notch, an arc dropped) and requires the check to fail on each.

Outline
-------

The macro's ``SIZE`` is the box of the L. The notch at the north-east corner belongs to the content
decoder: the block has no pin, cell, wire or obstruction in it, so you can place and route there on
every layer.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - box
     - 0 to 351.972
     - 0 to 219.780
   * - notch
     - 211.194 to 351.972
     - 131.760 to 219.780
   * - lower leg (obstructed on M1 to M7)
     - 0 to 351.972
     - 0 to 131.760
   * - west leg (obstructed on M1 to M7)
     - 0 to 211.194
     - 131.760 to 219.780

The L covers 64,965 um2 of the 77,356 um2 box. The notch starts at 60% of the width and height,
rounded to the 0.054 um site and the 0.27 um row. Over the L, M8 and M9 carry only the supply straps,
so your own signals may cross the block on M8 and M9 between them.

Pins
----

Pins are 0.024 um wide and 0.084 um deep, on the die edge. The spans below are those of the views
written from the base placement. The flow's pin plan fixes the edges and regions, and the exact
positions come with each revision's views, so take them from its LEF.

.. list-table::
   :header-rows: 1

   * - port group
     - ports
     - edge
     - layer
     - span (um)
   * - stream input ``s_axis_*``
     - 156 (155 in, ``s_axis_tready`` out)
     - west
     - M4
     - y 43.3 to 81.7, below the context memories
   * - tagged data ``m_axis_*``
     - 186 (185 out, ``m_axis_tready`` in)
     - east, lower leg
     - M4
     - y 6.7 to 46.5
   * - descriptors ``m_desc_*``
     - 130 (129 out, ``m_desc_tready`` in)
     - east, lower leg
     - M4
     - y 6.8 to 65.6
   * - register port ``reg_*``
     - 77 (44 in, 33 out), ``reg_clk`` and ``reg_rst_n`` included
     - south
     - M5
     - x 18.0 to 37.8
   * - scan ``scan_en``, ``scan_in``, ``scan_out``
     - 33 (17 in, 16 out)
     - south
     - M5
     - x 1.8 to 280.3
   * - core reset ``rst_n``
     - 1
     - south
     - M5
     - x 9.4
   * - core clock ``clk``
     - 1
     - south, at the junction of the legs
     - M5
     - x 207.3, within 4 um of the notch's west edge

Supplies
--------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the straps of the block's grid:
1.6 um wide on a 21.6 um pitch, horizontal on M8 and vertical on M9, across the whole L and
stopping short of the notch. You join them from your grid on M8 and M9 where your straps meet them. The block draws its cells' current through these pins alone.

Static IR drop inside the block is held to 3% of the supply on each rail, fed at its M9 pins (21 mV
at TT's 0.70 V). That is the block's share of the chip's budget, and the drop of your grid down to
the block's pins comes on top of it. The figure assumes 3 mW for each of the ten 256x128 memories
and 1.5 mW for each of the six other memories.

.. list-table::
   :header-rows: 1

   * - rail
     - drop inside the block (limit 3%)
     - run
   * - worse of ``VDD`` and ``VSS``
     - 2.43% (``VSS``; ``VDD`` 2.14%), 17 mV at a context memory, in each revision
     - runs 20 (base) and 21 (eco), sign-off ``ir``

Clocks
------

Every port is synchronous to ``clk``, except ``reg_*`` and ``scan_in[15]`` and ``scan_out[15]``,
which are synchronous to ``reg_clk``. The two clocks are asynchronous to each other and meet inside
the block only through two-flop synchronizers and held data.

The Liberty models give the insertion delay of each clock as its ``min_clock_tree_path`` and
``max_clock_tree_path``. You balance your tree to the mean arrival at the block's port registers,
because the port budgets below count from it. The table gives the mean and the latest arrival at
the port registers, from the clock pin through the block's own tree, at each corner.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - port registers, mean arrival SS / TT / FF (ps)
     - latest SS / TT / FF (ps)
     - run
   * - ``clk``
     - 943 ps (1.06 GHz), 10 ns in shift
     - 376.2 / 282.7 / 230.7
     - 409.1 / 305.3 / 247.5 (``u_ingress/g_entry[4].data[115]``); every port register within
       32.9 ps of the mean at SS, 22.5 at TT and 16.8 at FF
     - run 20 (sign-off ``clocks``), base revision, signed off
   * - ``clk``
     - 943 ps
     - 376.5 / 282.9 / 230.8
     - 409.8 / 305.8 / 248.0 (the same register); within 33.3, 22.8 and 17.1 ps of the mean
     - run 21 (sign-off ``clocks``), eco revision, signed off
   * - ``reg_clk``
     - 4.0 ns, 10 ns in shift
     - 75.1 / 53.6 / 42.3
     - every port register within 1.4 ps of the mean
     - run 20 (sign-off ``clocks``), base revision

Every ``clk`` port register lies within 47.15 ps of the mean at each corner, which the port budgets
below allow for, and these are the figures to balance to. The eco revision's clock tree is the
base's (sign-off's ``frozen`` check), and its arrivals differ from the base's by less than 1 ps.
``make check-targets TARGETS_DB=...`` on the routed database measures insertion and spread at the
port registers for each group.

Port budgets
------------

The budgets below are the functional mode's, from the sign-off constraints. Each delay is the time
outside the block, counted from the clock edge at the mean arrival at the block's port registers
(the SDC names one register near that mean as ``-reference_pin``). The minimum delay is 0 on every
port. The constraints add a setup uncertainty of 28 ps, a hold uncertainty of 8 ps, derates of 5% on
cells and wires, and 10% on the memories.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_*`` inputs, ``s_axis_tready``
     - ``clk``
     - 380 ps (40% of the period)
     - 380 ps (40%)
   * - ``m_axis_*``, ``m_desc_*`` outputs, ``m_axis_tready``, ``m_desc_tready``
     - ``clk``
     - 470 ps (50%)
     - 470 ps (50%)
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 2.0 ns (50%)
     - 2.0 ns (50%)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``rst_n``
     - ``clk``
     - 283 ps (30%)
     - 283 ps (30%)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 1.2 ns (30%)
     - 1.2 ns (30%)

So a stream input must arrive at the block's pin within 380 ps of the clock edge, and a tagged
data or descriptor output is valid at the pin by 473 ps after the edge, less the uncertainty. Each input port is driven in the SDC by a
``BUFx4_ASAP7_75t_R`` and every port carries a 4 fF load. In the shift mode both clocks run at
10 ns and every port has 30% of it (3.0 ns) each way, with ``scan_en`` held at 1. The functional
mode holds ``scan_en`` at 0, so the Liberty models have no arc at ``scan_en``.

Resets
------

Both resets are active low and asynchronous to their clocks. Each enters only the first stage of
its own two-flop synchronizer, so the constraints bound its delay to one period of its clock and
check no hold. You must hold each reset for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - what it clears
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - every flow, the buffers, the limits and the counters
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles
     - the register port

While the ``clk`` domain is in reset, ``s_axis_tready``, ``m_axis_tvalid`` and ``m_desc_tvalid``
are 0, and ``reg_ack`` stays 0 until that reset has ended. doc/interface.rst (Resets) gives the rest.

Scan chains
-----------

The block has 16 chains, stitched by location after placement and again by clock leaf after the
tree. Chains 0 to 14 are on ``clk`` and hold 761 or 762 flops each, and chain 15 is on ``reg_clk``
with 82 flops (base revision, run 20). In the eco revision chains 0 to 7 hold 763 flops and chains
8 to 14 hold 762, since the late change balances the chains again after its new flops (run 21,
``make check-targets``). They shift at 100 MHz with ``scan_en`` at
1. Every scan flop has only an inverting output, so each bit arrives at ``scan_out`` inverted once
for every stage it passed. The flow writes each chain's order to ``scan_chains.txt`` in the
revision's reports.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 14
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - 761 or 762 (eco: 763 in chains 0 to 7, 762 in 8 to 14)
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - ``reg_clk``
     - 82

The two reset synchronizers are not on any chain.

Revisions
---------

Two revisions are delivered, and you choose one when you build its views, by the variant that make
builds and reads:

.. list-table::
   :header-rows: 1

   * - revision
     - build
     - a part that opens a fifth nesting level
   * - base
     - ``make views VARIANT=base``
     - the flow is dropped with a DROP descriptor (doc/interface.rst, Dropped and idle flows)
   * - eco
     - ``make views VARIANT=eco``, on the database of the late-change ECO
     - the flow is kept: the push is suppressed, both banks stay on the enclosing boundaries, and
       the part's descriptor has the opaque bit (bit 16) set

The eco revision adds or moves at most 500 cells of the base layout. Its macros, pins, supply grid
and clock tree are those of base, so its LEF matches base's. Its netlist, Liberty, SPEF and GDS are
its own, so take every view from one revision's folder.

Both revisions of the RTL frozen at 53b565e are signed off: base on run 20 and eco on run 21
(``signoff run --record``: SIGNOFF PASS, 28 and 29 checks, the eco's ``frozen`` check among them),
and the views of each pass ``make check-views``. The eco revision's 17 new flops join the chains of
nearby flops, and the chains are then balanced again, so its ``clk`` chains hold 762 to 763 flops
where base's hold 761 to 762; take the chain lengths from the revision's own chain report.
