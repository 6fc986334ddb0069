Run 7: timing ECO on the routed block
=====================================

Run 7 is ``make eco ECO_FROM=r9 VARIANT=r9e ECO_SPEF_DIR=build/signoff_r9/parasitics``: the timing
ECO of ``flow/scripts/eco_timing.tcl`` on the routed database of run 6, then fill and GDS, then
``signoff run`` again.

Parasitics
----------

The first try timed the routed database on the flow's own ``extract_parasitics`` and read setup at
-18.7 ps, while sign-off read -115 ps on the same layout. Read into the flow's session, sign-off's
SPEF gives -115.08 ps, and the net that makes the difference (the AO21x2 output in the path below)
has the same resistance and capacitance in both files, so the gap lies in how the in-session
extraction is annotated, which was not traced further. The ECO therefore times the layout on
sign-off's SPEF of each corner, as the routed checks do.

Repair
------

The run was started with ``ASAP7_USE_VT`` naming SLVT too, but its session read only the LVT and
RVT libraries, so no SLVT cell was used, and the committed rule leaves the setting out.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew and capacitance (``repair_design``, 10% margin)
     - 91 buffers on 102 nets
   * - setup, ``scan_en`` at 0, 10 ps margin
     - 345 cells resized (220 from RVT to LVT), 358 endpoints down to 2, worst -115 ps to
       -112 ps
   * - hold, ``scan_en`` free
     - 267 hold buffers, 263 endpoints repaired
   * - routing
     - 1,032 cells new, resized or moved; 2,183 nets routed again

The worst path did not improve::

    u_slice_b/u_stack_4/u_ram/clk            423.6   (macro branch)
    u_slice_b/u_stack_4/u_ram/rd_out[86]     663.4   macro read, 240 ps
    u_tracker/_2790_/Y (AO21x2)             1050.9   387 ps into 24.8 fF of wire
    u_tracker/part[31]/D                    1360.8   required 1245.7

The macro stands at the east end of the lower leg (x = 320 um), the AO21x2 at (197, 115) um and
the register ``u_tracker/part[31]`` at (66, 187) um, so the read data crosses about 390 um of the
block in one cycle. The repair resized cells on it but added no buffer, so the AO21x2's 387 ps
stage remains. Closing it needs the part tracker's stack registers placed nearer stack group B,
or a register stage on the stack read, which would be an RTL change with this run as its reason.

Result
------

The ECO closed hold and made setup and slew worse. ``signoff run --only
timing,routing,placement,structure,equiv`` on it (DRC, LVS, power, IR drop and the function checks
were not run again):

.. list-table::
   :header-rows: 1

   * - item
     - run 6
     - run 7
   * - setup, func, SS
     - -115 ps, 204 endpoints, TNS -3.28 ns
     - -385 ps, 219 endpoints, TNS -30.5 ns
   * - setup, func, TT
     - -1.4 ps, 1 endpoint
     - -10.5 ps, 3 endpoints
   * - hold, FF (func and shift)
     - -6.0 ps, 16 endpoints
     - +6.4 ps, met
   * - slew at SS
     - 179 pins over, worst 483 ps
     - 146 pins over, worst 930 ps
   * - capacitance
     - met
     - 12 pins over at SS, worst 46 fF on ``u_slice_b/wire35803`` (23 fF allowed)
   * - port skew (clocks)
     - 489 of 926 over
     - still over (pending)
   * - routing, structure, placement, equiv
     - pass
     - pass

The new worst setup path and the new capacitance misses sit on buffers that ``repair_design``
added for long wires in slice B (``wire35803`` and its neighbours). The repair placed them against
wires it could only estimate, because the rest of the design carried sign-off's parasitics, and
the router then gave their nets far longer wires. A second round would have to repair on the
routed wires of those nets, or leave long-wire buffering out of the ECO. Run 6 stays the reference
for the block's figures; the ECO stage is kept, with this run as its first record, and its database
is not the hand-off.
