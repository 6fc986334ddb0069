Run 10: chains stitched again by clock leaf, routed alone
=========================================================

Run 10 takes run 9's placement (RTL of feec426, unchanged) through the clock tree again with
``make cts grt route eco final VARIANT=base`` at 8 threads, with nothing else on the machine
during detailed routing. It differs from run 9 in two scripts only:

- ``flow/scripts/cts_finish.tcl`` stitches the scan chains again by clock leaf once the tree
  is built (``scan_stitch.tcl`` with the order ``leaf``), before the timing repair.
- ``flow/scripts/net_names.tcl`` gives the 172 trunk, tap and pad nets that share a name with
  their buffer the suffix ``_net`` before detailed routing. Icarus stopped on the tree's netlist
  with "'clock_trunk_west_3' has already been declared in this scope", since a Verilog module has
  one name space for nets and instances.

Diagnosis
---------

Run 9 stitched the chains by location after the first global placement, before any clock
existed. Neighbours in a chain then often hung on different leaves, gates or taps, and in the
shift mode at FF their skew was larger than a scan flop's clock-to-output, so the hold repair
after the tree found 6,005 endpoints and inserted 8,768 buffers, mostly on ``SI`` pins in the
egress and ingress arrays (runs/run09_closure.rst).

Fix
---

After the tree, each flop's leaf is the net on its clock pin. The stitcher groups the flops by
leaf, cuts the leaves into 15 strips of equal flop counts by their centres, runs each strip up
its west half and down its east half, orders each leaf's flops by nearest neighbour from where
the last leaf ended, and cuts the whole order into 15 chains of 762 flops (82 on ``reg_clk``).
Chain neighbours then share a leaf, except at one link per leaf. It keeps the ports' buffers,
removes 37 buffers of the first stitch that no longer drive anything, and rewrites
``scan_chains.txt``; the placed database keeps ``scan_chains_place.txt``.

Tree
----

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - hold endpoints found after the tree
     - 6,005
     - 1,595
   * - hold buffers inserted after the tree
     - 8,768
     - 3,027
   * - setup after the tree's repair (ps)
     - +0.2
     - +0.03
   * - cells after the tree
     - 113,711
     - 107,930

The trunk, taps, pads and gates are as in run 9 (tap means 426.2 to 449.3 ps, 102 gated groups
within -1.2 to +7.9 ps of the free taps). ``make check`` on the tree database passed 21 of 21
(chains 16, balance 0 flops, structure 0 problems), and ``make scan-shift`` on it, with the nets
renamed, shifted every one of the 16 chains.

Global routing
--------------

No overflow after the router's extra iterations (27.7% of the derated resources used). The repair
added 311 buffers for slew and capacitance, 55 for setup and 347 for hold (run 9: 276, 72 and
1,634), and ended at -8.8 ps setup (TNS -0.022 ns) and +9.4 ps hold on estimated wires (run 9:
-39.1 ps and +8.2 ps).

Detailed routing
----------------

Detailed routing ran alone on the machine at 8 threads and ended with no violation after eight
iterations, in 2 h 27 min, at a peak of 43.4 GB (43,350,868 KB by ``time``)::

    iteration    0       1      2      3    4    5    6    7
    violations   42,810  7,456  5,398  150  17   11   11   0
    minutes      33      47     35     20   5.5  2.3  0.9  3.2

Iterations 0 to 2 took 33, 47 and 35 minutes, as in run 9, so run 9's 10,402 hold buffers were
not the cause of its slow iterations: with 3,374 here the router spent as long and needed as
much memory. Most of the first iteration's violations are end-of-line keep-outs and shorts on M2
(13,353 and 4,687), as in runs 6 and 9. The cause of the router's memory (about 37 GB from the
first tenth of iteration 0 on) has not been found; it leaves no room for any other job on this
machine during detailed routing.

Flow timing on the routed layout
--------------------------------

The timing ECO's first step extracts the routed layout (``extract_parasitics`` with the platform's
rules) and times it twice: once before the SPEF is read back into the timer, and once after it is
written and read for each corner (``flow/scripts/eco_timing.tcl``)::

    ECO extraction not read: setup WNS 108.4 ps, TNS 0.0 ps, hold WNS -42.4 ps, 0 slew misses
    ECO round 0: setup WNS -50.5 ps, TNS -2085.7 ps, hold WNS -5.4 ps, 149 slew misses

The first line is the timer without the extracted wires: extraction alone does not annotate the
timer, so setup reads 159 ps better and hold worse, as with no wire delay at all. This is the
cause put forward for run 7's gap of about 100 ps between the flow (-18.7 ps) and sign-off
(-115 ps). With the SPEF read back, the flow reads -50.5 ps; the comparison with sign-off's own
parasitics on this layout is in the sign-off section below.

The 149 slew misses are inputs of slice B cells on a few long nets (the worst 571 ps against 320),
and the worst setup endpoints are slice B's staging and carry registers.

Timing ECO
----------

Two attempts at a routed timing ECO failed on the detailed router, and neither changed the routed
database that the final stage used:

1. In one run, as written for run 9 (repair, then ``detailed_route`` in the same session): the
   repair resized 220 cells and added 121 hold buffers, and the router then took the process past
   the machine's 47 GB, 3.5 minutes into its first iteration (kernel OOM kill, 49 GB resident).
   The session held the extraction and both corners' parasitics beside the router.
2. As separate runs for measure, repair and route (the current ``eco_timing.tcl``): the repair
   added 41 buffers for 51 slew violations, resized 102 cells (78 threshold swaps), which took
   setup from -34.9 to +5.2 ps on the extracted wires, and added 124 hold buffers; 264 cells
   changed and 580 nets lost their wires. The router, started on that database in a run of its
   own, did not keep the other nets' routes: it reported 2,144,454 violations at 30% of its first
   iteration and 46.3 GB, and was stopped there.

The second attempt shows that the repair itself closes setup on the flow's extraction. What is
missing is a detailed route of only the changed nets on a routed database of this size; a full
detailed route takes 2.5 hours here. The ECO stays open.

Sign-off
--------

Final stage (fill was placed after detailed routing; ``make final``) and ``signoff run
signoff/ispica_mbs.toml -D variant=base -j 8`` on the routed database without a timing ECO, 27
minutes. Verdict: SIGNOFF FAIL (failed: slack, clocks; open: electrical, record). 25 checks
passed, among them drc (258 rules), lvs, equiv (348 outputs and 11,511 registers proved against
the synthesized netlist), gatesim, routing (0 opens, 0 violations), ir, power, mutants, coverage
and bench. The failing items::

    fail setup/func/SS: -0.050533 ns, u_flow_control/switch_fill$_SDFF_PP0_/QN to u_slice_b/staging[12]$_DFF_P_/D; 153 of 24828 endpoints miss
    fail output_setup/func/SS: -0.013546 ns, u_egress/output_valid$_SDFF_PP0_/QN to m_axis_tvalid; 8 of 364 endpoints miss
    fail hold/func/FF: -0.005403 ns, u_classifier/context_out[1]$_DFFE_PP_/QN to u_flow_control/u_context_0/u_ram/wd_in[1]; 3 endpoints miss (shift mode the same)
    fail slew/func/SS: 149 pins over; worst u_slice_b/_41937_/A 0.5523 ns (at most 0.32)
    fail slew/func/TT (clocks): 400.93 ps (at most 60), u_slice_b/staging[473]$_DFF_P_/CLK; 122 of 11516 pins over

Passing figures that decide issue items:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - port skew (``clocks``)
     - ``clk``: 37.6 ps from the mean at SS (47.15 allowed), 33.1 at TT, 30.0 at FF, 0 of 942 port
       registers over; latest u_egress/egress_release at 409 ps (SS), mean 372 ps. ``reg_clk``:
       1.3 ps. Run 6: 137 ps and 489 of 926 over.
   * - own targets (``make check-targets`` on 6_final, with 6_final.spef)
     - 13 of 13: ``s_axis`` spread 34.9 ps and ``m_axis``/``m_desc`` 38.7 ps at SS, latest 409.2
       ps (450 allowed), SLVT 0%
   * - flow against sign-off (``make compare-timing``)
     - 100 worst setup endpoints at SS, largest difference 3.3 ps (at m_axis_tdata[62]); the
       flow's own WNS on its extraction, -50.5 ps, equals sign-off's -50.533 ps
   * - power (``power``, workload at TT)
     - 122.1 mW, of which 86.8 mW the memories' stated power, 7.3 mW the clock
   * - IR drop (``ir``)
     - VDD 2.14%, VSS 2.43% (3% allowed)
   * - own checks on 6_final
     - ``make check`` 21 of 21; ``make scan-shift`` through all 16 chains; ``make reset-unknown``
       on 6_final.v passes

The flow's figure on its own extraction agrees with sign-off within 5 ps on the worst 100 setup
endpoints, so the cause of run 7's gap is confirmed: the timer had not read the extracted
parasitics.

Diagnosis of what fails
-----------------------

- Clock slew. The leaf net ``clknet_3_3__leaf_u_slice_b/staging_clk_part6`` drives 9 flops from
  one BUFx12f over a box of 124 x 66 um (x 215 to 339 um, y 44 to 110 um). The gate copies of
  ``clock_gate_split.tcl`` group a gate's flops by count (at most 128) and not by distance, and
  the slice B staging registers are spread across the lower leg, so the tree builder's clusters
  below one copy are wide. Next: split by location, with a bound on each copy's box.
- Setup, output setup, hold and data slew: the ECO's repair fixed them on the flow's extraction
  (setup +5.2 ps, 41 slew buffers, 124 hold buffers) but could not be routed (above).

Layout picture: runs/layout_run10_routed.png (small: runs/layout_run10_routed_small.png), drawn
by ``make picture`` from 6_final.odb.

Routed path lists
-----------------

``make routed-paths`` on 6_final with sign-off's SS parasitics (runs/run10_routed_paths.txt):

- Memory paths: 6 of 32 directions have a negative worst slack. Slice B's ``u_stack_4`` read
  reaches ``u_slice_b/start_shift[3]`` over 240 um at -14.4 ps; the writes into slice B's stacks
  1 to 4 come from ``u_flow_control/state_write_pending`` and ``u_slice_b/swapped`` over up to
  326 um at -5.9 to -21.9 ps, and ``u_tracker/load_from_b`` reaches context memory 1 at -21.5 ps.
  The registered stack read of feec426 removed the -115 ps path of run 6, but the stack group in
  the east of the lower leg is still far from the flow control and tracker in the west.
- Clock gate enables: all 102 positive at SS, the worst 7.9 ps (``u_slice_a`` staging part 6).
- Core reset to the output ports: ``m_axis_tvalid`` 38.1 ps, ``m_desc_tvalid`` 75.5 ps,
  ``s_axis_tready`` 141.6 ps at SS. With more than 20 ps, the output port groups keep the shared
  reset register.

Hand-off views
--------------

``make views`` on run 10's 6_final (parasitics copied from sign-off's run on this database, one
corner a session for the Liberty models) and ``make check-views``: 19 of 19 passed, among them
the LEF's size (351.972 x 219.780 um), 586 pins on their planned edges with none in the notch,
obstructions on M1 to M7, and the Liberty models at SS, TT and FF with 800 arcs each and no
signal port without an arc (``scan_en`` is held by case analysis). The models give ``clk`` an
insertion of 453 ps at SS, 368 at TT and 321 at FF. These are the base revision's views of an
unsigned layout. ``make check-views-negative`` caught all 4 damaged copies.
