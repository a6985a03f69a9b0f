r26: release 2.0's record run
=============================

Release 2.0 was laid out from its RTL and signed from a clean clone of
029e7c1, next to a copy of the locked limits, with an empty build folder and
6 threads::

    make signoff LAYOUT_RUN=r26 THREADS=6 SIGNOFF_FLAGS=--record

The build rebuilt releases 1.0 to 1.3 on the way, each equal to the
checksums of its release build, and release 1.3's check stopped on a moved
spare pin as it must. Sign-off gave::

    SIGNOFF PASS rapla_frm_2_0: 31 passed; not applicable: levels, faults, record

with the kit's extra rules in the rule deck (0 markers). ``--record`` wrote
15 figures to ``runs/signoff.csv``. The layout is that of the build made
before it from the same sources (final DEF sha256 942b3f2e00558563...,
netlist 9c0bfdc93540c22f...), on which the hand-off views and the stricter
antenna deck ran.

.. image:: r26_layout.png

Power
-----

Sign-off's power check in frames 4 to 11 (500 to 1,375 us) of test=workload,
mode func, typical corner, and its goals::

    die_area_um2: 6.5536e+06 (at most 6.5536e+06)
    bench_payload_mbps: 2396.2 (at least 2396)
    power_mw: 114.31 (at most 118)
    core_power_mw: 24.679 (at most 27)

By kind, with ``make power_breakdown`` on the run's power folder, against
release 1.3 (r23) and the layout without sizing (r24, L3), in mW:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Kind
     - Release 1.3 (r23)
     - L3 (r24)
     - Release 2.0 (r26), cells
   * - packet bus pads
     - 114.335
     - 89.370
     - 89.368 (39)
   * - other pads
     - 0.267
     - 0.278
     - 0.265 (203)
   * - flops and latches
     - 14.972
     - 11.809
     - 11.843 (5,677)
   * - clock tree buffers
     - 7.125
     - 4.637
     - 4.747 (1,403)
   * - clock gates
     - 0.508
     - 0.389
     - 0.391 (224)
   * - logic and other buffers
     - 3.614
     - 3.512
     - 3.658 (24,186)
   * - macros
     - 4.042
     - 4.039
     - 4.040 (7)
   * - total
     - 144.862
     - 114.034
     - 114.312 (155,293)

Over the whole workload run, the figure that releases 1.0 to 1.3 quoted, the
chip draws 81.7 mW against release 1.3's 104.4 mW
(``signoff run signoff/rapla_frm_2_0_run.toml --only power`` on the same
layout). The sizing pass after the clock trees gained nothing measurable: the
core is 0.29 mW above L3's, about what a new build of the trees moves on its
own (0.27 mW between r23 and r24's L1, with the core's logic unchanged).

Timing against release 1.3
--------------------------

Worst slack by mode and corner, in ns, from sign-off's slack check of this run
and of release 1.3's release run r22:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Mode
     - Corner
     - Setup 1.3 (r22)
     - Setup 2.0 (r26)
     - Hold 1.3 (r22)
     - Hold 2.0 (r26)
   * - func
     - slow
     - +0.668
     - +0.640
     - +0.222
     - +0.327
   * - func
     - typical
     - +3.055
     - +3.021
     - +0.160
     - +0.189
   * - func
     - fast
     - +3.823
     - +3.785
     - +0.086
     - +0.110
   * - shift
     - slow
     - +1.742
     - +0.998
     - +0.300
     - +0.327
   * - shift
     - typical
     - +3.991
     - +3.811
     - +0.163
     - +0.189
   * - shift
     - fast
     - +4.389
     - +4.285
     - +0.086
     - +0.110
   * - capture
     - slow
     - +1.462
     - +0.998
     - +0.222
     - +0.327
   * - capture
     - typical
     - +2.888
     - +2.742
     - +0.160
     - +0.189
   * - capture
     - fast
     - +3.670
     - +3.617
     - +0.086
     - +0.110
   * - bist
     - slow
     - +0.668
     - +0.640
     - +0.222
     - +0.327
   * - bist
     - typical
     - +3.055
     - +3.021
     - +0.160
     - +0.189
   * - bist
     - fast
     - +3.823
     - +3.785
     - +0.086
     - +0.110
   * - jtag
     - slow
     - +0.668
     - +0.640
     - +0.222
     - +0.327
   * - jtag
     - typical
     - +3.055
     - +3.021
     - +0.160
     - +0.189
   * - jtag
     - fast
     - +3.823
     - +3.785
     - +0.086
     - +0.110

The worst setup path is a packet buffer read into the bank arbiter
(+0.640 ns, bist and func modes), 28 ps less than release 1.3's, and above the
0.3 ns that sizing keeps. The worst hold is +0.110 ns at the fast corner, on
a synchronizer of the TAP. The packet bus output setup is +1.651 ns in func
mode with the 16 mA pads (+1.699 ns in release 1.3), and +1.160 ns in
capture, where ``pkt_data[14]`` shows a chain end; output hold is +0.343 ns.

Clock trees
-----------

The flow's clock tree report on the final database, slow corner, from the
pad:

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Clock
     - Sinks
     - Insertion 2.0 (1.3), ns
     - Skew 2.0 (1.3), ns
     - Limit
   * - line_clk
     - 2,202
     - 2.941 (2.991)
     - 0.298 (0.272)
     - 3.5 ns, 0.6 ns
   * - sys_clk
     - 3,101
     - 2.563 (2.800)
     - 0.194 (0.285)
     - 3.5 ns, 0.6 ns
   * - ring_clk
     - 229
     - 2.504 (1.986)
     - 0.229 (0.095)
     - 3.5 ns, 0.6 ns
   * - tck
     - 73
     - 2.396 (2.038)
     - 0.256 (0.124)
     - 3.5 ns, 0.6 ns

Sign-off's clocks check passed (70 items); the largest slew at a register
clock pin is 92.8 ps at the typical corner, against a limit of 150 ps. The
ring and JTAG trees are later than in release 1.3, since the slower leaves
add a little at each level and their registers now sit partly behind gates.

Frozen, IR and the rest
-----------------------

The frozen check started from release 1.3's final DEF, rebuilt and held to
r22's checksums::

    ports: 0 changes
    pins: 0 changes
    pin_order: 0 changes
    outline: 0 changes

Static IR drop at the windowed power::

    drop/VDD: 0.13367 % (at most 1.6), 1.6 mV at clkbuf_leaf_150__00426_ (1085.35, 1172.08)
    drop/VSS: 0.13775 % (at most 1.6), 1.65 mV at _21042_ (1105.18, 1039.24)

Mutants: 28 of 30 and 16 of 20 caught. The six survivors (18, 29, 91, 95, 97
and 107) are the changes of release 1.3's survivors 19, 29, 92, 97, 99 and
107. Coverage 98.59% of lines and 96.98% of branches. The bench took 29.3 s
of RTL simulation in all.

After sign-off the same make ran the pad order check, the scan shift through
all 16 chains (6 lockup latches, the BIST wait register in chain order), BIST
with its faults, BIST with ``line_clk`` stopped and release 1.2's netlist as
its failing case, the TAP and four-state runs, the clock tree check, the
power breakdown and the pad edge table, each with its failing case.

The stricter reading of the kit's antenna deck found no marker in its 31
categories on this run's GDS (15 min 41 s). ``make handoff handoff_check
handoff_check_fails`` ran on the same layout: the abstract LEF is byte for
byte that of releases 1.0 to 1.3 (sha256 0eb648864cac6daf...), and each broken
view failed the read-back. The board read-back of the models, slow corner::

    group       setup      hold
    line_clk    3.087     2.236
    ring_clk   15.895     1.680
    tck        15.798     1.158
    pkt_clk     1.731     1.347

What was not run
----------------

- Release 2.0 gates no register of the elastic store reader (see the
  README's open items).
- The two windows at the end of a line run (review case M5) are not tested.
- The kit's maximal rule set was not run whole; sign-off's extra rules cover
  it in parts.
