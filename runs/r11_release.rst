r11: mirrored IOVDD pads and the release
========================================

The kit's rule deck, run in full on the GDS of r10, found 164 Cnt.b markers
(contact spacing, 0.18 um) in the pad ring, which sign-off does not see
because it reads no contact inside a pad. Counted at their places in the die
they are 123, 41 at each of three abutments: ``u_pad_iovdd_south``,
``u_pad_iovdd_north`` and ``u_pad_iovdd_east``, each against the
``u_pad_iovss_*`` pad beside it. The deck reports its markers by cell
variant, four variants of 41, and a KLayout space check at each abutment of
the ring found the 123. The r05 layout, with a filler between every two pads,
had none.

Cause
-----

``sg13g2_IOPadIOVdd`` has contacts 0.085 um inside one of its sides. A
neighbour with contacts 0.09 um inside the facing side leaves 0.175 um. A
KLayout sum over the kit's own cell views, two pads side by side, gave the
pairs that break the rule (pad on the left as drawn, then the pad on its
right):

.. list-table::
   :header-rows: 1

   * - Left pad
     - Right pads that give Cnt.b markers
   * - ``sg13g2_IOPadIOVdd``
     - In 41, Vdd 83, Vss 41, IOVdd 111, IOVss 41
   * - ``sg13g2_IOPadVdd``
     - Vdd 83
   * - every other pad
     - none

An ``sg13g2_IOPadIOVdd`` mirrored about its vertical axis gave no marker
against In, Out30mA, Vss or IOVss on either side. Its LEF allows the mirror
(``SYMMETRY X Y R90``). A 1 um filler beside each pad would also clear them,
but the die would grow to 2,562 um, over the specification's 2,560 um.

Fix
---

``pad_ring.tcl`` places every ``sg13g2_IOPadIOVdd`` mirrored (``place_pad
-mirror``). The three pads are then FN on the south edge, S on the north and
FE on the east, and their bond pads follow. Nothing else moved: a rebuild from
synthesis gave the same netlist and a DEF that differs only in the six
orientations, and the ECO ended as in r10 (+0.337 ns setup and +0.112 ns hold
in the layout's own timing). The kit's contact table on the pad ring of that
layout (every pad, corner and filler, the core left out)::

    python3 .../run_drc.py --path=ring_only.gds --topcell=rapla_frm --table=cont
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The committed pinout and chain description were written again from that
layout under run r11. They differ from those of r10 in their first line only.

Release run
-----------

``make signoff`` ran with the release bars from a clean clone of 589a3aa, next
to a copy of the locked limits, with an empty build folder, at 6 threads::

    make signoff LAYOUT_RUN=r11 THREADS=6 SIGNOFF_FLAGS=--release

It took 63 minutes 54 seconds, and every step ended with exit code 0. The
verdict, with the record check against the figures of r10 in
``runs/signoff.csv``::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  lvs          22 of 22 items passed, 1884 s
    PASS  drc          3 of 3 items passed, 2234 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm: 31 passed; not applicable: frozen, levels, faults

Every figure equals that of r10: setup +0.668 ns and hold +0.098 ns worst
over the five modes and three corners, 104.4 mW, IR drop 0.146%, 33,091
placed cells, 0 DRC markers, and the same slack in each mode and corner as in
the table of r10. The netlist simulations and the clock tree check gave the
same results as in r10::

    scan: 16 of 16 chains passed
    four state: PASS, outputs known and at rest in 6210 checks over 6.3 us
    tap: PASS
    bist: result 0x0015: done 1, fail 0, line done 1, line failed 0, system done 1, system failed 0, failing macros: none
    line_clk    2204     2.718     2.991     2.888     0.273
    sys_clk     3100     2.515     2.799     2.612     0.284
    Clock tree check: every clock within its limits at the slow corner.

and each failed on its bad input. The layout picture in the README is drawn
from this run's final DEF.

The kit's extra rules
---------------------

The kit's deck with its extra rules ran once, on the GDS of r10, in the
background while r10, its release run and this run went on (``run_drc.py
--mp=2`` without ``--disable_extra_rules``). That GDS differs from this run's
only in the three mirrored pads. 37 of its tables finished. The pin table and
the maximal rule set, which holds the extra rules and ran on one process, were
still running after 3 hours 27 minutes and were stopped then, to leave the
cores to this run. The finished tables found:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Place, and what became of them
   * - Cnt.b
     - 164
     - the IOVDD pads' abutments, fixed in this run (above)
   * - Pad.fR, Metal2 to TopMetal2
     - 1,178
     - every bond pad against its pad cell, a recommended spacing inside the
       kit's cells, as in r05; sign-off does not count them
   * - metal1_pin_Offgrid
     - 2,528
     - Metal1 pin shapes off the grid, as in r05, which found them inside the
       1024x32 SRAM and the 30 mA output pads; kit cells, not changed here

The extra rules of the maximal set have therefore not been judged on either
GDS.
