r05: routed chip, ECO and GDS
=============================

The chip of r04 was routed in detail, taken through the routed ECO, and
streamed to GDS with the kit's seal ring and with fill. A clean run from
synthesis to the filled GDS took about 11 minutes on 6 threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Time
   * - ``make synth``
     - synthesis
     - 9 s
   * - ``make place``
     - floorplan, pad ring, macros, grid, scan, placement
     - 61 s
   * - ``make cts``
     - clock trees and repair, with reports
     - 39 s
   * - ``make grt``
     - global route, repair, antennas, with reports
     - 21 s
   * - ``make route``
     - detailed route, antennas, fill cells, with reports
     - 36 s
   * - ``make finish``
     - routed ECO, final database, GDS merge, with reports
     - 51 s
   * - ``make gds``
     - seal ring, own fill, top metal fill
     - 403 s
   * - ``make layout_drc``
     - the kit's rule deck on the final GDS, without the extra rules
     - 63 minutes

Detailed routing ended with no violation after seven iterations, and its antenna
repair left none. Each signal pad meets its bond pad only edge to edge. After
routing, each signal port gets one Metal5 pin across that joint
(``port_pins.tcl``), which joins the two for the layout trace and keeps every port
within the signal layers. Before that, the router's extraction read these 81
nets as open and kept no parasitics. Timing after routing is taken from
extracted parasitics, written as SPEF and read back for both corners.

The routed design met setup and hold at both corners, but its 0.079 ns of hold
at the fast corner into the SRAM inputs was below the 0.1 ns margin. The
ECO (``make eco``, ``flow/scripts/eco.tcl``) repairs hold below that margin on the
routed database, lets the router rewire the 435 nets that it touched, and writes
the result as the filled database of the final variant::

    ECO before: worst setup slack 0.125 ns, worst hold slack 0.079 ns
    ECO after: worst setup slack 0.126 ns, worst hold slack 0.112 ns

Worst slack per clock on the final database, extracted, in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``line_clk``
     - +0.126
     - +4.048
     - +0.361
     - +0.134
   * - ``sys_clk``
     - +0.753
     - +6.249
     - +0.372
     - +0.133
   * - ``pkt_clk``
     - +1.647
     - +3.701
     - +1.337
     - +0.293
   * - ``ring_clk``
     - +9.755
     - +11.710
     - +0.472
     - +0.166
   * - ``tck``
     - +13.428
     - +17.083
     - +0.332
     - +0.112

No endpoint fails, so TNS is zero for every clock. The worst ``line_clk`` path is
scan enable (``line_data[16]``) into the line registers. It carries 3.6 ns of
hold delay cells at the slow corner, which the 0 ns minimum input delay of
shift mode asks for against a line clock that reaches its registers after 2.8
to 3.1 ns::

    5.800    5.800 v input external delay
    1.540    8.265 v u_pad_line_data_16.u_cell/p2c (sg13g2_IOPadIn)
    0.399    8.664 v hold8892/X (sg13g2_dlygate4sd1_1)
    0.645    9.309 v hold8110/X (sg13g2_dlygate4sd3_1)
    ...
   14.515   data arrival time
   14.641   data required time
    0.126   slack (MET)

Clock trees on the final database, extracted, in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
   * - ``line_clk``
     - 2.819 to 3.083
     - 0.264
     - 1.212 to 1.314
     - 0.102
   * - ``sys_clk``
     - 2.304 to 2.495
     - 0.190
     - 0.961 to 1.061
     - 0.100
   * - ``ring_clk``
     - 1.913 to 2.003
     - 0.090
     - 0.823 to 0.861
     - 0.038
   * - ``tck``
     - 2.150 to 2.243
     - 0.093
     - 0.915 to 0.949
     - 0.034

``pkt_clk`` leaves its pad 5.912 ns (slow) and 2.568 ns (fast) after the edge at
the ``sys_clk`` pad, through ``u_pkt_clk_buffer`` on the pad's own net. The
extracted trees are 0.6 to 0.9 ns later at the slow corner than the placement
estimates of r03, and the skew is nearly the same.

The final database holds 33,209 standard cells (629,914 um2 without fill
cells) in a core of 3,416,767 um2, 43% used with the seven macros.

.. image:: images/r05_routed_chip.png
   :width: 500

GDS
---

The flow's GDS (``6_final.gds``) has its pins on datatype 2 and their labels on
datatype 25 of each metal, as the kit's layer map has them, so no pin shapes
had to be copied. ``make gds`` adds the kit's seal ring around the 2,610 um die
(``sealring.py``) and then the fill. The kit's ``filler.py`` with ``no_activ``
left Activ at 29.4% of the die against a minimum of 35%, GatPoly at 13.2%
against 15%, and every 800 um window of the core under the 25% metal minimum
(Metal1 at 23.1%). The flow therefore fills Activ, GatPoly and Metal1 to Metal5
with its own tiles (``flow/scripts/gds_fill.py``) and leaves only the top metals
to ``filler.py``. Activ tiles of 5 um carry a GatPoly bar across them and keep
1.1 um from every cell outline and from the seal ring's device layers; metal squares of 1.6 um
at a 2.05 um pitch keep 0.42 um from the layer's metal.

The own fill took three tries, each judged by the rule deck. Metal squares at a
1.8 um pitch left Metal2 at 32.5% of the die, under the global 35%. Activ tiles
that ignored the seal ring came too near its shapes inside its own edge (1
AFil.c1 and 420 GFil.d markers, which the sign-off run r06 still shows). Keeping
1.1 um from every layer of the seal ring then kept all Activ fill out, since one
of its layers covers the die. The tiles now keep that distance from the seal
ring's device layers alone.

The first rule check of the GDS also found 9,172 TopVia2 markers (TV2.a and
TV2.b). The power grid's via arrays into the four core supply pads and their
bond pads lay on another grid than the cells' own arrays there. The final step
drops the grid's TopVia2 arrays inside supply pads and bond pads
(``final.tcl``), where the straps meet the pads' metal on their own layer.

.. list-table::
   :header-rows: 1

   * - Rule check of the GDS
     - Kit's fill, no Activ
     - Own fill, grid vias dropped
   * - TopVia2 (TV2.a, TV2.b)
     - 9,172
     - 0
   * - Density (AFil.g, GFil.g, M1 to M5 Fil.h, M2.j)
     - 33
     - 0
   * - Fill spacing (AFil, GFil, MFil)
     - 0
     - 0
   * - Pad.fR, the kit's bond pad against its I/O cell
     - 1,178
     - 1,178
   * - Metal1 pin off grid, inside the kit's SRAM and output pad cells
     - 2,528
     - 2,528
   * - Others
     - 0
     - 0

The deck's verdict on the final GDS is still a fail, on the two rows that lie in
the kit's own cells: Pad.fR, which sign-off notes and does not count, and the
off-grid Metal1 pins inside ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and
``sg13g2_IOPadOut30mA`` (sampled markers all fell in these two). No marker lies in
the flow's own wires, vias or fill.

Not checked here: LVS, the kit's extra rules, the strict antenna deck and static
IR drop; the sign-off run r06 covers LVS and IR drop on an earlier fill.
