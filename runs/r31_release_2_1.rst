r31: release 2.1, Rapla-FRM laid out again with four mends
==========================================================

Release 2.1 is release 2.0's RTL with four faults of the shared units
mended (commits 9a80bb8, f012b0f, bf92f88 and 7339cff): a giant whose
``MAX_LEN`` was raised while it arrived was stored with wrong bytes, a second
BIST load during a run reported a failure on a fault-free chip, done could
reach BIST_STATUS a ``tck`` edge before the last fail bit, and ``RX_FRAMES``
and ``RX_RUNT`` lost counts when frames ended faster than one a cycle. Each
has a test that failed on the RTL before its mend (``test=giant``,
``test=bist_close``, ``make bist_done_skew`` and ``test=hdlc``), and ``make
bench_fails`` keeps three of them failing on copies without the mend.

At 1173ea0, with 6 threads, ``make gds RELEASE=2.1`` laid the part out from
synthesis to the filled GDS in about 12 minutes, and ``make signoff
RELEASE=2.1 LAYOUT_RUN=r31 THREADS=6 SIGNOFF_FLAGS=--record`` built release
2.0's database at 7fb10ec for the frozen check (held to run r27's
checksums), wrote the tester views, which were committed as
``doc/pinout_2_1.*``, ``doc/scan_chains_2_1.txt`` and
``doc/spare_cells_2_1.csv``, and ran sign-off in 54 minutes::

    SIGNOFF PASS rapla_frm_2_1: 31 passed; not applicable: levels, faults, record

The record check wrote the run's 15 figures to ``runs/signoff.csv``. The
scan shift (16 of 16 chains), four-state, TAP, BIST (0x0015, 0x04bf with
stuck cells in ``u_es_ram1`` and ``u_pb_ram2``, and the case with
``line_clk`` stopped), pad order, clock tree, power breakdown and pad edge
scripts passed after it, each with its failing case, and ``make`` ended with
exit code 0.

.. image:: r31_layout.png
   :width: 500

The later scan stitching change (e137829), made for Rapla-FRM-J, moves a
flop only where two synchronizer first stages stand before a clock change.
Release 2.1 has no such place: rebuilt at e137829 into an empty build
folder, its final DEF and netlist came out byte for byte those of this run.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r26)
     - Release 2.1 (r31)
   * - Setup, worst (func, slow)
     - +0.640 ns
     - +0.695 ns, ``u_pb_ram1`` A_DOUT[7] to the arbiter's read register
   * - Hold, worst (fast)
     - +0.110 ns
     - +0.109 ns
   * - Packet bus output setup / hold (func, slow)
     - +1.651 / +1.499 ns
     - +1.682 / +1.505 ns
   * - Clock trees, insertion / skew (slow, from the pad)
     - line 2.941 / 0.298, sys 2.563 / 0.194, ring 2.504 / 0.229, tck
       2.396 / 0.256 ns
     - line 3.170 / 0.249, sys 2.841 / 0.200, ring 2.675 / 0.135, tck
       2.439 / 0.145 ns
   * - Synthesized cells, placed cells
     - 23,643, 32,402
     - 23,656, 32,229
   * - Power in frames 4 to 11, core
     - 114.31 mW, 24.68 mW
     - 114.13 mW, 24.49 mW
   * - Static IR drop
     - 0.138%
     - 0.133% (1.59 mV)
   * - Scan
     - 16 chains of 344 or 345, 6 lockup latches
     - 16 chains of 344 or 345, 5 lockup latches
   * - Spares
     - 36 clusters
     - 35 clusters, every register within 270.1 um of a spare flop
   * - Mutants caught (all, control)
     - 28 of 30, 16 of 20
     - 28 of 30, 15 of 20
   * - Coverage (lines, branches)
     - 98.67%, 96.96% (r13's draw)
     - 98.59%, 97.23%

The frozen check passed with ports, pin shapes, pin order and outline kept
against release 2.0. Every other cell may move in a new mask set, and the
check counts 27,114 cells moved and 35,701 nets rerouted. The power by kind
(``make power_breakdown``), in mW::

    packet bus pads      39 cells   89.368
    other pads          203 cells    0.268
    flops and latches 5,665 cells   11.833
    clock tree buffers 1,400 cells   4.668
    clock gates         224 cells    0.395
    logic and buffers 24,056 cells   3.561
    macros                7 cells    4.038
    total                          114.130, core 24.494

What is left
------------

The mutation run left seven survivors: 18, 29, 91, 95, 97 and 107 are
release 2.0's six, with the proofs and reasons in the README, and 109 is
new, ``'~first_kept' inverted in '~first_kept | room_one'`` in
``pkt_write``'s ``room_ok``, which writes a one-word stage into a buffer
with no free word. The bench's buffer-full case never reached that state.
The bench's twelve runs took 37.5 s together in this sign-off
(``rtl_simulation_s``), under the 40 s that sign-off asks for, and 52 s in a
run beside two layouts on the shared machine.
