r10: sign-off of release 1.0
============================

This run signs off the chip on the 2,560 um die. It was made from a clean
clone of commit 542c536, next to a copy of the locked limits, with an empty
build folder::

    make signoff LAYOUT_RUN=r10 THREADS=6 SIGNOFF_FLAGS=--record

It took 59 minutes 16 seconds: synthesis to the filled GDS in about 10
minutes, the tester views, the whole sign-off run in 45 minutes, then the pad
order check, the netlist simulations and the clock tree check. Every step
ended with exit code 0.

.. image:: ../doc/layout.png
   :width: 400

A first attempt passed ``--record --release`` together and was refused after
the GDS was built::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build folder was emptied and the run above started anew. The release run
then read the record that this run wrote (below).

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  slack        105 of 105 items passed, 845 s
    PASS  electrical   46 of 46 items passed, 835 s
    PASS  clocks       70 of 70 items passed, 1776 s
    PASS  ir           2 of 2 items passed, 1516 s
    PASS  lvs          22 of 22 items passed, 1849 s
    PASS  drc          3 of 3 items passed, 2668 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: not counted: 1178 markers inside black boxes, where a bond pad meets its I/O cell
    SIGNOFF PASS rapla_frm: 30 passed; not applicable: frozen, levels, faults, record

``signoff/pending`` holds no row. The ``rebuilt`` check found
``doc/pinout.csv`` and ``doc/scan_chains.txt`` equal to the files that the
run wrote from its own final database. Those committed copies were written
from a candidate layout built from the same inputs at the same thread count;
its DEF and netlist were byte for byte equal to this run's.

Timing
------

Worst slack in ns, over setup, recovery and output paths, and over hold,
removal and output paths:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - func
     - +0.668
     - +3.055
     - +3.824
     - +0.222
     - +0.160
     - +0.098
   * - shift
     - +1.748
     - +3.991
     - +4.389
     - +0.334
     - +0.194
     - +0.101
   * - capture
     - +1.463
     - +2.889
     - +3.670
     - +0.222
     - +0.160
     - +0.098
   * - bist
     - +0.668
     - +3.055
     - +3.824
     - +0.222
     - +0.160
     - +0.098
   * - jtag
     - +0.668
     - +3.055
     - +3.824
     - +0.222
     - +0.160
     - +0.098

The worst setup path is a packet buffer read
(``u_pb_ram0.u_sram/A_DOUT[20]`` to ``u_pb_arbiter.read_data[52]``) at the slow
corner. The worst hold is a scan path through a lockup latch
(``scan_lockup_6_1/Q`` to ``u_mbist_sys.u_march.men[7]/SCD``) at the fast
corner, and in shift the write data into ``u_pb_ram3`` (+0.101 ns). The ECO
had repaired hold to a margin of 0.1 ns in the layout's own timing, which read
+0.112 ns after it. The packet bus meets its 4.5 ns output budget with +1.700
ns at the slow corner and its hold with +0.322 ns at the fast one. ``tdo`` sees
9.75 pF with its pad, inside the 10 pF of its tables.

Clock trees
-----------

From the clock pad to the registers, extracted, by ``make clock_tree_report``
on the final database (``scripts/clock_tree_report.tcl``), in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
   * - ``line_clk``
     - 2,204
     - 2.991
     - 0.273
     - 1.272
     - 0.101
   * - ``sys_clk``
     - 3,100
     - 2.799
     - 0.284
     - 1.162
     - 0.116
   * - ``ring_clk``
     - 229
     - 1.986
     - 0.095
     - 0.841
     - 0.035
   * - ``tck``
     - 73
     - 2.037
     - 0.123
     - 0.848
     - 0.047

The limits are 3.5 ns and 0.6 ns. ``pkt_clk`` leaves its pad 5.871 ns after
the ``sys_clk`` edge at the slow corner and 2.550 ns at the fast one.

Power, layout and netlist
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Power at the workload (typical corner)
     - 104.4 mW, 78.0 mW of it in the pads
   * - Static IR drop
     - 0.142% on VDD, 0.146% on VSS (1.76 mV), limit 1.6%
   * - Die, core, utilization
     - 2,560 x 2,560 um, 1,795.68 x 1,795.50 um, 45.7%
   * - Cells
     - 24,528 synthesized, 33,091 placed, 622,960 um2
   * - Wire length
     - 2.53 m, 258,950 vias, no router violation
   * - DRC
     - 0 markers from 591 rules with density (GatPoly 15.76% by a KLayout
       sum over the GDS)
   * - LVS
     - every pin and port on its net
   * - Throughput
     - 2,396.2 Mb/s
   * - Coverage, mutants
     - 98.5% of lines, 94.3% of branches; 26 of 30 and 16 of 20 mutants

Netlist simulations on the final netlist
----------------------------------------

::

    scan: 16 of 16 chains passed
    four state: PASS, outputs known and at rest in 6210 checks over 6.3 us
    tap: IDCODE 0x15246001 after Test-Logic-Reset
    tap: tdo floated in 120 cycles outside the shift states and was driven in 308 shift cycles
    tap: PASS
    bist: line engine took 10253 line_clk cycles (131.8 us) from the start toggle, 10253 expected
    bist: system engine took 102444 sys_clk cycles (1024.4 us) from the start toggle, 102444 expected
    bist: result 0x0015: done 1, fail 0, line done 1, line failed 0, system done 1, system failed 0, failing macros: none

Each of these failed on its own bad input in the same run: a cut and a
swapped chain, two registers without reset, a driven ``tdo``, a wrong IDCODE
bit and a rising-edge ``tdo``, stuck cells in two macros and a line engine
that ends early. The pad order check passed on the final DEF, and the clock
tree check failed on its broken limits.

Release run
-----------

The record of this run was committed (7ff8721), and the release run was made
on the same build in the same checkout::

    signoff run signoff/rapla_frm.toml --release -D build=build -j 6 --out build/release_run

It took 46 minutes 27 seconds and gave the same verdict with one more check::

    PASS  record       16 of 16 items passed, 0 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS rapla_frm: 31 passed; not applicable: frozen, levels, faults

The kit's extra rules
---------------------

The kit's deck was run once with its extra rules on the release GDS, in the
background while the runs above went on::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=rapla_frm.gds \
        --topcell=rapla_frm --run_dir=run --mp=2

The GDS it read was built from the same inputs as this run's, in the
candidate build, and KLayout's layout comparison found its geometry equal to
that of this run's ``rapla_frm.gds``. When this record was written, 27 of its
tables had finished, and the sealring table and the maximal rule set, which
holds the extra rules, were still running after 1 hour 50 minutes. The
finished tables found two kinds of marker:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Place
   * - Cnt.b, contact spacing 0.18 um
     - 164
     - reported by the deck for the cell variants of the I/O supply pads,
       41 each; run r11 places them at the three abutments of an IOVDD pad
       with its I/O VSS pad, where a contact 0.085 um inside the IOVDD pad
       faces one 0.09 um inside the next pad
   * - Pad.fR, recommended spacing of a bond pad to its pad cell (Metal2 to
       TopMetal2)
     - 1,178
     - at every bond pad, as in r05

Sign-off counts neither, because it reads no cut inside the kit's pads and
leaves out markers where a bond pad meets its pad cell. The Cnt.b markers came
with the abutting pads of the 2,560 um die: the r05 layout, with fillers
between all pads, had none. A 1 um filler beside each
pad would widen the die to 2,562 um, over the specification's goal of
2,560 um. Run r11 locates the markers and clears them by mirroring the IOVDD
pads.
