Run 5: memory clock branches
============================

Runs 5a to 5f start from the placed database of run 4 (commit 9a3dbfe, the CI build) and differ only
in how the clock tree reaches the 16 SRAM clock pins. The tree builder balances the registers with
the macros' pins taken off (``flow/scripts/cts_prepare.tcl``), and ``flow/scripts/cts_finish.tcl``
then gives each macro its own branch. Setup is repaired with ``scan_en`` held at 0 and hold with it
free. Slack is at the slow corner on placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - memory branch
     - setup WNS after repair (ps)
     - hold buffers
     - macro clock arrival (ps, late)
   * - 5a
     - a buffer beside the macro, fed from the nearest tree buffer three levels above the leaves
     - +0.1
     - 2,559
     - 361 to 456
   * - 5b
     - a buffer beside the tree buffer, at most two macros on one tree buffer
     - not met (repair gave up)
     - 13,758
     - 360 to 620
   * - 5c
     - as 5b, tree buffers two or three levels above the leaves, one macro each
     - -0.2
     - 9,235
     - 357 to 563
   * - 5d
     - no branch of our own: the tree builder's macro tree
     - +0.1
     - 9,396
     - not measured
   * - 5e
     - two buffers, one beside the tree buffer driving the wire and one beside the macro driving
       its pin
     - -0.2
     - 1,878
     - 376 to 448
   * - 5f
     - as 5e, with ``CTS_BUF_DISTANCE = 40`` and ``CTS_CLUSTER_DIAMETER = 30``
     - -6.9
     - 1,782
     - not measured

In 5a the wires to seven macros hung on one tree buffer (``clkbuf_4_15_0_clk``), and the registers
below it came 70 ps late (descriptors, slice B and egress up to 489 ps, against a mean of 414 ps).
In 5b and 5c the macro's clock pin (25 fF) sat at the far end of up to 240 um of wire, which cost up
to 170 ps, so the macros were clocked after the registers that write them and their 50 ps hold
needed thousands of buffers. 5e drives the wire from a buffer of its own and the pin from another
beside the macro, which keeps both the tree buffer's load and the pin's wire short. 5e is the flow's
setting (``ISPICA_MEMORY_CLOCK = branch``). The macros come at about the registers' mean arrival,
not early as the plan first intended, and their hold is met with the buffers shown.
