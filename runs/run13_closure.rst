Run 13: clock leaves for the slew limit, the chain check and the flow's figure after the cleanup
================================================================================================

Run 13 is ``make layout VARIANT=base`` on the RTL frozen at feec426, with synthesis and the floorplan
of run 12 (their inputs unchanged) and placement redone with the scan stitch of 5ba446e. The clock
tree and everything after it are redone with the clock leaf changes of 00a892b. 8 threads
throughout. This record was written while the detailed route ran. The run ended with the session
that ran it, in the detailed route's fourth pass, and its build folder was lost; run 14
(runs/run14_closure.rst) repeated it from an empty build with the same files and the same figures
to that point, and carries its sign-off.

Why: run 12's clock slew
------------------------

Sign-off on run 12 read 143 of 11,516 register clock pins over the 60 ps limit at TT, worst
206.2 ps at ``u_slice_b/staging[473]/CLK`` (runs/run12_closure.rst). A script on run 12's 6_final
with sign-off's TT parasitics listed every pin over the limit with its net, driver, load count
and distance from the driver:

- The driver's output slew was 9 to 25 ps everywhere; the slew grows on the leaf's wire.
- 27 clock nets drove registers more than 45 um from their buffer, up to 111 um: the tree
  builder's lowest buffers under the tap ``clock_tap_east_0`` (``clkbuf_3_*_0_clock_tap_east_0``,
  8 to 16 registers each, 91 to 109 um) and leaves under the slice B staging and bank gate copies
  (up to 111 um). Their wires carry 10 to 16 fF.
- Leaves well inside 45 um also missed: ``clknet_2_0__leaf_u_slice_b/bank_clk_part6``, 13 registers
  and one dummy load, all within 32 um, carries 28.5 fF (12.0 fF to ground, 16.4 fF coupling) on
  5.7 kOhm of wire and read 115 to 118 ps. A compact leaf of 21 registers under
  ``clock_tap_west_4`` carries 3.6 fF and passes. The tree builder's clusters are up to 50 um
  across, its default.
- The tree builder's 825 dummy loads (``clkload*``) range up to INVx13 and CKINVDCx20, some in
  SLVT; these sizes were already there after the tree, so the later repairs did not make them.
- One clock net, ``net28464``, was driven by a wire-length buffer of the repair
  (``max_length28481``, BUFx12f SLVT) two registers 94 and 102 um away, 198 ps.
- Clock nets were routed on M4 to M7 already: the platform's global-route settings give clocks
  M4 as their lowest layer, and the saved databases keep it (read back from this run's clock
  tree database). The layer is not the cause.

Change (00a892b)
----------------

- The tree builder clusters at most 16 registers within 30 um (``ISPICA_CLOCK_CLUSTER_SIZE``,
  ``ISPICA_CLOCK_CLUSTER_DIAMETER``), instead of its defaults.
- After the trim, flow/scripts/clock_leaf_repair.tcl marks the dummy loads dont_touch, so that no
  later repair resizes them, and gives every group of registers more than 35 um from its clock
  buffer (at most 16 registers within 30 um) a BUFx8 of its own at the group's centre.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow's own figures)
   * - placement
     - 9 minutes
     - 92,749 synthesized cells, as in run 12
   * - clock tree
     - 4 minutes
     - tap means 424.2 to 447.4 ps (run 12: 414.4 to 444.9), 208 pad buffers, 12 gates moved up
       to their feed; gated groups -7.7 to +1.6 ps off the taps' range; 686 dummy loads held;
       29 nets with registers over 35 um from their buffer split by 35 leaf buffers; 1,633 hold
       buffers (run 12: 1,840)
   * - global routing with repair
     - 35 minutes (run 12: 47)
     - 996 slew misses repaired, 862 hold buffers; setup +15.4 ps, hold +10.7 ps (run 12: -1.23
       and +8.63); no overflow (27.5% of the tracks used). No clock net drives a register more
       than 45 um from its driver (run 12's 6_final: 27 nets).
   * - detailed routing
     - started with 8 threads; over 2 hours 10 minutes when this record was written
     - violations after the first three passes 31,848, 6,271 and 4,980 (run 12: 43,240, 7,287 and
       5,758); 38.7 GB resident in the second pass

Clock slew at TT has not been measured on run 13: the flow's own estimate of clock wires missed
it on run 12 (none over at global routing), so only sign-off's extraction after the detailed
route can judge the change.

Other findings on run 12's data
-------------------------------

- Chain check: the timing ECO put 12 HB4xp67 hold cells into shift paths, which the check
  ``chain_structure`` took for broken links. HB cells are non-inverting buffers (Liberty function
  "A"), so the check now steps through them as through BUF cells (3b287df). On run 12's 6_final
  the floorplan check then passes 21 of 21; the negative tests catch 6 of 6, among them a new
  case with an INVx2 put into the second link of chain 0.
- Output valid from the reset (design review finding on ``m_axis_tvalid``): sign-off's slack from
  ``u_core_reset/reset_out`` to ``m_axis_tvalid`` at SS is +55.5 ps on run 12 (run 6: +5 ps), above
  the 20 ps below which the ports would get reset registers of their own, so none were added.
- Flow timing against sign-off: ``make compare-timing`` on run 12's 6_final with sign-off's SS
  parasitics reads 99 of the 100 worst flow endpoints within 0.1 ps, and ``m_desc_tdata[6]``
  12.8 ps apart (flow +33.9 ps, sign-off's parasitics +46.7 ps): FAIL against 5 ps. The flow's
  endpoints came from ECO round 2, before the route cleanup routed 101 nets again beside the
  notch's lower edge; that the port's net is one of them is likely but was not shown, since the
  cleanup does not list its nets. The ECO stage now measures the cleanup's result once more and
  hands those endpoints to compare-timing (this commit); run 13 is the first to use it.
