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
     - the kit's rule deck on the final GDS
     - about 40 minutes

Detailed routing ended with no violation after seven iterations, and its antenna
repair left none. Each signal pad meets its bond pad only edge to edge, which the
extraction reads as an open net, so a short Metal5 wire now joins the two across
their abutment (``pad_joints.tcl``). Timing after routing is taken from
extracted parasitics, written as SPEF and read back for both corners.

The routed design met setup at both corners, and hold at both corners, but 0.079 ns
of hold at the fast corner into the SRAM inputs was below the 0.1 ns margin. The
ECO (``make eco``, ``flow/scripts/eco.tcl``) repairs hold below that margin on the
routed database, lets the router rewire the 435 nets that it touched, and writes
the result as the filled database of the final variant::

    ECO before: worst setup slack 0.131 ns, worst hold slack 0.079 ns
    ECO after: worst setup slack 0.132 ns, worst hold slack 0.112 ns

Worst slack per clock on the final database, extracted, in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - ``line_clk``
     - +0.132
     - +4.047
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
     - +0.292
   * - ``ring_clk``
     - +9.761
     - +11.709
     - +0.472
     - +0.166
   * - ``tck``
     - +13.431
     - +17.082
     - +0.332
     - +0.112

No endpoint fails, so TNS is zero for every clock. The worst ``line_clk`` path is
scan enable (``line_data[16]``) into the line registers. It carries about 3.3 ns
of hold buffers, which the 0 ns minimum input delay of shift mode asks for
against a line clock that reaches its registers after 2.8 to 3.1 ns.

Clock trees on the final database, extracted, in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
   * - ``line_clk``
     - 2.822 to 3.086
     - 0.264
     - 1.214 to 1.315
     - 0.102
   * - ``sys_clk``
     - 2.306 to 2.496
     - 0.190
     - 0.961 to 1.061
     - 0.100
   * - ``ring_clk``
     - 1.916 to 2.006
     - 0.090
     - 0.825 to 0.863
     - 0.038
   * - ``tck``
     - 2.153 to 2.246
     - 0.093
     - 0.916 to 0.951
     - 0.034

``pkt_clk`` leaves its pad 5.915 ns (slow) and 2.569 ns (fast) after the edge at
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
1.1 um from every cell outline and from the seal ring; metal squares of 1.6 um
at a 2.05 um pitch keep 0.42 um from the layer's metal.

A first version of the own fill put tiles too near the shapes of the seal ring
that lie inside its own edge (1 AFil.c1 and 420 GFil.d markers). The tiles now
keep 1.1 um from every shape of the seal ring. The rule check of a GDS with
that fill had not finished when this record was written, so its column below
is empty; the sign-off run r06 was made on a GDS from before this change and
still shows those markers.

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
     - not measured yet
   * - Density (AFil.g, GFil.g, M1 to M5 Fil.h, M2.j)
     - 33
     - not measured yet
   * - Fill spacing (AFil, GFil)
     - 0
     - not measured yet
   * - Pad.fR, the kit's bond pad against its I/O cell
     - 1,178
     - not measured yet
   * - Metal1 pin off grid, inside the kit's ``sg13g2_Clamp_P15N15D``
     - 2,528
     - not measured yet
   * - Others
     - 0
     - not measured yet

Not checked here: LVS, the kit's extra rules, the strict antenna deck, static IR
drop and the sign-off command itself.
