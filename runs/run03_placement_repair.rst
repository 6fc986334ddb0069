Runs 3 and 4: setup repair at placement
=======================================

Both runs are the CI flow on a clean checkout (``.ci/run``), on 612f3c6 and 9a3dbfe. Placement now
ends with ``repair_timing`` on the slow corner while ``scan_en`` is held at 0, as in ``func``, and
legalizes the repaired cells. The slices of these commits also select their carry from registers
decoded a stage earlier, and their push writes come from the bank register.

Run 3 met timing at placement but synthesized to 100,836 cells, over the specification's ceiling
of 100,000. Run 4 takes the egress buffer from 11 to 10 entries, which brings synthesis to 99,459
cells, with the workload at 12.9 bytes per cycle (13.8 at 11 entries).

Slack with the ``func`` constraints, slow corner, estimated parasitics, ideal clocks, run 4::

    worst slack max -3.74
    tns max -5.33
    -3.7  u_slice_a/staging[85]$_DFF_P_/D            from u_classifier/collect_a_rotate[0]
    -1.0  u_slice_b/match_carry_event[29]$_DFF_P_/D  from u_slice_b/pass_data[97]
     1.9  u_slice_b/staging[536]$_DFF_P_/D           from u_classifier/collect_a_rotate[0]
     2.0  m_axis_tuser[4]                            from u_egress/head

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
     - run 4
   * - synthesized cells
     - 100,601
     - 100,836
     - 99,459
   * - WNS (ps)
     - -134
     - -0.2
     - -3.7
   * - TNS (ns)
     - -10.6
     - -0.0002
     - -0.005
   * - placed utilization of the L
     - 49.2%
     - 48.0%
     - 48.1%

The own check passed in both runs (outline 1.600:1, notch free of cells, pins and routing, 16
chains of 691 or 692 flops on ``clk`` and 82 on ``reg_clk``), as did ``signoff --early`` (sdc,
constrained, exceptions and taps). What the check does not yet show is that the placer's routing
estimate still overflows in 17% of its tiles, over the two compare arrays. Global routing has not
been run, so whether that estimate is real is open. Hold, the clock tree and the SRAM clock branch
were not judged in these runs.
