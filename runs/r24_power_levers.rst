r24: release 2.0's power levers, one at a time
==============================================

Each lever of release 2.0 was laid out to the routed database with its spares
and measured with sign-off's power check under the 2.0 limits (test=workload,
mode func, typical corner, 500 to 1,375 us). The runs add one lever each, so
the difference between two rows is that lever's own gain. Each was made in a
build folder of its own with 3 threads, the levers not yet taken being turned
off on make's command line::

    # L1: release 1.3's RTL with the 16 mA packet bus pads, release 1.0's settings (at 0dd9940)
    make RELEASE=2.0 CLOCK_GATE_GROUP_SIZE=8 POST_CTS_TCL=$PWD/flow/scripts/cts_repair.tcl spare_finish
    # L2: the gated RTL of release 2.0, release 1.0's settings (at 94ec7db)
    make RELEASE=2.0 CLOCK_GATE_GROUP_SIZE=8 CTS_ARGS= POST_CTS_TCL=$PWD/flow/scripts/cts_repair.tcl spare_finish
    # L3: and the clock tree settings of flow/config_2_0.mk (at 94ec7db)
    make RELEASE=2.0 POST_CTS_TCL=$PWD/flow/scripts/cts_repair.tcl spare_finish
    # each: signoff run signoff/rapla_frm_2_0.toml --only power,goals -D build=BUILD
    #       make power_breakdown POWER_DIR=... POWER_DEF=.../spare/6_final.v

L0 is release 1.3's layout (run r23). The fourth lever, power recovery by
sizing, is the rest of ``flow/config_2_0.mk`` and is judged in the record run
r25 against L3. L1 was laid out before the density cap in the packet buffer
channel and the spare settings of release 2.0, which draw no power of their
own.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Power (mW)
     - L0, release 1.3
     - L1, pads
     - L2, gating
     - L3, clock tree
   * - packet bus pads (39)
     - 114.335
     - 89.367
     - 89.366
     - 89.370
   * - other pads
     - 0.267
     - 0.269
     - 0.277
     - 0.278
   * - flops and latches
     - 14.972
     - 15.024
     - 11.868
     - 11.809
   * - clock tree buffers
     - 7.125 (1,844)
     - 6.723 (1,123)
     - 6.101 (1,591)
     - 4.637 (1,413)
   * - clock gates
     - 0.508 (297)
     - 0.511 (296)
     - 0.762 (438)
     - 0.389 (224)
   * - logic and other buffers
     - 3.614
     - 3.697
     - 3.595
     - 3.512
   * - macros
     - 4.042
     - 4.040
     - 4.039
     - 4.039
   * - ``power_mw`` (goal at most 118.0)
     - 144.862
     - 119.630
     - 116.007
     - 114.034
   * - core (goal at most 27.0)
     - 30.261
     - 29.995
     - 26.364
     - 24.386

Packet bus drivers
------------------

The 16 mA pads save 24.97 mW of the 39 pads' own internal power (35.64 to
10.67 mW) and leave the 78.70 mW that the board's load takes. That matches the
pad tables: 39 pads at their toggle rates under traffic, at 6.0 and 8.8 pJ an
edge against 9.7 and 39.6 pJ. The core moved by 0.27 mW, from the clock trees
that the tree builder made for a layout of a slightly different netlist. The
packet bus alone leaves ``power_mw`` 1.6 mW over its goal and the core 3.0 mW
over its own, so both goals need the core levers (review P4).

Clock gating
------------

The gated RTL puts 3,426 of 5,669 registers behind gates, against 2,368. The
flops draw 3.16 mW less, and the core 3.63 mW less in all. A free-running flop
drew 4.3 uW on average in release 1.3 and a gated one 0.5 uW (run r23). The new gates, copied
down to eight registers as in release 1.0, add 142 gates and 0.25 mW, and
their copies hang 543 more buffers behind gates, which draw almost nothing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit (flops)
     - L0: gated, free, mW
     - L3: gated, free, mW
     - Gain (mW)
   * - ``u_pos_core.u_pkt_write`` (430)
     - 0, 430, 2.041
     - 185, 245, 1.620
     - 0.42
   * - ``u_pkt_core.u_pkt_read`` (238)
     - 0, 238, 0.963
     - 176, 62, 0.443
     - 0.52
   * - ``u_line_core.u_frm_align`` (227)
     - 0, 227, 1.060
     - 37, 190, 0.962
     - 0.10
   * - ``u_pkt_core.u_desc_fifo`` (82)
     - 0, 82, 0.352
     - 42, 40, 0.187
     - 0.17
   * - ``u_mbist_sys`` (105, 106)
     - 0, 105, 0.455
     - 78, 28, 0.122
     - 0.33
   * - ``u_mbist_line`` (78)
     - 0, 78, 0.263
     - 76, 2, 0.008
     - 0.26
   * - ``u_pkt_core.u_regs_sys`` (98)
     - 0, 98, 0.422
     - 94, 4, 0.024
     - 0.40
   * - ``u_line_core.u_regs_line`` (331)
     - 256, 75, 0.254
     - 319, 12, 0.046
     - 0.21
   * - ``u_sys_target`` (79)
     - 0, 79, 0.337
     - 77, 2, 0.007
     - 0.33
   * - ``u_hdlc_delin``, ``u_es_read``, ``u_fcs_check``, ``u_es_write``
     - none gated, 3.30
     - none gated, 3.29
     - 0.01

The HDLC delineator, the elastic store reader and writer and the FCS check
load on nearly every cycle of traffic and were not gated (*Rapla-FRM
specification*, section Clock gating).

Clock tree
----------

L2 builds its trees as release 1.0 did: leaves aimed at the library's 84 ps
of slew, and every gate copied down to eight registers. L3 aims the leaves at
150 ps at the slow corner and keeps up to 16 registers a gate. The tree's
buffers then draw 1.46 mW less and the gates 0.37 mW less, 1.84 mW in all. By domain, as
``power_breakdown.py`` traces it from each clock pad (tree is buffers, gates
and their nets' switching, in mW):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Domain
     - L0: free buffers, gated buffers, gates, tree
     - L2
     - L3
   * - line_clk
     - 471, 327, 137, 2.854
     - 271, 336, 168, 2.502
     - 243, 332, 86, 1.925
   * - sys_clk
     - 594, 374, 160, 4.642
     - 325, 518, 247, 4.243
     - 264, 448, 126, 3.004
   * - ring_clk
     - 47, 0, 0, 0.123
     - 29, 52, 23, 0.102
     - 30, 53, 12, 0.084
   * - all, with tck and ``pkt_clk``
     - 1,844 buffers and gates 297, 7.633
     - 1,591 and 438, 6.862
     - 1,413 and 224, 5.027

The wire, the switching of the clock nets, fell from 3.72 mW (L0) to
2.70 mW (L3). ``tck`` stands still in the workload.

Two settings were tried and not kept. With 64 registers a gate, the gated
branches took the system clock's insertion to 3.67 ns after routing, over
the 3.5 ns limit, where the flow's clock tree report stopped the run; with 16
it stayed within 0.1 ns of the copies of eight. On release 1.3's RTL, 64
registers a gate with the library's slew gave a core of 30.29 mW against
30.00 mW with copies of eight, since the tree grew more than the gates shrank.

What was not done
-----------------

These runs judged power alone, with no timing sign-off; the record run r25
times the layout of L3 with sizing added. The breakdown's by-unit rows
include the registers of the spares (tied, 64 to 74 in each run).
