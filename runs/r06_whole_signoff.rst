r06: the first whole sign-off run
=================================

The whole sign-off command ran on the routed, sealed and filled GDS of a clean
build of the layout (``make synth place cts grt route finish gds``, then
``signoff run signoff/rapla_frm.toml --record``, 8 threads, 42 minutes), in all
five modes at the slow, typical and fast corners, with the workload run's
activity for power and IR drop.

.. image:: images/r06_final.png
   :width: 500

A first attempt on an earlier build stopped in parasitic extraction on the
port pins inside the bond pads::

    error run: openroad exited with 1: [ERROR ODB-0420]
    tmg_conn::detachTilePins: tilepin inside iterm.

so no timing, power or IR check ran, and the routing check found 81 ports on
TopMetal2, above the Metal5 limit. Each signal port now has one Metal5 pin
across the joint of its bond pad and pad cell (``flow/scripts/port_pins.tcl``),
and the run below is on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Setup slack, worst of five modes and three corners
     - +0.731 ns (func, bist and jtag at the slow corner)
   * - Hold slack, worst
     - +0.110 ns (every mode at the fast corner)
   * - Scan shift, setup and hold
     - +2.207 ns and +0.110 ns
   * - Power at the workload
     - 104.8 mW, of which 78.0 mW in the pads' drivers
   * - Static IR drop
     - 0.145% (1.74 mV), limit 1.6%
   * - Throughput (``bench_payload_mbps``)
     - 2,396.2 Mb/s, goal 2,396
   * - Coverage
     - 98.5% of lines, 94.3% of branches
   * - Mutants caught
     - 86.7% of the main draw, 80% in control logic
   * - Router violations, LVS
     - 0, 23 of 23 items
   * - Placed cells, utilization
     - 33,223, 43.3%

Checks that passed: lock, design, size, structure, bench, equivalence, rtl,
crossings, coverage, mutants, gatesim, placement, antenna, grid, macros,
routing, parasitics, corners, slack, clocks, sdc, constrained, exceptions,
power, ir, lvs and goals. The run's verdict line said FAIL only because the
open-items list still named checks that now pass; those rows are removed.

Two misses remain, both in signoff/pending:

- drc: 418 markers, all in fill near the die's east edge::

      fail rule/GFil.d: 417 of '5.9. GFil.d : Min. GatPoly:filler space to
      Activ, GatPoly, Cont, pSD, nSD:block, SalBlock is 1.1 um' at
      (2573.30, 1304.50) ...
      fail rule/AFil.c1: 1 of '5.6. AFil.c1 Min. Activ:filler space to Activ
      is 0.42 um' at (2565.65, 2561.00)

  The flow's own Activ and GatPoly fill reaches too close to the seal ring
  and the pad cells on that side.
- electrical: ``tdo``'s tri-state pad sees 10.25 pF where its tables end at
  10 pF, in every mode and corner.

The project's own checks on this final netlist (``make netlist_sims`` with the
final ``6_final.v``): scan shift passed through all 16 chains (344 or 345
flops, pattern after exactly the chain length) and failed on a cut and a
swapped chain; BIST read 0x0015 through the TAP and 0x04bf with stuck cells in
two macros; the four-state run passed 6,210 checks over 6.3 us and failed on
registers without a reset. The clock tree check passed at both corners.
