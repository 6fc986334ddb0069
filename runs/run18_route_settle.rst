Run 18: the late change's route settled by the router with every signal net its own
===================================================================================

Run 18 is the fourth attempt at the late change's routing check, which runs 17b, 17c and 17d
failed (runs/run17_late_change.rst). The base is not touched: its database, scripts and sign-off
record are run 16's.

Cause
-----

Every route of the late change so far was a held route (flow/scripts/eco_route.tcl): each kept net's
metal is copied into special wiring, and the router reads it as fixed metal. The router checks a new
wire against a fixed shape's body, but not against that shape's end-of-line and corner rules, so
the held route reported no marker where sign-off's routing check, which reads every wire as a routed
object, found 9 (run 17b) and 11 (run 17c). Each further held pass rerouted whole nets round the
markers and left markers of the same kind elsewhere (design review finding 45).

Fix
---

``make eco-settle`` (flow/scripts/route_settle.tcl) reads the held route's result as it stands, with
every signal net a regular routed net, and runs the detailed router on it. The router loads the
existing wires as the nets' initial routing, routes nets without a wire in its first three
iterations and repairs only at its markers from then on, ripping up the nets that a marker names on
either side. It therefore sees exactly the rules that sign-off's routing check sees. ``make
eco-finish`` now runs it after the marker lists and before fill and GDS.

Three things were found on the way, each from the router's log on run 17c's 6_final:

.. list-table::
   :header-rows: 1

   * - try
     - what the router did
     - change
   * - 1: every net regular, the stored access points kept
     - 980 violations at 70% of the first iteration (663 at 30%), 41 GB, then DRT-1231: ``Pin
       u_egress/g_entry\[2\].beat\[37\]$_DFF_P_/SE does not have access point``
     - Two changes for the next try. The clock tree stays frozen in the late change, its wires
       too, so the clock nets are held as special wiring, each written back op for op and
       compared (``eco_route_once`` with a list of nets to hold). The access points that the held
       passes stored are cleared, as in every held pass. The 980 violations were not read one by
       one, since the router wrote no report before it stopped; the tree's root nets carry a
       non-default rule of double spacing that the held passes did not apply to wires routed
       beside them, which may account for many of them.
   * - 2: clock nets held
     - 12 violations at 60% of the first iteration, then the same DRT-1231 on ``net28269``, a
       branch of the scan enable that no pass had touched and that the first iteration ripped up
       at a marker
     - As in the known trap of an ECO's detailed route on a routed block, the net of a pin that
       the router cannot reach from the existing wiring loses its wire and is routed again from
       its guides. ``make eco-settle`` reads the pin from the log, adds it to
       5_5_settle_release.txt in the reports and tries again (at most 6 tries).
   * - 3: ``net28269`` released
     - violations 21, 8, 8, then 0 in the fourth iteration; the 1,709 held clock nets written
       back unchanged
     - none

The three tries ran on run 17c's 6_final by ``make eco-settle NUM_CORES=14 ECO_SETTLE_INPUT=6_final``
into a stage of its own. Sign-off's routing and frozen checks on that result (``--only
routing,frozen``, own ``--out``): both passed, routing 5 of 5 items, frozen 10 of 10 with the
clock tree unchanged.

Run 18: the late change rebuilt through the settle
--------------------------------------------------

``make eco-finish NUM_CORES=14`` from the rounds' result (5_4_eco, run 17's), at 18cf162. The first
start was killed by the kernel for want of memory in the settle's first iteration, since the check
above ran beside it (the settle alone peaks at about 41 GB); ``make eco-finish NUM_CORES=14
ECO_MARKER_LISTS=`` then went on from the marker list's result, which had been written.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - marker list 1 (9 markers, 12 named nets and 164 in the 0.5 um windows), held route
     - violations 672, 110, 44, 0: run 17c's figures
   * - settle, try 1
     - DRT-1231 at ``u_egress/g_entry\[2\].beat\[37\]$_DFF_P_/SE`` in the first iteration, as on
       run 17c's 6_final
   * - settle, try 2 (``net28269`` routed from its guides)
     - violations 21, 8, 8, 0; the 1,709 held clock nets written back unchanged
   * - fill, GDS, ``make eco-verify`` on 6_final
     - every register, memory input and output computes the revision's function

Sign-off of run 18
------------------

``signoff run signoff/ispica_mbs_eco.toml -D variant=eco -j 12 --record`` (excerpt in
runs/run18_signoff_eco.txt): 28 checks passed, routing among them (no open, no short, no rule
marker), with setup +4.2 ps at SS, hold +10.1 ps at FF, 178 cells added or moved, 3 resized and
104 removed. The verdict was SIGNOFF FAIL only because the pending list still held the rows for
routing and for the record, under which nothing failed any more; both rows were taken off and the
figures in runs/signoff.csv committed (dda4a60).

The revision's picture is runs/layout_run18_late_change.png, drawn by ``make picture
VARIANT=eco`` from run 18's 6_final.

Release run, views and own checks on run 18
-------------------------------------------

- ``signoff run signoff/ispica_mbs_eco.toml -D variant=eco --release`` (own ``--out``): SIGNOFF
  PASS, 30 checks passed, the record among them (runs/run18_release_eco.txt).
- ``make views VARIANT=eco`` took sign-off's parasitics from the ``--record`` run on the same
  database; ``make check-views VARIANT=eco`` passed 19 of 19.
- ``make scan-shift VARIANT=eco`` on 6_final: the shift passes through every chain, the 17 new
  flops included. ``make eco-reset-unknown`` on 6_final.v passes.
- ``make check-targets VARIANT=eco``: 11 of 13 pass; chain balance (758 to 768 flops on ``clk``)
  and the m_axis spread (50.6 ps at SS, 47 allowed) fail, as on run 17b.
- ``make ndr-spacing VARIANT=eco``: 222 pairs of wire rectangles at 167 pairs of nets lie nearer to
  a clock root net than its non-default rule's spacing (18 to 31 nm against 36 and 48 nm), against
  32 at 22 pairs on run 16's base. They keep the LEF's spacing, which sign-off's routing check
  judges, but the held routes never applied the clock rule beside a held clock net.

An attempt at the clock rule's spacing (stopped, not in the flow)
------------------------------------------------------------------

A settle from run 18's route with the 106 signal nets that lie nearer to a ruled clock wire than
the rule's spacing routed again, and each ruled clock wire held wider by the rule's spacing less
the layer's (36 less 18 nm on M2 and M3, 48 less 24 nm on M4 and M5), so that the router would
keep the rule. Its first iteration ended with 7,971 violations (3,630 at 30%), against 21 in run
18's settle; the second iteration stood at 7,668 at 40% when the run was stopped, 17 minutes in.
The violations were not read one by one, since the router writes its report only at the end. The
held shapes were grown round each segment of a ruled wire but not round its vias, so a grown wire
next to its own via may itself break the layer's end-of-line and step rules, which the router
cannot repair on fixed metal; that is the likeliest cause, and it was not confirmed. Run 18's
database was kept (the attempt wrote none) and the change was taken out of the scripts.
