Run 1: trial synthesis and placement
====================================

The first full-size RTL (16 lanes, 16 egress entries) was synthesized and placed on the L
floorplan with ``make synth floorplan place``. The working tree was the one committed as 63f477e,
without the later resolver fix.

Synthesis gave 103,151 cells: 12,595 um2 of standard cells and 16,894 um2 of macros. That is 3%
over the specification's ceiling of 100,000 synthesized cells and about twice the planned 50,000
placed instances. The floorplan script sized the L at 64,961 um2 (box 355.2 x 221.9 um, notch from
x = 213.1, y = 133.1) for 46.0% utilization, and placement reached 49.2% with 111,871 instances.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``bank_slice`` (each)
     - 29,317
     - 1,722
   * - ``egress_stage``
     - 17,341
     - 3,328
   * - ``ingress_stage``
     - 8,503
     - 1,328
   * - ``header_classifier``
     - 6,187
     - 635
   * - ``flow_control``
     - 3,634
     - 569
   * - ``descriptor_buffer``
     - 2,116
     - 424

The byte compares (8,960 XOR and XNOR cells per slice) are as planned. The egress buffer is the
surprise: 16 entries of 184 bits with their hold and read multiplexers. The bench showed that 12
entries keep the workload at 13.8 bytes per cycle (10 give 12.9), so the buffer went to 12 entries
in 92f113a, which saves about 4,000 cells.

Timing at placement, slow corner, before any timing repair::

    worst slack max -453.48
    tns max -895964.38
    worst slack min 1.63
    -453.5  u_slice_b/u_stack_2/u_ram/wd_in[20]        from u_resolver/act_lane[0]
    -452.7  u_slice_b/match_prefix_end[2]$_DFF_P_/D    from u_slice_b/pass_count[2]
    -441.5  u_slice_b/staging[276]$_DFF_P_/D           from u_resolver/act_lane[0]
    -396.6  u_slice_b/match_carry_end[14]$_DFF_P_/D    from u_slice_b/pass_count[2]
    -265.5  u_egress/output_beat[126]$_DFFE_PP_/D      from m_axis_tready
    -180.6  u_resolver/replay_start[1]$_DFF_P_/D       from u_slice_b/match_restore

Four causes stand out:

- The classifier cut its boundary-byte enables at the event lane, so the resolver's action
  register reached the staging and bank registers and, through a push in the same cycle, the
  stack macros' write data, across the block.
- The slices' C stage decoded the lane count and the bank length inside the stage, 23 cells deep
  behind a fanout tree.
- ``m_axis_tready`` and ``m_desc_tready``, which arrive 470 ps into the cycle, enabled the whole
  output register and the buffer read.
- The slices' M stage chose the carry source late, so the winners reached the resolver after
  about 600 ps.

Hold was met at placement. The placer's routability estimate overflowed in 17.8% of its tiles,
mostly over the slice arrays.
