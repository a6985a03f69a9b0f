r02: trial placement of the full chip
=====================================

The flow ran through global placement with the layout's own floorplan, pad
ring, macro placement, power grid and scan (``make ci_flow``, 6 threads, about
90 s). The die is 2,610 um square and the core 1,848 um, which the pad ring
sets: 24 pads of 80 um with 2 um fillers between 180 um corners, behind 140 um
of bond pad and seal ring. The 52% rule would need only 1,653 um, so the pad
ring's minimum applies and the core is 41% used.

.. image:: images/r02_placement.png
   :width: 500

The same flow also ran once on the RTL of commit e4b4cca, before
``STAT_COUNTERS`` was raised to 32; both are in the table below.

The elastic store pair sits above the line logic in the south, the packet
buffer macros as two stacked pairs in the northwest, and the descriptor FIFO in
the northeast beside the output pads. Line-domain cells are held in the south
and west bands and the packet output registers in the north and east bands.

Scan was stitched after the first global placement: 16 chains of 344 or 345
flops (5,509 scan flops, the 73 TAP flops left out) with 9 lockup latches where
a chain passes to another clock tree. No chain ends on a synchronizer's first
stage.

Timing at the slow corner in the functional mode, ideal clocks
(``build/orfs/reports/.../3_place_func_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - 24 counters (commit 3b63589)
     - 32 counters (commit 373c451)
   * - ``sys_clk``
     - +0.349 / 0
     - +0.060 / 0
   * - ``line_clk``
     - +1.245 / 0
     - +3.009 / 0
   * - ``ring_clk``
     - +11.395 / 0
     - +16.685 / 0
   * - ``tck``
     - +16.096 / 0
     - +15.755 / 0
   * - ``pkt_clk``
     - -0.673 / -1.715 (8 outputs)
     - -0.505 / -1.883 (9 outputs)

Each ``pkt_clk`` miss is an output flop of ``pl3_out`` through the test-mode
mux into its 30 mA pad driving 10 pF::

    Startpoint: u_pkt_core.u_pl3_out.pkt_data_o[0]$_DFF_PP0_
    Endpoint: pkt_data[0] (output port clocked by pkt_clk)
    -0.505   slack (VIOLATED)

With ideal clocks the forwarded clock ``pkt_clk`` is taken at its port with no
delay, while the data carry their pad's full delay into 10 pF. Once the tree
is built, the clock's own path through ``u_pkt_clk_buffer`` and its 30 mA pad
counts too, and the two pad delays largely cancel. These paths are judged again
after the clock tree; no RTL change follows from them.

The constraint check found no unmatched constraint and no unconstrained
endpoint. ``signoff run --early`` on the placed DEF passed lock, exceptions
(3 of 3), constrained (40 of 40) and sdc (50 of 50). The synthesized and the
placed netlists were proved equal to the RTL with scan held off.

Not run: the clock trees, global routing (no overflow figure), hold at either
corner, the fast corner, and the test modes' timing beyond the early check.
