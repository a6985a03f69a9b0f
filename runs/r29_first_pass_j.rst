r29: first full pass of Rapla-FRM-J
===================================

``make signoff RELEASE=3.0 LAYOUT_RUN=r29 THREADS=6`` took Rapla-FRM-J at
commit a98cc36 from synthesis through placement, scan, clock trees, routing,
the timing ECO, 36 spare clusters, the final stage, seal ring, fill and GDS,
built release 2.0's database on the way for the frozen check, and ran every
check of sign-off. The layout stages took about 12 minutes and sign-off 70.
Sign-off gave::

    SIGNOFF FAIL rapla_frm_j (not signed off): 29 passed; failed: frozen, record;
    not applicable: rebuilt, levels, faults

The netlist simulations, the clock tree check, the pin check against release
2.0, the power breakdown and the pad edge table, which ``make signoff`` runs
after sign-off, were then run on the same database, and each passed and
failed on its broken case as it must.

.. image:: r29_layout.png
   :width: 500

What failed
-----------

``frozen``::

    ERROR frozen       0 of 1 items passed, 179 s
        error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
        cell referenced (RM_IHPSG13_1P_1024x32_c2_bm_bist) for instance (u_pb_ram0.u_sram)

Release 2.0's final DEF places the 1024x32 macro, whose view the configuration
of Rapla-FRM-J did not give. With that view added to ``[platform]``
(c504621), the check reads the DEF and then stops where it elaborates the
start under the design's top::

    error run: yosys exited with 1: ERROR: Module `rapla_frm_j' not found!

The start is release 2.0's layout, whose top is ``rapla_frm``, and the
configuration has no key that names another top for the start. The check
therefore cannot serve a derivative with a top cell of its own, which stays a
``tool:`` row in ``signoff/pending``. ``make check_pins_2_0`` stands in: it
holds each pad's number, signal, direction, pad cell and edge in the final
layout's pinout to release 2.0's committed pinout (95 pads equal), and fails
on two swapped signals. ``make check_pinout`` holds the pad order to
``flow/pad_order``, which release 2.0 shares.

``record``: ``runs/signoff.csv`` has no row for ``rapla_frm_j``. The record
of the derivative is written by its record run at release, and the row stands
in ``signoff/pending`` until then.

Timing against release 2.0
--------------------------

Worst slack in ns from sign-off's slack check, Rapla-FRM-J / release 2.0
(r27). Output setup and hold are the packet bus against ``pkt_clk``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output setup
     - Output hold
     - Recovery
   * - func, slow
     - +1.085 / +0.640
     - +0.330 / +0.327
     - +1.494 / +1.651
     - +1.402 / +1.499
     - +2.690 / +3.164
   * - func, typical
     - +3.818 / +3.811
     - +0.191 / +0.189
     - +2.941 / +3.021
     - +0.720 / +0.732
     - +5.447 / +5.629
   * - func, fast
     - +4.282 / +4.285
     - +0.110 / +0.110
     - +3.701 / +3.785
     - +0.357 / +0.343
     - +6.965 / +7.080
   * - shift, slow
     - +2.082 / +1.867
     - +0.330 / +0.327
     - +14.79 / +15.74
     - +1.401 / +1.499
     - +1.053 / +0.998
   * - shift, fast
     - +4.282 / +4.285
     - +0.110 / +0.110
     - +19.41 / +19.71
     - +0.357 / +0.343
     - +6.435 / +6.406
   * - capture, slow
     - +1.148 / +1.016
     - +0.330 / +0.327
     - +1.494 / +1.160
     - +1.402 / +1.499
     - +1.053 / +0.998
   * - capture, fast
     - +4.282 / +4.285
     - +0.110 / +0.110
     - +3.657 / +3.617
     - +0.357 / +0.343
     - +6.435 / +6.406
   * - bist and jtag, slow
     - +1.085 / +0.640
     - +0.330 / +0.327
     - +1.494 / +1.651
     - +1.402 / +1.499
     - +2.690 / +3.164
   * - bist and jtag, fast
     - +4.282 / +4.285
     - +0.110 / +0.110
     - +3.701 / +3.785
     - +0.357 / +0.343
     - +6.965 / +7.080

The worst setup path of Rapla-FRM-J is the descriptor FIFO's one-cycle read
(``u_df_ram.u_sram/B_DOUT[8]`` to ``desc_fifo.buffer_desc[1][8]``), so that
read stays in one cycle. Release 2.0's worst path was a one-cycle bank read,
which the derivative reads over two. The clock trees at the slow corner, from
the pad, insertion and skew: ``line_clk`` 3.185 / 0.240 ns, ``sys_clk``
3.056 / 0.199 ns, ``ring_clk`` 2.078 / 0.140 ns, ``tck`` 2.371 / 0.261 ns,
clock slew 88.5 ps at the typical corner. ``pkt_clk`` leaves its pad
6.176 ns after the ``sys_clk`` edge.

Power against release 2.0
-------------------------

Sign-off's power check in the locked window (frames 4 to 11 of the workload,
typical corner), by kind, in mW (``make power_breakdown``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.0 (r26), cells
     - Rapla-FRM-J (r29), cells
   * - packet bus pads
     - 89.368 (39)
     - 89.371 (39)
   * - other pads
     - 0.265 (203)
     - 0.283 (320)
   * - flops and latches
     - 11.843 (5,677)
     - 11.819 (5,948)
   * - clock tree buffers
     - 4.747 (1,403)
     - 5.000 (1,563)
   * - clock gates
     - 0.391 (224)
     - 0.434 (246)
   * - logic and other buffers
     - 3.658 (24,186)
     - 3.541 (25,662)
   * - macros
     - 4.040 (7)
     - 4.642 (5)
   * - total
     - 114.312
     - 115.090
   * - core, all but the pads
     - 24.679
     - 25.436

Both goals are met: 115.09 mW against at most 118.0, and 25.44 mW in the core
against at most 27.0. The two 2048 x 64 macros draw 0.6 mW more than the four
1024 x 32 of release 2.0, and the longer clock trees of the larger core
0.25 mW more. The flops by unit change where the units changed: the bank
arbiter's read registers are gated in Rapla-FRM-J and draw 0.142 mW against
0.274 mW for release 2.0's free-running one; the reader's four-word prefetch
draws 0.548 mW (391 flops) against 0.442 mW (238 flops); the writer 1.640
against 1.616 mW; the system BIST engine 0.116 against 0.124 mW. The other
units are within the tree's rebuild noise of 0.03 mW. Static IR drop at this
power is 0.130% on VDD and 0.144% on VSS (1.73 mV), at most 1.6%.

Other checks
------------

- Bench: 12 runs, ``bench_payload_mbps`` and ``bench_jumbo_mbps`` 2,396.2;
  gate-level runs 24 of 24 on the synthesized and final netlists.
- Coverage: 98.58% of lines and 96.98% of branches.
- Mutants: 27 of 30 (90%) and 15 of 20 (75%) caught. The survivors are
  release 2.0's six (19, 29, 91, 96, 98, 108 in this draw) and two in the
  changed units: 1, a missed full flag at the descriptor FIFO's top, which
  the bench now catches (ad5e069, after this run), and 93, a BIST read
  tracked in ``u_pb_ram1`` while another macro is under test, which no port
  can show (README, Mutants).
- Equivalence: the synthesized and final netlists equal the RTL; sign-off's
  rtl check rests five B2 error bits on 20,000 random cycles, as in release
  2.0.
- DRC: 0 markers of the kit's deck with density; LVS clean; antennas clean;
  routing clean; the grid whole; 34,306 placed cells; wire 2.76 m.
- Netlist simulations of the final netlist: scan shift through all 16 chains
  (362 or 363 flops, 7 lockup latches), four-state, TAP with IDCODE
  0x1524_A001, BIST 0x0015 in 1,537 us, a stuck cell in each of the five
  macros found (0x05bf and 0x027f), and BIST with ``line_clk`` stopped.
- Spares: 36 clusters of 612 cells, one in the packet buffer channel among
  them, every register within 274.1 um of a spare flop; the report fails
  when the channel's clusters are left out.

Release 2.0 and 1.3 from the shared sources
-------------------------------------------

From a clean clone of e2a2611, whose RTL is that of this run, and empty build
folders with 6 threads, ``make release_2_0_check RELEASE=2.0`` rebuilt release
2.0 in 2 min 52 s with its final DEF and netlist equal to run r27's, and
``make release_1_3_check RELEASE=1.3`` rebuilt releases 1.0 to 1.3 in
7 min 34 s, each equal to the checksums of its release build. Both checks
stopped on their broken cases as they must.

Again at c504621 (run r30)
--------------------------

With the 1024x32 view in ``[platform]`` and the two rows in
``signoff/pending``, ``make signoff RELEASE=3.0 LAYOUT_RUN=r30 THREADS=6`` at
c504621 reused r29's layout, whose stamps were unchanged, and ran sign-off
again in 71 minutes, exit 0::

    SIGNOFF OPEN rapla_frm_j (not signed off): 29 passed; open: frozen, record;
    not applicable: rebuilt, levels, faults

Every figure equals r29's, the goals check now holds the die of 7,241,481 um2
among its five goals, and the mutation run caught 28 of 30 and 15 of 20, with
mutant 1 caught by the case of ad5e069. The frozen check stops where it reads
its start under the top ``rapla_frm_j``, as above. The netlist simulations,
clock tree check, pin check against release 2.0, power breakdown and pad edge
table passed after it, each with its failing case.

CI
--

``.ci/run`` on a clean clone of c504621, with an empty HOME and nothing else
running on the machine, passed in 20 min 19 s: Rapla-FRM-J's bench with
coverage (98.58% of lines, 96.98% of branches) and mutants (28 of 30 and
15 of 20 caught, mutant 1 among the caught), release 2.0's bench, the 25
faulty copies, the mutant proofs, synthesis and placement of Rapla-FRM-J with
the floorplan check at 52%, the equivalence proofs, sign-off's early check
and the netlist simulations of the placed netlist.

What was not run
----------------

The hand-off views, the stricter antenna deck and a record run were not run
on Rapla-FRM-J. Its tester views (pinout, chain description, spare list) were
written into the build but not committed, so sign-off's ``rebuilt`` check had
nothing to compare.
