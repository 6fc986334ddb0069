Run 6: first routed block
=========================

Run 6 takes run 5e (commit 9a3dbfe's netlist, the memory branches of ``flow/scripts/cts_finish.tcl``)
through global and detailed routing, fill and GDS, and then through the full
``signoff run signoff/ispica_mbs.toml`` in both modes at SS, TT and FF. Its picture is
runs/layout_routed.png and its routing congestion runs/congestion_routed.png.

Global routing
--------------

Global routing found no overflow on any layer (M2 43%, M3 35%, M4 35%, M5 16%, M6 26%, M7 2% of
capacity), so the placer's 17% overflow estimate over the compare arrays did not hold. The stock
repair after global routing timed ``scan_en`` at the core clock, so that 9,575 SE pins of the scan
flops led its list of setup misses. ``flow/scripts/route_repair.tcl`` now repairs setup with
``scan_en`` at 0 and hold with it free. On global-route parasitics setup went from -294 ps to
-108 ps (16 endpoints), and 942 hold buffers were added.

The misses at global routing were on the slices' carry registers and came from clock skew, not
logic depth::

    clkbuf_4_11_0_clk/Y (BUFx8)       326.5
    wire32509/Y (BUFx24)               417.2   (a buffer that the tree's wire repair added)
    clkbuf_6_47__f_clk/Y (BUFx12f)    550.7
    u_slice_b/bank[518]/CLK            590.2   launch
    u_slice_b/match_carry_event[54]/CLK 358.6  capture (one period earlier)

The tree's level-4 buffer for the east end of the lower leg sits at x = 179 um, and its level-6
buffers at x = 278 to 335 um, so two unbuffered wires of 50 and 100 um sit in that branch. A
second tree with ``CTS_BUF_DISTANCE = 40`` and ``CTS_CLUSTER_DIAMETER = 30`` (run 5f) spread the
registers' arrivals just as widely at global routing (381 to 573 ps).

Detailed routing
----------------

Detailed routing took 68 minutes on 8 threads and ended with no violation after seven iterations
(39,525, 7,503, 5,230, 96, 12, 10, 10, 0), most of the early ones end-of-line keep-outs and shorts
on M2. No antenna violation was found. The routed block has 113,268 standard-cell instances
(8,369 taps, 14,864 repair buffers), 31,255 um2 of cells and macros, 48.9% of the L's 63,860 um2.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func
     - SS -115 ps on 204 endpoints (worst ``u_slice_b/u_stack_4`` read data through a 387 ps
       AO21x2 on a long wire to ``u_tracker/part[31]``), TT -1.4 ps on one, FF +62 ps
   * - hold
     - -6.0 ps at FF in func and shift, 16 endpoints, all inputs of ``u_slice_b/u_stack_4``
   * - shift setup
     - +6.5 ns at SS
   * - port skew (clocks)
     - 489 of 926 clk port registers more than 47 ps from the mean (361 ps at SS); the latest is
       ``u_egress/pair[1][167]`` at 498 ps, below the branch shown above
   * - slew (electrical)
     - 179 pins over the 320 ps limit at SS, the worst 483 ps in slice B
   * - crossings
     - failed on a stale register name in the configuration (``u_core_reset.stage_second``, which
       synthesis names ``reset_out``); passed once corrected
   * - equiv, lvs, structure, placement, grid, macros, parasitics, corners, sdc, constrained,
       exceptions, power, coverage, bench, design, size, lock
     - passed

The setup, hold and slew misses go to the timing ECO of run 7. The port skew needs a different
tree for the lower leg and stays open.
