r01: first synthesis and the number of statistics counters
==========================================================

The whole chip was synthesized at the slow corner (1.08 V, 125 C) with the SRAM
and pad Liberty, the technology LEF for the wire estimate, every register of the
RTL kept and the instantiated clock gates kept (``make synth``). The cell count
is taken from the written netlist (``build/synth/cell_count.txt``). Logic cells
leave out buffers, tie cells, pads and macros.

.. list-table::
   :header-rows: 1

   * - ``STAT_COUNTERS``
     - All cells
     - Logic cells
     - Flops
   * - 24 (RTL of e4b4cca)
     - 23,091
     - 21,567
     - 5,294
   * - 32 (commit c50fe16)
     - 24,470
     - 22,825
     - 5,582

A counter costs about 172 cells, so no setting in the accepted range of 16 to
32 reaches the planned 31,000. The largest, 32, comes nearest and is the one
built. The placed design holds 28,460 standard cells with 24 counters once the
placer's buffers, ties and the scan flops are in (r02), and the clock trees and
hold repair will add more.

The synthesis estimate for 32 counters misses the 10 ns clock by 0.24 ns
(FLOW-040 in ``build/synth/synth.log``), on the ripple adders that the
synthesis builds for the counters while it has time to spare. Placement
closes it (r02).

What was not checked here: timing of any clock but ``sys_clk`` in the
synthesis estimate, and the equivalence of this netlist, which the CI flow
proves (``make equivalence``).
