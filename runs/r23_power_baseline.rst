r23: release 1.3's power in release 2.0's window
================================================

Release 2.0 is judged on its power under steady traffic. The locked limits
(``signoff/rapla_frm_2_0.limits.toml``) run the workload (test=workload) on
the final netlist in mode func at the typical corner, count the activity from
500,000 to 1,375,000 ns (frames 4 to 11), and set two goals: ``power_mw`` at
most 118.0 mW, and ``core_power_mw``, that is ``power_mw`` less
``pad_power_mw``, at most 27.0 mW. This run measures release 1.3's layout in
that window, as the baseline against which every change of release 2.0 is
judged (*Rapla-FRM architecture*, section Release 2.0: power recovery).

The database is release 1.3's, rebuilt in this checkout and equal byte for
byte to that of the release run r22 (final DEF sha256 431e7dec40cead11...,
netlist 5a570c3a44636cea...). The run was made at 4d3335e with 4 threads::

    signoff run signoff/rapla_frm_1_3_power.toml --only power -D build=build -j 4 --out /var/cache/rapla_runs/base_power

It started at 17:24 and took 4 min 13 s, 252 s of it in the power check::

    PASS  power        5 of 5 items passed, 252 s
            note: no period was compared at tck: these clocks stand still in the workload or start inside the block
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 500000 to 1.375e+06 ns of the run's 1.53761e+06
    figures: power_mw=144.86
    SIGNOFF PARTIAL rapla_frm_1_3_power (not signed off): 1 passed; not run: lock, design, ..., goals, faults, record

The workload annotated 100% of the 118,944 pins. The goals check was not among
the checks of this run. A second run of the same configuration on the same
database, with ``--only power,goals`` and 2 threads, gave the same figures,
and its goals check failed on both power goals::

    fail power_mw: 144.86 (at most 118)
    fail core_power_mw: 30.261 (at most 27)
    SIGNOFF FAIL rapla_frm_1_3_power (not signed off): 1 passed; failed: goals; not run: ...

Its two other goal items, ``die_area_um2`` and ``bench_payload_mbps`` from the
chip's own limits, ended in errors, because the checks that measure them were
not run. Both power goals therefore fail on release 1.3, which is their
failing case:

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Release 1.3 in the window
     - Margin
   * - ``power_mw``
     - at most 118.0
     - 144.862
     - 26.862 mW over
   * - ``core_power_mw``
     - at most 27.0
     - 30.261
     - 3.261 mW over

Window and whole run
--------------------

Release 1.3's records give 104.4 mW (run r20), the average over the whole
workload run of 1,537,606 ns. The difference is the window. The first 424 us
carry no payload through the POS engine, because the framer is not yet in
frame with a normal pointer, and after frame 11 the line is drained. Outside
the window the run spends 33,744 nJ in 662,606 ns, or 50.9 mW on average.
The figures of ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Window, this run
     - Whole run, r20
   * - ``power_mw``
     - 144.862
     - 104.382
   * - ``pad_power_mw``
     - 114.601
     - 78.014
   * - ``power_mw`` - ``pad_power_mw``
     - 30.261
     - 26.368
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 58.852, 86.000, 0.010
     - 44.373, 59.999, 0.010
   * - ``macro_power_mw``
     - 4.042
     - 1.994
   * - ``workload_ns``
     - 875,000
     - 1,537,606
   * - ``workload_energy_nj``
     - 126,754
     - 160,498

Over the whole run the core would draw 26.4 mW and meet its goal without any
change, while under traffic it draws 30.3 mW.

Power by kind
-------------

``scripts/power_breakdown.py`` adds up sign-off's ``power/instances.tsv`` by
kind of cell, with the final DEF that was measured. The Makefile did not
include ``flow/power.mk`` yet, so make was given both files::

    make -f Makefile -f flow/power.mk power_breakdown BUILD=/var/cache/rapla_pwr RELEASE=1.3 \
      POWER_DIR=/var/cache/rapla_runs/base_power/power \
      POWER_DEF=build/orfs/results/ihp-sg13g2/rapla_frm/metal/6_final.def

It read the 155,820 instances and held their sums to sign-off's figures::

    Sum of all kinds: 144.862 mW, sign-off's power_mw 144.862 mW
    Sum of packet bus and other pads: 114.601 mW, sign-off's pad_power_mw 114.601 mW
    Sum of macros: 4.042 mW, sign-off's macro_power_mw 4.042 mW
    PASS power breakdown adds up to sign-off's figures

The final netlist in place of the DEF gives the same tables. The same script
on r20's power folder, with the same DEF, gives the whole run's column. Power
is in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Window
     - Whole run (r20)
   * - packet bus pads (39 ``u_pad_pkt_*``, 30 mA)
     - 39
     - 35.636
     - 78.699
     - 114.335
     - 77.679
   * - other pads
     - 203
     - 0.090
     - 0.176
     - 0.267
     - 0.335
   * - flops and latches
     - 5,666
     - 14.087
     - 0.881
     - 14.972
     - 14.038
   * - clock tree buffers
     - 1,844
     - 3.416
     - 3.708
     - 7.125
     - 7.083
   * - clock gates (``sg13g2_slgcp_1``)
     - 297
     - 0.500
     - 0.008
     - 0.508
     - 0.479
   * - logic and other buffers
     - 24,996
     - 1.109
     - 2.501
     - 3.614
     - 2.774
   * - ties, antenna diodes and fill
     - 122,768
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - macros
     - 7
     - 4.014
     - 0.026
     - 4.042
     - 1.994
   * - total
     - 155,820
     - 58.852
     - 86.000
     - 144.862
     - 104.382

Leakage is 0.010 mW in all, and each total above includes its share. The
packet bus pads draw 78.9% of the power in the window: 78.7 mW switch the
board's 10 pF, and 35.6 mW are spent inside the pads. They carry 36.7 mW of
the 40.5 mW between the window and the whole run, and the macros 2.0 mW. The
clock tree is the same in both, since its clocks run through the whole
workload.

The 1,844 clock tree buffers are every buffer and inverter on a clock net:
the 1,761 ``clkbuf_*`` of the clock tree stage (6.729 mW), 74 of the line
clock's trunk along the pad bands (``line_clock_*``), 8 inverters of ``tck``
and ``u_pkt_clk_buffer``, which forwards ``sys_clk`` to the ``pkt_clk`` pad.
701 of them stand behind clock gates, mostly a root and a leaf behind each
gate, and draw 0.199 mW. Every gate copy drives 6 to 8 registers.

Flops by unit
-------------

The script traces the clock pin of each flop and latch back through the clock
tree buffers. A flop is gated when the trace ends at a clock gate's output,
free when it ends at a clock pad, and tied when a tie cell holds its clock
pin. The 5,666 flops and latches are the 5,589 registers of synthesis, 8
lockup latches and 69 unused spare flops, whose clock pins are tied (the used
spare, ``spare_28_dff0``, is release 1.3's register). 2,369 are gated: 2,368
registers and the lockup latch ``scan_lockup_6_0``, which sits on a gated
clock of ``u_es_ram1``. A free flop draws 4.27 uW on average (median 4.29
uW), a gated one 0.51 uW (median 0.13 uW). The 15 units with the most flop
power, with power in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Gated
     - Free
     - Flop power
     - Free flops' power
   * - ``u_pos_core.u_pkt_write``
     - 430
     - 0
     - 430
     - 2.041
     - 2.041
   * - ``u_pos_core.u_hdlc_delin``
     - 209
     - 0
     - 209
     - 1.274
     - 1.274
   * - ``u_line_core.u_frm_bip``
     - 865
     - 768
     - 97
     - 1.114
     - 0.346
   * - ``u_line_core.u_frm_align``
     - 227
     - 0
     - 227
     - 1.060
     - 1.060
   * - ``u_pkt_core.u_pkt_read``
     - 238
     - 0
     - 238
     - 0.963
     - 0.963
   * - ``u_es_read``
     - 157
     - 0
     - 157
     - 0.743
     - 0.743
   * - ``u_pos_core.u_fcs_check``
     - 104
     - 0
     - 104
     - 0.643
     - 0.643
   * - ``u_line_core.u_es_write``
     - 152
     - 0
     - 152
     - 0.640
     - 0.640
   * - ``u_pkt_core.u_stats``
     - 1,086
     - 1,024
     - 62
     - 0.625
     - 0.292
   * - ``u_line_core.u_ptr_interp``
     - 139
     - 0
     - 139
     - 0.533
     - 0.533
   * - ``u_line_core.u_spe_extract``
     - 113
     - 0
     - 113
     - 0.481
     - 0.481
   * - ``u_line_core.u_frm_descramble``
     - 87
     - 0
     - 87
     - 0.472
     - 0.472
   * - ``u_pos_core.u_pos_descramble``
     - 78
     - 0
     - 78
     - 0.468
     - 0.468
   * - ``u_mbist_sys``
     - 105
     - 0
     - 105
     - 0.455
     - 0.455
   * - ``u_pkt_core.u_regs_sys``
     - 98
     - 0
     - 98
     - 0.422
     - 0.422
   * - all 39 units and the top level
     - 5,666
     - 2,369
     - 3,228
     - 14.972
     - 13.774

Besides ``u_frm_bip`` and ``u_stats``, only ``u_line_core.u_regs_line`` (256
of 331) and the capture registers of the seven macro wrappers are gated
today. The registers that hold through steady traffic draw as follows:
``u_mbist_sys`` and ``u_mbist_line`` 0.718 mW together, ``u_sys_target`` and
``u_line_target`` 0.553 mW, ``u_pkt_core.u_regs_sys`` and
``u_line_core.u_regs_line`` 0.676 mW, ``u_ring_if`` 0.242 mW. ``u_jtag_tap``
draws nothing, since ``tck`` stands still in the workload.

Packet bus drivers
------------------

``scripts/pad_edges.py`` interpolates the kit's I/O Liberty tables
bilinearly at the board load of 10 pF and an input edge of 0.25 ns at
``c2p``::

    make -f Makefile -f flow/power.mk pad_edges BUILD=/var/cache/rapla_pwr RELEASE=1.3

The edge at ``c2p`` was timed on release 1.3's final netlist with the flow's
SPEF at the typical corner, in OpenSTA, with the four clocks on their pads
and 10 pF on the packet bus ports. The 38 data and control pads see 0.25 to
0.56 ns on a rising edge (median 0.26 ns) and 0.20 to 0.44 ns on a falling
one (median 0.21 ns), and ``pkt_clk`` sees 0.05 ns. Across 0.05 to 0.56 ns
the delays move by at most 0.23 ns (slow corner) and the output edges and
energies hardly at all. The 30 mA pad is release 1.3's, the 16 mA pad that of
release 2.0. Delays run from ``c2p`` to ``pad``, edges from 10% to 90%, and
the energy is the pad's own per edge, from every supply:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pad
     - Delay rise / fall (ns)
     - Edge rise / fall (ns)
     - Energy rise / fall (pJ)
   * - slow
     - ``sg13g2_IOPadOut30mA``
     - 4.17 / 3.91
     - 2.44 / 2.54
     - 7.6 / 29.5
   * - slow
     - ``sg13g2_IOPadOut16mA``
     - 4.33 / 4.05
     - 3.75 / 3.55
     - 4.8 / 6.8
   * - typical
     - ``sg13g2_IOPadOut30mA``
     - 2.60 / 2.21
     - 1.62 / 1.67
     - 9.7 / 39.6
   * - typical
     - ``sg13g2_IOPadOut16mA``
     - 2.67 / 2.28
     - 2.45 / 2.26
     - 6.0 / 8.8
   * - fast
     - ``sg13g2_IOPadOut30mA``
     - 1.89 / 1.47
     - 1.18 / 1.22
     - 12.1 / 52.7
   * - fast
     - ``sg13g2_IOPadOut16mA``
     - 1.90 / 1.51
     - 1.73 / 1.61
     - 7.4 / 11.5

At the typical corner this confirms 9.7 and 39.6 pJ for the 30 mA pad and
6.0 and 8.8 pJ for the 16 mA pad. The 16 mA pad is 0.16 ns slower at the
slow corner and its rising edge 1.31 ns longer. 10 pF lies above the
Liberty ``max_capacitance`` of both pads at every corner (2.10 to 9.69 pF)
but inside their tables, which reach 30 pF. If the pads switch rising and
falling edges alike, the energy ratio, 14.8 against 49.3 pJ a cycle of two
edges, takes the 35.6 mW inside the packet bus pads to about 10.7 mW, a
saving of about 25 mW. This is an estimate from the tables, not a run.
Together with the unchanged switching of the load it leaves about 120 mW, so
the ``power_mw`` goal also needs the core's savings.

Failing cases
-------------

``make power_breakdown_fails`` runs the script on a copy of the power file cut
in mid-line at four fifths of its lines, and on a copy in which one instance
names a cell that has no model. Both stop with exit code 1 and write no
table::

    FAIL .../cases/cut/power/instances.tsv, line 124657 cannot be parsed (the line is cut off): _23965_ sg13g2_a22oi_1 1.470496120703490
    FAIL 31,165 instances of the netlist have no power line, e.g. _23965_
    FAIL all kinds give 1.0665 mW, sign-off's power_mw is 144.8618 mW
    FAIL instance ANTENNA_1 of cell sg13g2_unknown_1 is unclassified: no Liberty model and not a pad ring cell
    power breakdown failed on the cut file and the unknown cell as it must

``make pad_edges_fails`` asks for 40 pF and for a pad that the kit lacks::

    FAIL slow: sg13g2_IOPadOut30mA: load 40 lies outside the table's 2 to 30
    FAIL slow: no cell sg13g2_IOPadOut12mA in sg13g2_io_slow_1p08V_3p0V_125C.lib
    pad edge table failed on the load beyond the tables and the missing cell as it must

Not checked
-----------

Glitch power is left out, as sign-off's note says. The goals check of the
baseline run itself was not run, and its verdict comes from the second run.
The breakdown finds a clock gate only as ``sg13g2_slgcp_1`` or another cell
that the Liberty marks as a clock gate, and stops its trace at any other
logic on a clock net; in mode func no such cell lies on a clock net of this
layout. The edge at ``c2p`` comes from the flow's SPEF, not from sign-off's
own extraction.
