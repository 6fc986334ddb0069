Run 11: threshold ECO on run 10, and the clock tree and route repair reworked
=============================================================================

Run 11 has two parts. The first takes run 10's routed database (RTL of feec426) through a new
timing ECO that swaps threshold flavours only, and signs the result off. The second reworks the
clock tree and the repair after global routing for the next route, and is judged at the tree and
at global routing. No new detailed route ran: a full one takes 2.5 hours and 43 GB here, and a
route of the changed nets alone showed the same memory growth (below).

Threshold ECO on run 10
-----------------------

Run 10 missed setup by 50.5 ps and hold by 5.4 ps, and its buffer ECO could not be routed.
``flow/scripts/eco_threshold.tcl`` changes only the flavour of cells, which in ASAP7 keeps the
footprint and pins, so no wire moves. For the worst 100 setup endpoints at SS it steps the cells
on each path from RVT to LVT, and then to SLVT, and keeps a swap only if the worst slack or, at
equal worst slack, the total gains. For each hold endpoint under 2 ps at FF it steps the cells on
the path, scan flops included, to a slower flavour where their own setup slack stays above
20 ps. The script stops with an error if any cell moved, changed size, or any wire changed, and
was seen to stop on a cell swapped to another size on purpose.

It ran by hand on run 10's database in scratch variants (``r10eco``, then ``r10eco2``), with
the flow's extraction of run 10 (``5_4_eco_0.spef``), at 4 threads. The first version stopped at
+1.2 ps once no single swap raised the worst slack; the second also keeps a swap that raises its
own endpoint toward the 5 ps target at no cost elsewhere:

::

    ECO VT swaps R->L: 105
    ECO VT swaps L->R: 5
    ECO VT swaps R->SL: 1
    ECO VT: layout check passed, 286797 cells and 101172 nets unchanged but for flavour
    ECO VT summary: setup WNS -50.5 -> 5.1 ps, TNS -2085.7 -> 0.0 ps, hold WNS -5.4 -> 3.0 ps, SLVT 0.00% -> 0.00%

The five slower swaps are four scan flops (``u_classifier/context_out[0]``, ``[1]`` and two in
the tracker) and one logic cell. One cell went to SLVT.

The first sign-off of this result failed ``lvs`` on three M2 shapes missing from the GDS. The
ECO had started from the database that the measuring run wrote after extraction, and
extraction encodes every wire anew: a comparison that decodes every net's wire in both
databases found 101,073 of 101,170 nets encoded differently from run 10's. Measuring runs now write no database, and
the threshold step starts from ``5_3_fillcell.odb`` with the measured SPEF. Run again that way,
every one of the 101,170 nets is identical to run 10's.

Sign-off of run 10 with the threshold ECO:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 10
     - run 11 (``r10eco2``)
   * - setup at SS, func
     - -50.5 ps, 153 endpoints
     - +2.8 ps
   * - output setup at SS
     - -13.5 ps, 8 ports
     - passes
   * - hold at FF, func and shift
     - -5.4 ps
     - +1.7 ps
   * - data slew over 320 ps at SS
     - 149 pins, worst 552 ps
     - 149 pins, worst 553 ps (unchanged)
   * - clock slew over 60 ps at TT
     - 122 pins, worst 401 ps
     - 122 pins, worst 401 ps (unchanged)
   * - lvs, drc, equiv, gatesim, ir, power
     - pass
     - pass; IR 2.43%, 122.1 mW

The verdict is SIGNOFF FAIL with 25 checks passing. Slack fails only on the pending rows for
setup, output setup and hold, which no longer match a failure and are removed; electrical and
clocks stay open on the two slew rows; record stays open. The lines are in
runs/run11_signoff.txt. Slew needs buffers and a route, which the threshold ECO cannot give.

Routing the changed nets only
-----------------------------

Run 10's buffer ECO failed because the router read the guides of every net and reassigned
tracks for all of them. ``flow/scripts/eco_route.tcl`` now clears the guides of every net that
keeps its wire and marks those wires FIXED for the route, so that only the nets without a wire
are routed. On a small test design this routed the changed nets clean and left every other wire
identical. On run 10's buffer ECO (686 nets without a wire, 100,649 kept) the router's first
iteration had reached 28 GB at 10% after 8 minutes at 4 threads, the same growth as in a full
route, so the run was stopped. The buffer rounds of ``make eco`` (``ECO_ROUNDS``) and the late
change's layout use this route, but neither has been run on this block.

Clock tree and route repair
---------------------------

Run 10's clock slew misses (122 pins, worst 401 ps at TT) came from a leaf 124 um long below a
slice B gate copy, and its data slew misses (149 pins, worst 552 ps) from slice B nets whose
buffer sat at the far end of a 115 um wire, which the global route's estimate had passed. The
changes:

- SLVT masters and Liberty join from the floorplan on (synthesis still maps to LVT and RVT).
- Gate copies are cut at the widest gap between flops and bounded to 100 um, and the tree
  builder buffers clock wires every 30 um (``-distance_between_buffers``).
- The repair after global routing aims 40% under the slew limit, 40 ps above setup and 15 ps
  above hold.

Three problems turned up on the way, each at the tree or at global routing:

- The trim moved late gate copies onto the trunk's end net. The extra load made the target tap
  up to 94 ps later in the next round (target 407.9 ps, then 496.1 ps), so every tap was padded
  to about 466 ps. At global routing, the bare trunk wires to the moved gates read 123 ps and
  100 ps of slew, and the memories' clocks came up to 60 ps late, which left hold at -84 ps on
  1,905 endpoints. Pads are now spread from the driver to the pin, so that they also repeat a
  long trunk wire, and a moved gate gets a tap buffer every 30 um on its way.
- A wire length limit in the slew repair (``-max_wire_length 100``) made it take about two
  hours, so that run was stopped and the limit dropped.
- The hold repair at global routing inserts buffers about 40 a minute, against 3,000 a minute
  after the tree, so a large hold miss there cannot be repaired in time.

Judged at the tree and at global routing (``make cts grt``, 8 threads), with every fix above:

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - gate copies
     - count only
     - 67, at most 100 um
   * - trim target, latest item (ps, SS, placement parasitics)
     - not logged
     - 429.8, 474.5 (``u_slice_b/u_staging_gate/u_cell_part7``)
   * - hold buffers after the tree
     - 3,027
     - 1,821 at the tree of the fourth attempt
   * - port insertion, latest (ps, ``make check-targets`` at the tree)
     - 409 (routed)
     - 409.0 ``s_axis``, 407.6 ``m_axis``; 13 of 13 pass
   * - slew repair at global routing
     - 311 buffers
     - 1,723 buffers in 967 nets
   * - setup after the repair at global routing
     - -8.8 ps
     - -1.2 ps (flow's estimate, 40 ps margin asked, +40.0 ps reached before hold repair)
   * - hold at global routing before and after repair
     - +9.4 ps after
     - -33.6 ps before, +8.6 ps after, 867 buffers, 56 minutes

The hold repair at global routing still took 56 minutes, and the moved slice B staging gate
copy stays 45 ps after the target. The database 5_1_grt.odb of this run was not routed in
detail in this session.
