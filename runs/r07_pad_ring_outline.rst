r07: the pad ring's minimum outline
===================================

The specification's pad ring had a 2 um filler in each of the 25 gaps along an
edge, which widened the die to 2,610 um for no function. With the 24 pads of a
full edge abutting between the corners, the ring gives

   2 x (70 + 70 + 180) + 24 x 80 = 2,560 um,

and the bond pads stand 10 um apart. The west edge's 23 pads keep even spacing
with I/O fillers of 3 or 4 um. The core, about 62 um inside the pads and on the
row and site grid, is 1,795.68 x 1,795.50 um (``flow/config.mk``). The
floorplan check now holds the die to the ring's minimum within 1 um and fails
on the old outline (``make check_floorplan_fails``, on ``floorplan_bad.def`` at
2,610 um)::

    FAIL die of 2610 um is not the pad ring's minimum of 2560 um

The layout was rebuilt from synthesis at 6 threads (``make synth place cts grt
finish gds``, about 10 minutes to the filled GDS) and went through one whole
sign-off run (``signoff run signoff/rapla_frm.toml --record``, 8 threads, 47
minutes), at commit 47e33ec with the scan enable constraint below.

Pad supply straps
-----------------

The first floorplan stopped in the power grid::

    [ERROR FLW-0511] No room for a supply strap between 1052000 and 1108000.

On the abutting ring a VSS mesh stripe on TopMetal2 fell inside the 56 um
window of ``u_pad_vdd_east``, next to the ring's own VSS joint to that pad, so
no 16 um strap fitted between them. ``pad_supply.tcl`` now narrows a strap one
micron at a time, down to 10 um, where the other net leaves less room. Only that
pad's strap narrowed, to 12 um. IR drop stayed at 0.142% (below).

Scan enable
-----------

The worst ``line_clk`` path of r05 was scan enable (``line_data[16]``) into the
line registers, with about 3.3 ns of hold delay. It is the same on the new
outline before the change below (``flow/scripts/report_scan_enable.tcl``, run on
the final database)::

    0.925    6.725 v line_data[16] (in)
    1.424    8.150 v u_pad_line_data_16.u_cell/p2c (sg13g2_IOPadIn)
    0.225    8.375 v hold9221/X (sg13g2_buf_1)
    ...
    0.632   10.085 v hold8518/X (sg13g2_dlygate4sd3_1)
    0.170   10.255 v _19495_/X (sg13g2_and2_2)
    0.191   10.446 v scan_enable_tree_3_0/X (sg13g2_buf_8)
    ...
   14.170   data arrival time
    0.490   slack (MET)

The tree report counts every cell between the pad and the scan pins (SCE of
5,812 flops and clock gates before, 5,813 after):

.. list-table::
   :header-rows: 1

   * - Cells on the scan enable
     - Before
     - After
   * - the stitcher's tree (``scan_enable_tree_*``, buf_4 and buf_8)
     - 799
     - 799
   * - hold delay (``hold*``)
     - 18
     - 10
   * - repair buffers (``rebuffer*``)
     - 147
     - 120
   * - fan-out, slew and capacitance buffers
     - 620
     - 626
   * - all, with the test mode gate
     - 1,585
     - 1,556

The hold delay sits at the root, between the pad and the tree, where all scan
pins share it. Ten to eighteen cells are all that the 0 ns minimum input delay
of shift costs against a line tree of about 2.9 ns. Retiming scan enable in each
domain would add a flop in each of three domains, change the tester's protocol
(scan enable one shift cycle ahead) and change the frozen RTL, to save those few
cells. Placing the buffering elsewhere would gain nothing, since it is already
shared. The decision is to keep scan enable untimed by flops and its hold delay
at the root.

What the path did show is a constraint of the layout alone. The layout's SDC
timed ``line_data[16]`` into the line registers' scan pins at the functional
line period with the functional 5.8 ns input delay, which no mode needs: every
mode but shift holds scan enable low, and shift has 40 ns. It now gets the
shift budget there, as it already had into the system and ring domains, while
the bit's own capture register keeps the functional period
(``flow/constraints/rapla_frm.sdc``). That took 368 cells from the layout
(32,964 against 33,332) and moved the worst ``line_clk`` setup of the layout's
own report from +0.490 to +1.451 ns. The tree itself kept its shape, so most of
its fan-out buffers come from the stitcher's leaves and not from timing.

Sign-off on the new outline
---------------------------

The whole run gave SIGNOFF OPEN, with 28 checks passing and ``drc`` open on
one rule::

    OPEN  drc          3 of 4 items passed, 2808 s
        fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
        note: not counted: 1178 markers inside black boxes, where a bond pad meets its I/O cell
    SIGNOFF OPEN rapla_frm (not signed off): 28 passed; open: drc

The GFil.d and AFil.c1 markers of r06 are gone with the fill that keeps 1.1 um
from the seal ring's device layers. The die has 6.8% less area than before,
while the pad ring and its bond pads, which take no fill, keep theirs, so global
GatPoly density fell to 14.842% (972,683 um2), 0.158 points short. The fill's
GatPoly bars are now 2.0 um wide instead of 1.4 um (``gds_fill.py``), which
the kit allows up to 5 um.

``tdo`` now drives 9.5 pF and the electrical check passes (46 of 46 items), so
its pending row is removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (2,610 um)
     - r07 (2,560 um)
   * - Setup slack, worst
     - +0.731 ns
     - +0.619 ns (func, bist and jtag, slow corner)
   * - Hold slack, worst
     - +0.110 ns
     - +0.102 ns (fast corner)
   * - Placed cells, cell area
     - 33,223, 629,991 um2
     - 32,974, 621,704 um2
   * - Utilization of the core
     - 43.3%
     - 45.6%
   * - Power at the workload
     - 104.8 mW
     - 104.4 mW
   * - IR drop
     - 0.145%
     - 0.142%
   * - Wire length
     - not recorded
     - 2.53 m
   * - DRC
     - 418 markers
     - GFil.g global density 14.842%

After this run the hand-off read-back found the last buffer of the line clock
trunk driving nothing (``line_clock_trunk_10``, a buf_16 at the trunk's far end
beyond every band cluster). ``line_clock_trunk.tcl`` now removes such buffers.
The layout with that change and the wider GatPoly bars is the one signed off in
r10.
