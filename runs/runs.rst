Runs
====

One row per run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) in the functional mode, with 5% derates and the specified
uncertainty. Until the clock tree is built, clocks are ideal, so hold is not
judged and the forwarded ``pkt_clk`` lacks the delay of its own pad. From r03
on, the layout's own constraints time every mode at once, and hold is the worst
of both corners.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 16 16 8 8 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_first_synthesis.rst>`_
     - c50fe16
     - synthesis
     - sys -0.24 (synthesis estimate)
     - not reported
     - not run
     - not run
     - not run
     - 24,470 cells (23,091 with 24 counters)
   * - `r02 <r02_trial_placement.rst>`_
     - 373c451
     - global placement
     - sys +0.060, line +3.009, pkt_clk -0.505
     - pkt_clk -1.883
     - not run
     - not run
     - not run
     - 24,470 cells, 41%
   * - `r03 <r03_clock_trees.rst>`_
     - 042cb72
     - clock trees
     - line +0.382, sys +0.708, pkt_clk +1.413 (estimated)
     - 0
     - +0.100 (fast)
     - not run
     - not run
     - 32,388 cells, 43%
   * - `r04 <r04_global_route.rst>`_
     - 042cb72
     - global route
     - line +0.823, sys +0.697, pkt_clk +1.540 (global routes)
     - 0
     - +0.101 (fast)
     - 8 tracks on 8 edges over the adjusted capacity, none over the tracks
     - not run
     - 32,848 cells, 43%
   * - `r05 <r05_routed_chip.rst>`_
     - 042cb72
     - filled GDS with seal ring
     - line +0.126, sys +0.753, pkt_clk +1.647 (extracted)
     - 0
     - +0.112 (fast)
     - none
     - 0 in the flow's geometry; 1,178 Pad.fR and 2,528 off-grid pins in the kit's cells
     - 33,209 cells, 43%
   * - `r06 <r06_whole_signoff.rst>`_
     - working tree of 2fbe3b8 with the layout stages
     - whole sign-off on the filled GDS
     - +0.731 (all modes and corners)
     - 0
     - +0.110 (fast)
     - none
     - 418 (fill near the east edge)
     - 33,223 cells, 43.3%
   * - `r07 <r07_pad_ring_outline.rst>`_
     - 47e33ec
     - whole sign-off on the 2,560 um die
     - +0.619 (all modes and corners)
     - 0
     - +0.102 (fast)
     - none
     - 1 (global GatPoly density 14.842%)
     - 32,974 cells, 45.6%
   * - `r08 <r08_handoff.rst>`_
     - 542c536 (database of r10)
     - hand-off views of the final database, read back
     - +0.739 in func, +0.345 on the rst_n bound in capture and shift (netlist read-back, slow)
     - 0
     - +0.112 (fast)
     - not run
     - not run
     - same layout as r10
   * - `r09 <r09_rebuilds.rst>`_
     - 5244dba with the new Makefile
     - rebuilds from restored builds, to the filled GDS
     - as r05
     - 0
     - as r05
     - not run
     - not run
     - as r05
   * - `r10 <r10_signoff.rst>`_
     - 542c536
     - make signoff from an empty build: SIGNOFF PASS
     - +0.668 (all modes and corners)
     - 0
     - +0.098 (fast)
     - none
     - 0
     - 33,091 cells, 45.7%
   * - `r11 <r11_release.rst>`_
     - 589a3aa
     - make signoff with the release bars, IOVDD pads mirrored: SIGNOFF PASS
     - +0.668 (all modes and corners)
     - 0
     - +0.098 (fast)
     - none
     - 0; the kit's contact table clean on the pad ring
     - 33,091 cells, 45.7%
   * - `r12 <r12_handoff_model.rst>`_
     - 41177aa (database of r11)
     - hand-off models with the scan data checks disabled, read back on the board
     - board +1.827 (pkt_clk), was -9.824 (sys_clk); +0.345 on the rst_n bound in capture and shift from the views, +1.748 in sign-off
     - 0
     - +0.293 (board, fast)
     - not run
     - not run
     - same layout as r11
   * - `r13 <r13_eco_bist_close.rst>`_
     - 54eb175
     - release 1.1 as an ECO on 1.0's rebuilt database, make signoff with the record: SIGNOFF PASS
     - +0.668 (all modes and corners)
     - 0
     - +0.098 (fast)
     - none
     - 0
     - 33,097 cells (6 added), 45.7%
   * - `r14 <r14_kit_decks.rst>`_
     - GDS of r11 and of r13
     - the kit's antenna deck in its stricter reading, and its maximal rule set
     - not timed
     - not timed
     - not timed
     - not run
     - antenna 0 on both; maximal rule set unfinished
     - as r11 and r13
   * - `r15 <r15_release_1_1.rst>`_
     - bb44606
     - release 1.1: make signoff with the release bars: SIGNOFF PASS
     - +0.668 (all modes and corners)
     - 0
     - +0.098 (fast)
     - none
     - 0
     - 33,097 cells (6 added), 45.7%
   * - `r16 <r16_extra_rules_1_1.rst>`_
     - GDS of r15 (bb44606)
     - sign-off's drc check with the kit's extra rules, on release 1.1
     - not timed
     - not timed
     - not timed
     - not run
     - 0 counted; 3 M2.f between pad cells and 1,178 Pad.fR not counted
     - as r15
   * - `r17 <r17_spare_cells.rst>`_
     - 9021bad
     - release 1.2, spare cells and mirrored pads on 1.1's rebuilt database, make signoff with the record and the extra rules: SIGNOFF PASS
     - +0.668 (all modes and corners)
     - 0
     - +0.098 (fast)
     - none
     - 0 with the extra rules
     - 33,692 cells (595 spares added), 45.9%
   * - `r18 <r18_release_1_2.rst>`_
     - 22249bf
     - release 1.2: make signoff with the release bars: SIGNOFF PASS; release 1.1 signed from the same checkout
     - +0.668 (all modes and corners)
     - 0
     - +0.098 (fast)
     - none
     - 0
     - 33,692 cells (595 spares added), 45.9%
   * - `r19 <r19_bench_release_1_2.rst>`_
     - 7d5d72b
     - release 1.3's test=bist_close on release 1.2's RTL (make bench_fails): fails on the stale pass, the collision of the two marches and the double load
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r20 <r20_metal_eco.rst>`_
     - 3ffd714
     - release 1.3, five spares wired in the metal layers of 1.2's rebuilt database, make signoff with the record and the extra rules: SIGNOFF PASS
     - +0.668 (all modes and corners)
     - 0
     - +0.086 (fast)
     - none
     - 0 with the extra rules
     - 33,692 cells (5 spares put to use), 45.9%
   * - `r21 <r21_release_1_3.rst>`_
     - 8a3feef
     - release 1.3: make signoff with the release bars: SIGNOFF PASS; releases 1.2 and 1.1 signed from the same checkout
     - +0.668 (all modes and corners)
     - 0
     - +0.086 (fast)
     - none
     - 0
     - 33,692 cells (5 spares put to use), 45.9%
   * - `r22 <r22_release_1_3.rst>`_
     - 1aaf81c
     - release 1.3 again, with its failing proof case judged by exit code alone: make signoff with the release bars: SIGNOFF PASS; releases 1.2 and 1.1 signed from the same checkout
     - +0.668 (all modes and corners)
     - 0
     - +0.086 (fast)
     - none
     - 0
     - 33,692 cells (5 spares put to use), 45.9%
   * - `r23 <r23_power_baseline.rst>`_
     - 4d3335e (database of r22)
     - sign-off's power check on release 1.3's layout in release 2.0's window (frames 4 to 11): 144.9 mW, 30.3 mW without the pads, both 2.0 goals fail; breakdown by kind and unit, packet bus pad edges
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - same layout as r22
   * - `r24 <r24_power_levers.rst>`_
     - 0dd9940 (L1), 94ec7db (L2, L3)
     - release 2.0's levers laid out and measured one at a time under the 2.0 limits: 16 mA packet bus pads 119.6 mW (core 30.0), with clock gating 116.0 (26.4), with the clock tree settings 114.0 (24.4)
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 33,116, 32,640 and 31,962 cells
   * - `r25 <r25_record_crossing.rst>`_
     - 94ec7db
     - release 2.0's first record run from a clean clone: 30 checks passed, the crossing check failed on a reset synchronizer's first stage that fed a lockup latch in the scan chain
     - +0.686 (all modes and corners)
     - 0
     - +0.105 (fast)
     - none
     - 0
     - not kept, the layout changed
   * - `r26 <r26_record_2_0.rst>`_
     - 029e7c1
     - release 2.0's record run from a clean clone: make signoff with --record, SIGNOFF PASS with the kit's extra rules, 114.3 mW under traffic and 24.7 mW in the core; releases 1.0 to 1.3 rebuilt to their checksums on the way
     - +0.640 (all modes and corners)
     - 0
     - +0.110 (fast)
     - none
     - 0
     - 32,402 cells (36 spare clusters), 45.5%
   * - `r27 <r27_release_2_0.rst>`_
     - 843578d
     - release 2.0's release run from a clean clone: make signoff with --release, SIGNOFF PASS with both power goals met (114.3 mW, core 24.7 mW); releases 1.3, 1.2 and 1.1 signed from the same checkout, SIGNOFF PASS each; CI 11 min 22 s
     - +0.640 (all modes and corners)
     - 0
     - +0.110 (fast)
     - none
     - 0
     - same layout as r26
   * - `r28 <r28_trial_j.rst>`_
     - a98cc36
     - Rapla-FRM-J's placed trial at its own 2,691 um outline: setup met at the slow corner in every mode with ideal clocks, the descriptor FIFO's full flag taken from its stored level (fe6422f) after a first trial missed by 0.382 ns
     - +0.432 (pkt_clk ports), +0.828 (sys_clk), every mode
     - 0
     - not judged (ideal clocks)
     - 0 at global route
     - not run
     - 30,634 placed cells, 604,544 um2 and 1,326,451 um2 of macros, 52.0%
   * - `r29 <r29_first_pass_j.rst>`_
     - a98cc36
     - Rapla-FRM-J's first full pass, make signoff to the filled GDS: 29 checks passed, frozen (the check reads release 2.0's layout under the derivative's top, a tool row) and record (none yet) failed; both power goals met (115.1 mW, core 25.4 mW); releases 2.0 and 1.3 rebuilt from a clean clone of e2a2611 to their checksums
     - +1.085 (all modes and corners)
     - 0
     - +0.110 (fast)
     - none
     - 0
     - 34,306 cells (36 spare clusters), 53.2%
   * - `r30 <r29_first_pass_j.rst>`_
     - c504621
     - Rapla-FRM-J's sign-off again on r29's layout, with the misses listed: SIGNOFF OPEN, 29 passed, frozen (tool row) and record open; the die goal met
     - +1.085 (all modes and corners)
     - 0
     - +0.110 (fast)
     - none
     - 0
     - same layout as r29
   * - `r31 <r31_release_2_1.rst>`_
     - 1173ea0
     - release 2.1, Rapla-FRM with four RTL faults mended, laid out again to the filled GDS: SIGNOFF PASS (31 checks, frozen against release 2.0 among them), record written; the layout is byte for byte the same at e137829
     - +0.695 (all modes and corners)
     - 0
     - +0.109 (fast)
     - none
     - 0
     - 32,229 cells (35 spare clusters), 45.4%
   * - `r32 <r32_rapla_frm_j.rst>`_
     - e137829
     - Rapla-FRM-J with the same mends, laid out again after a scan stitching fix for a crossing miss: 29 passed, frozen open (tool row, tried again), record written and its pending row removed
     - +0.800 (all modes and corners)
     - 0
     - +0.113 (fast)
     - none
     - 0
     - 33,996 cells (37 spare clusters), 53.1%
   * - `r33 <r33_signoff_again.rst>`_
     - f9a52d4
     - release 2.1 signed again with the testbench's case for mutant 109: SIGNOFF PASS, 32 checks with the record; layout byte for byte r31's
     - +0.695 (all modes and corners)
     - 0
     - +0.109 (fast)
     - none
     - 0
     - same layout as r31
   * - `r34 <r33_signoff_again.rst>`_
     - f9a52d4
     - Rapla-FRM-J signed again: SIGNOFF OPEN, 30 passed with the record, frozen open as its tool row
     - +0.800 (all modes and corners)
     - 0
     - +0.113 (fast)
     - none
     - 0
     - same layout as r32
   * - `r35 <r35_bist_tap_line.rst>`_
     - 4e4f7e8
     - BIST through the TAP on the RTL: the line engine's last fail bit and its restart from u_es_ram1, passing on both parts and failing without the mends (0x0004 kept at line done, 0x005F after the restart)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `r36 <r36_make_signoff.rst>`_
     - 6c89b96, f6eac17
     - make signoff from a clean clone, every release: 2.1, 2.0, 1.3, 1.2 and 1.1 SIGNOFF PASS (32 checks each), Rapla-FRM-J SIGNOFF OPEN (frozen tool row); two runs of the first call ended out of memory and were redone at f6eac17
     - +0.640 to +0.800 (all modes and corners, by part)
     - 0
     - +0.086 to +0.113 (fast, by part)
     - none
     - 0
     - the layouts of r20, r26, r31 and r32
   * - `r38 <r38_topmetal2_space.rst>`_
     - 1e17398
     - make signoff from a clean clone in one call, with the power grid kept to TM2.bR (ring rails 5.0 um apart on TopMetal2, pad straps 5.0 um from wide wires beside them): 2.1, 2.0, 1.3, 1.2 and 1.1 SIGNOFF PASS (32 checks each), Rapla-FRM-J SIGNOFF OPEN (frozen tool row); TM2.bR markers 0 on 2.1 and Rapla-FRM-J, 3 on each of 1.1 to 2.0
     - +0.640 to +0.800 (all modes and corners, by part)
     - 0
     - +0.086 to +0.113 (fast, by part)
     - none
     - 0
     - cells and signal wires of r31 and r32; the layouts of r20 and r26
