r04: global route and the elastic store channels
=================================================

Global routing (``make grt``, 21 s) runs on Metal2 to Metal5 with the tracks on
the cells' grid (0.48 um columns, 0.42 um rows, ``flow/scripts/tracks.tcl``),
repairs the design and timing on its parasitics, and repairs antennas.

With the closing notes' layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above) and the elastic store row of r02, 70 um from the west edge of the core,
the first global route ended with 1,699 gcell edges over the adjusted capacity
by 4,984 tracks. Read by place, the congestion report put 70% of that excess in
the gap between the west end of the row and the pad band (x 380 to 500 um,
y 700 to 900 um), and the rest at the east end of the row and in the 10 um gap
between its two macros. All of it was vertical. The macros block Metal2 and
Metal4 over their area, and the wires from the line logic to everything north of
the row, the some 300 nets of the two macros' port A with its BIST pins among them, had only
these gaps to pass. A trial route with adjustments of 0.5 and 0.4 on Metal2 and
Metal3 still left 171 edges with more wires than free tracks, near
(446, 806) um.

The row is now centred in the core with a 100 um channel between its macros
(``macro_place.tcl``), so that the wires pass it at both ends and in the middle.
A 50 um channel left 385 edges over by 709 tracks, concentrated at the channel's
mouth. With 100 um, the excess fell to 336 tracks, all at the south mouth of the
channel (1,250 to 1,350 um, 700 to 750 um). Adjustments of 0.3 on Metal2 and
Metal3 and 0.15 on Metal4 and Metal5, set just before global routing
(``grt_prepare.tcl``) so that the placer keeps its own, took that down to 8
gcell edges over their adjusted capacity, by 8 tracks in all, each with free
tracks left. The tightest area, (1267.2, 705.6) to (1296.0, 734.4) um, is at
102% of what detailed routing can fill, and no part of the die is above 100%
(the router's lines are in ``tools/README.rst``).

No edge has more wires than tracks, so detailed routing was started from here.

.. image:: images/r04_global_route.png
   :width: 500

.. list-table::
   :header-rows: 1

   * - Global route
     - Row at the west edge, adjustments 0.65/0.5/0.15
     - Row centred, 100 um channel, adjustments 0.3/0.3/0.15
   * - Edges over the adjusted capacity
     - 1,699 (4,984 tracks)
     - 8 (8 tracks)
   * - Edges over the real tracks
     - 0 at these adjustments, 171 at 0.5/0.4/0.15
     - 0
   * - Setup WNS, slow (line, sys, pkt_clk)
     - +0.911, +0.760, +1.459 ns
     - +0.823, +0.697, +1.540 ns
   * - Hold WNS, fast (line, sys, pkt_clk)
     - +0.104, +0.100, +0.341 ns
     - +0.102, +0.101, +0.315 ns
   * - Standard cells
     - 32,509
     - 32,848

Timing is estimated from the global routes and met at both corners with no
failing endpoint. Antenna repair at global route inserted 7 diodes. The clock tree
figures at this stage are unchanged from r03, since the report estimates them from
placement before routing is extracted.
