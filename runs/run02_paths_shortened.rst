Run 2: placement after the path fixes
=====================================

RTL 9d30ad9 (resolver aligned, push write one cycle after the swap, registered collect controls,
output tready paths cut, lane masks decoded ahead of the compare stage) was synthesized and placed
with the flow of d870c89. Synthesis gave 100,601 cells (29,205 um2 with the macros), still 601
over the specification's ceiling, which the next commit answers by taking the egress buffer to 11
entries (the workload stays at 13.8 bytes per cycle).

Slack with the ``func`` constraints, slow corner, estimated parasitics, before timing repair::

    worst slack max -134.10
    tns max -10643.03
    -134.1  m_desc_tdata[10]                      from u_descriptors/head[2]
    -128.7  u_slice_b/u_stack_3/u_ram/wd_in[62]   from u_slice_b/swapped
    -108.8  u_tracker/descriptor_data[75]         from u_resolver/act_kind[3]
    -102.6  u_slice_b/bank[432]                   from u_classifier/collect_a_chunk[2]
     -79.9  m_axis_tdata[77]                      from u_egress/head

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - WNS (ps)
     - -453
     - -134
   * - TNS (ns)
     - -896
     - -10.6
   * - endpoints under -100 ps
     - about 2,000
     - 4 groups, 470 endpoints

With the flow's own constraints, which leave ``scan_en`` free so that shift hold is repaired,
the ``scan_en`` fanout to every scan flop's SE pin adds paths of -100 to -131 ps. They do not exist
in ``func`` (``scan_en`` is 0) and have 10 ns in ``shift``, so they are not counted above, and the
next run repairs setup with ``scan_en`` held at 0.

What is left is wire: the output selects after the egress and descriptor output registers (the
outputs have 473 ps), slice B's stack write data and bank loads, which cross from the classifier
and the slice registers to group B's pin channel, and the tracker's descriptor register. The placer's
routability estimate still overflows in 17.3% of its tiles.
