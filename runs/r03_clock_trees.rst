r03: clock trees
================

The clock trees were built on the placed chip of r02 (``make cts``, 6 threads,
39 s with its reports). The stock tree builder, run on the same placement with
``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100`` and no hooks, gave a line
clock tree of 5.2 ns insertion and 2.8 ns skew, against the 3.5 ns and 0.6 ns that
the specification allows, and 0.77 ns of skew on ``sys_clk``. The clock
paths and the report below showed four causes.

- The placement regions that hold the line logic south of the elastic store
  were still in force. The legalizer treats them as closed to cells outside
  their group, so the builder's buffers for the line logic went to the first
  free rows north of the store, 340 um away, and each gated branch ran there and
  back. The clock tree step now drops the regions first
  (``flow/scripts/region_release.tcl``).
- Each of the 63 clock gates (``sg13g2_slgcp_1``, the only size the kit has)
  drove up to 385 registers spread along the 32-bit datapath over 800 um. Its
  own delay reached 0.8 ns, and the builder did not balance these branches
  against the ungated registers. Each gate is now copied beside every group of
  up to eight of its registers (``clock_gate_split.tcl``, 233 copies).
- ``line_clk`` enters at the southeast corner. It now gets its own trunk of
  ``sg13g2_buf_16`` every 280 um along the south pad band and up the west band
  (``line_clock_trunk.tcl``). The line logic hangs from the south leg below the
  centre of its loads, and the input registers in the bands hang from the trunk
  through eight leaf buffers. After the build, each band leaf is delayed with
  buffers until its registers meet the median latency of the line logic
  (``clock_balance.tcl``).
- The builder hung ``u_pkt_clk_buffer``, which forwards the system clock to
  ``pkt_clk``, on a leaf of the ``sys_clk`` tree. It is now taken off the net
  while the trees are built and put back on the net of the ``sys_clk`` pad, so
  that the packet bus clock leaves from the root of the tree.

In trial builds with the other settings equal, buffers 450 um apart gave 0.1 to
0.2 ns less insertion than 300 um. Timing repair follows with the constraints read again
against the built trees (``SKIP_CTS_REPAIR_TIMING = 1``, ``cts_repair.tcl``),
with a hold margin of 0.1 ns for the SRAM inputs.

.. image:: images/r03_clock_trees.png
   :width: 500

The line clock trunk, its band leaves and the line logic's tree are drawn above
on the routed chip.

The clock tree report (``make clock_tree_report STAGE=4_cts``) times each
register clock pin from the rising edge at the clock pad, with one corner loaded
at a time::

    Clock trees of 4_cts at the slow corner, parasitics estimated from placement.
    line_clk    2203     1.969     2.218     2.120     0.249
    sys_clk     3100     1.562     1.680     1.599     0.118
    pkt_clk leaves its pad 4.876 ns after the sys_clk edge, through u_pkt_clk_buffer from the sys_clk pad
    Clock tree check: every clock within its limits at the slow corner.

Insertion and skew at the slow corner, in ns, before and after:

.. list-table::
   :header-rows: 1

   * - Clock
     - Stock tree, insertion
     - Stock tree, skew
     - This flow, insertion
     - This flow, skew
   * - ``line_clk``
     - 5.218
     - 2.811
     - 2.218
     - 0.249
   * - ``sys_clk``
     - 3.271
     - 0.770
     - 1.680
     - 0.118
   * - ``ring_clk``
     - 1.508
     - 0.139
     - 1.194
     - 0.077
   * - ``tck``
     - 1.817
     - 0.246
     - 1.407
     - 0.111

At the fast corner the trees reach 1.045 ns (line), 0.787 ns (system), 0.582 ns
(ring) and 0.665 ns (TCK) with at most 0.132 ns of skew. After the repair every
clock met setup and hold at both corners: the worst setup slack was +0.382 ns
(``line_clk``, slow) and the worst hold slack +0.100 ns (fast), with 32,388
standard cells. The report's check failed as it must on limits set below the
measured trees (``make clock_tree_report_fails``, with
``tests/cases/clock_tree_bad.limits``).

The figures here come from placement estimates. The routed and extracted
figures are in r05. Skew here is the spread of the latencies of all registers
of a clock, the strictest reading. The time through the pads' rise and fall
differs by up to 0.5 ns, so the falling-edge registers of the TAP see a later
falling edge than the rising one that this report times.
