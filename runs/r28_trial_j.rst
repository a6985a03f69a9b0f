r28: placed trial of Rapla-FRM-J at its own outline
====================================================

Rapla-FRM-J was synthesized and placed at commit a98cc36 with the flow of
release 3.0 (``make synth place timing check_floorplan picture RELEASE=3.0``,
8 threads, about one minute). Scan flops, 16 chains with lockup latches, the
clock gates of release 2.0, 5% OCV and the specified uncertainty are in. The
placement is the same at fe6422f, whose constraints differ only after the
clock tree.

.. image:: r28_placement.png
   :width: 500

The two 2048 x 64 banks stand side by side across the north half in R0, pins
facing south onto the bank channel. The descriptor FIFO stands on the east
side below the channel, and the elastic store row and the line logic lie in
the south. The band beside the north pads stays free of macros. The
northeast column beside the banks and the southeast corner are nearly empty,
and the logic gathers in the band between the store row and the channel.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Count (synthesis report)
     - Release 2.0 (r27)
     - Rapla-FRM-J
   * - all cells
     - 23,664
     - 24,587
   * - logic without buffers and ties
     - 22,122
     - 23,033
   * - flops
     - 5,589
     - 5,869
   * - macros
     - 7
     - 5

Sign-off counts release 2.0's netlist as 23,643 cells. The derivative adds
280 flops: the per-bank read registers and the prefetch's two further words,
the wider pointers, lengths and counts, and the BIST tracking of the
two-cycle read.

Timing of the placed trial
--------------------------

Slow corner, ideal clocks, WNS in ns with TNS 0 unless given
(``make timing``). Release 2.0's placed database of r27 was reported the same
way, each mode from its own constraint files.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``sys_clk`` J / 2.0
     - ``line_clk`` J / 2.0
     - ``pkt_clk`` ports J / 2.0
     - ``ring_clk`` J / 2.0
     - ``tck`` J / 2.0
   * - func
     - +0.828 / +0.401
     - +3.520 / +3.485
     - +0.432 / -1.010 (TNS -5.28)
     - +11.53 / +11.06
     - +15.82 / +15.72
   * - shift
     - +16.44 / +17.31
     - +17.55 / +17.24
     - +17.64 / +16.30
     - +17.02 / +16.76
     - +15.82 / +15.72
   * - capture
     - +0.828 / +1.059
     - +3.520 / +3.485
     - +0.432 / -0.910 (TNS -4.92)
     - +11.53 / +11.06
     - +15.82 / +15.72
   * - bist
     - +0.828 / +0.401
     - +3.520 / +3.485
     - +0.432 / -1.010 (TNS -5.32)
     - +11.53 / +11.06
     - +15.82 / +15.72
   * - jtag
     - +0.828 / +0.401
     - +3.520 / +3.485
     - +0.432 / -1.010 (TNS -5.32)
     - +11.53 / +11.06
     - +15.82 / +15.72

Setup is met at the slow corner in every mode. The worst ``sys_clk`` path is
the FCS check's CRC into ``fcs_good`` (+0.828 ns), followed by the descriptor
FIFO's read (+0.839 ns). Reset recovery, reported as its own group, is
+0.523 ns on the reset tree of ``pl3_out``.

The packet bus is timed against the forwarded clock at its pin. Before the
tree, that clock and the registers that drive the bus see the same ideal
edge, while in the chip ``pkt_clk`` trails them by its pad path less the
tree's insertion, at least 1.5 ns. Release 2.0's trial reads this as a miss
of about 1 ns. Rapla-FRM-J's constraints give the forwarded clock that 1.5 ns
until the tree is built and remove it afterwards
(``flow/constraints/forwarded_clock_j.sdc``), so the placer repairs no path
for it.

Memory read paths, slow corner, func (``3_place_func_memory_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Read
     - Register
     - Cycles
     - Slack (ns)
   * - ``u_pb_ram0`` A, Rapla-FRM-J
     - bank read register, BIST capture
     - 2
     - +8.956, +8.999
   * - ``u_pb_ram1`` A, Rapla-FRM-J
     - bank read register, BIST capture
     - 2
     - +9.317, +9.306
   * - ``u_df_ram`` B, Rapla-FRM-J (512 x 32)
     - ``desc_fifo.buffer_desc``
     - 1
     - +0.839
   * - ``u_pb_ram0`` to ``u_pb_ram3`` A, release 2.0
     - ``pb_arbiter.read_data``
     - 1
     - +0.401 to +0.777
   * - ``u_df_ram`` B, release 2.0 (256 x 32)
     - ``desc_fifo.buffer_desc``
     - 1
     - +2.552

A bank read leaves about 9 ns of its 20 ns, so in one cycle it would miss by
about 1 ns, as the specification's section Two-cycle read expects. The
descriptor FIFO's read closes in one cycle and stays so.

Path fixed in the RTL
---------------------

The first trial, at e0af875, missed by 0.382 ns in func,
bist and jtag on one path of 27 cells: from the reader's wait stage through
the bank grant, the reader's pop, the descriptor FIFO's 11-bit level adder and
its compare with 1,024 into the full flag::

    Startpoint: u_pkt_core.u_pkt_read.wait_valid$_DFF_PP0_
    Endpoint: u_pkt_core.u_desc_fifo.full$_DFF_PP0_
    -0.382   slack (VIOLATED)

The FIFO of Rapla-FRM-J now takes its two full flags from the stored level
and the two requests, so the pop passes two gates and not the adder
(fe6422f). Release 2.0 keeps its compare, and its synthesis stays byte for
byte. The same trial then met every mode as above.

Congestion and outline
----------------------

Global routing of the placed trial (``make congestion``) ends with no
overflow: Metal2 15.7%, Metal3 22.6%, Metal4 3.3% and Metal5 5.0% of their
capacity, 3.28 m of wire. The map is hottest along the banks' south pin edge,
the elastic store's north pin edge, its west end and the gap between the two
store macros.

The placed cells take 604,544 um2 (30,634 cells with the scan flops, lockup
latches and the placer's repairs) and the five macros 1,326,451 um2, together
1,930,994 um2. At 52% that needs a square core of 1,927.0 um. The core is
1,926.24 x 1,927.80 um on the site and row grid, 52.0% full, and the die
2,691 um, 13 um under the plan's estimate. ``make check_floorplan`` passed on
the placed DEF: the core square and sized for 52%, the pads in order on their
edges, the five macros in R0 or MX with their halos and clear of the pad
bands, Metal1 to Metal5 for signals, 16 chains of 362 or 363 flops with
7 lockup latches, and every one of the 5,796 scan flops in one chain.
