r32: Rapla-FRM-J laid out again with the four mends
===================================================

Rapla-FRM-J carries the same four mends as release 2.1 (run r31). It was
laid out again from its RTL and signed with ``make signoff LAYOUT_RUN=r32
THREADS=6 SIGNOFF_FLAGS=--record``.

A first layout at 1173ea0 failed sign-off's crossing check, the only check
that failed on it before it was stopped::

    FAIL  crossings    17 of 18 items passed
        fail synchroniser/u_line_core.u_es_write.es_wr_gray: ... stage 1 of 2
        (u_line_core.u_es_write.g_sync_rd_gray[5].u_sync_rd_gray.stage[0]) must feed
        one flip-flop of its own clock and nothing else, and feeds scan_lockup_6_0, ...

The scan stitching had put the first stages of ``g_sync_rd_gray[1]`` and
``[5]`` side by side before a change of clock tree, so the lockup latch took
the second one's output. Its guard moved a first stage back by one flop
only, and the flop before it was a first stage too. From e137829 the nearest
flop of the same clock that is no first stage moves in behind them. The
layout at e137829 passed the crossing check (18 of 18, one stage moved, 8
lockup latches), and release 2.1's layout came out byte for byte the same
under the new rule. The flow's timing at that stage also showed a thin
bound: ``rst_n`` to ``u_es_read.read_pointer[8]`` at +0.017 ns of its
10 ns maximum delay, through 30 buffers of the placer's repairs. Sign-off's
slack check passed it.

Sign-off at e137829 gave::

    SIGNOFF FAIL rapla_frm_j (not signed off): 29 passed; failed: record; open: frozen;
    not applicable: rebuilt, levels, faults

``record`` wrote the run's 17 figures to ``runs/signoff.csv`` and failed
only because the pending row ``rapla_frm_j:record`` had nothing left under
it; the row was removed (8508242). ``frozen`` was tried again with signoff
1.6d and stops as in run r29, ``Module `rapla_frm_j' not found``, where it
reads release 2.0's final DEF under the derivative's top. It stays a
``tool:`` row, and ``make check_pins_2_0`` and ``make check_pinout``, which
passed with their failing cases, stand in. Because sign-off failed, ``make``
stopped before its later scripts; they were run by hand on the same
database, and all passed with their failing cases: the pad order, the scan
shift (16 of 16 chains), four-state, TAP (IDCODE 0x1524a001), BIST (0x0015
after 153,634 system cycles, 0x05bf and 0x027f with stuck cells in each of
the five macros, and the case with ``line_clk`` stopped), the clock tree
check, the pin check against release 2.0, the power breakdown and the pad
edge table.

.. image:: r32_layout.png
   :width: 500

Against the first pass
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (r29)
     - This run (r32)
   * - Setup, worst (func, slow)
     - +1.085 ns, the descriptor FIFO's read
     - +0.800 ns, the descriptor FIFO's read (``u_df_ram`` B_DOUT[2] to
       ``buffer_desc[1][2]``)
   * - Hold, worst (fast)
     - +0.110 ns
     - +0.113 ns, the TAP's line done synchronizer, stage 2 to the new stage 3
   * - Packet bus output setup / hold (func, slow)
     - +1.494 / +1.402 ns
     - +1.863 / +1.444 ns
   * - Clock trees, insertion / skew (slow, from the pad)
     - line 3.185 / 0.240, sys 3.056 / 0.199, ring 2.078 / 0.140, tck
       2.371 / 0.261 ns
     - line 3.104 / 0.268, sys 2.949 / 0.245, ring 2.102 / 0.104, tck
       2.487 / 0.173 ns
   * - Synthesized cells, placed cells
     - 24,568, 34,306
     - 24,550, 33,996
   * - Utilization after the trees and repair
     - 53.2%
     - 53.1%
   * - Power in frames 4 to 11, core
     - 115.09 mW, 25.44 mW
     - 115.21 mW, 25.57 mW
   * - Static IR drop
     - 0.144%
     - 0.143% (1.72 mV)
   * - Scan
     - 16 chains of 362 or 363, 7 lockup latches
     - 16 chains of 362 or 363, 8 lockup latches
   * - Spares
     - 36 clusters, 274.1 um at most
     - 37 clusters of 629 cells, 277.4 um at most
   * - Mutants caught (all, control)
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - Coverage (lines, branches)
     - 98.58%, 96.98%
     - 98.59%, 97.10%

Both power goals hold (at most 118.0 and 27.0 mW), and the die goal of
7,241,481 um2 is met. The descriptor FIFO's one-cycle read lost 0.29 ns
against r29 with a new placement of the same floorplan; it keeps 0.8 ns.
The twelve bench runs took 52.7 s together in this sign-off, over the 40 s
that sign-off asks for, as the README lists. The power by kind, in mW::

    packet bus pads      39 cells   89.367
    other pads          320 cells    0.270
    flops and latches 5,952 cells   11.820
    clock tree buffers 1,631 cells   5.137
    clock gates         247 cells    0.432
    logic and buffers 25,276 cells   3.541
    macros                5 cells    4.638
    total                          115.205, core 25.568
