==========================
Rapla-FRM design review
==========================

The design was given, with the requirements alone, to independent reviews
that worked concrete cases through it and reported each fault with its failing
case. The design was corrected for each finding, R1 to R9 from the first
review and S1 to S3 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An STS-48c SPE row begins with the path overhead byte and 15 fixed-stuff
       bytes. With only four bytes removed a row, 12 stuff bytes a row entered
       the HDLC stream (2,403 Mb/s instead of 2,396.16 Mb/s), and each packet
       that crossed the start of a row failed its FCS. A reference model built
       from the same description would have made the same mistake and passed
       the RTL.
     - high
     - Four words are removed from each row, which leaves 1,040 payload words
       of the 1,080. The specification and the reference model both state the
       16-byte figure.
     - ``test=long``
   * - R2
     - Launched on the falling edge of ``tck`` and counted to the next rising
       edge, ``tdo`` has 40 - 16 - 1.2 - 20 = 2.8 ns, but the ``tck`` pad, the
       flop and the output pad take 3.4 to 5.9 ns at the slow corner. The
       ``jtag`` mode could not have closed.
     - high
     - ``tdo`` keeps changing on the falling edge (IEEE 1149.1). The tester
       samples it at the next falling edge, and the constraint gives its output
       delay against that edge, with the reason.
     - sign-off timing of ``tdo`` in all modes at both corners
   * - R3
     - A word such as [A9, 7E, B0, B1] closes one packet and opens the next. A
       single CRC lane can serve only one of them a cycle. For 10-byte packets
       arriving at one word a cycle the engine then loses 1/12 word each cycle,
       and the elastic store overflows after about 6,100 cycles.
     - medium
     - Up to two segments leave the compactor each cycle, and ``fcs_check``
       runs a tail lane and a head lane side by side.
     - ``test=slowsys``
   * - R4
     - While a packet of G bytes drains, minimum packets of s line bytes arrive
       at 0.749 G / s descriptors. 256 descriptors ran out for G > 342 s (3.4
       KB with 9-byte packets), long before the 16 KB buffer. Where one packet
       ends and the next begins, the tail and the first word of the next packet
       can also want the same bank in one cycle.
     - medium
     - Each FIFO entry holds two descriptors (512 in all), and the default
       ``MAX_LEN`` of 5,888 bytes is derived from them. The writer has a
       staging buffer and wins a bank collision, and the reader has a two-word
       prefetch.
     - ``test=giant``
   * - R5
     - The throughput figure had no window. A correct chip loses the packets
       sent while it acquires frame and pointer, so a 20-frame run would report
       about 1,800 Mb/s, and a 1% shortfall shows only after about 5.5 frames.
     - low
     - Counting starts with the first frame after a ring read has shown the
       framer in frame with a normal pointer, and the run lasts 11 frames or
       more.
     - ``test=workload``
   * - R6
     - Ring frames carried no check. A framer leaving reset in mid-frame could
       take a data zero for a start bit, decode hop count 0 and write to a
       random address. A framer reset in mid-frame sent zeros into its
       neighbour, and the time-out of a write could not be reported, since the
       status came straight after the data.
     - medium
     - Frames carry a CRC-8, and a write takes effect only when it is good. A
       second gap precedes the status. ``ring_out`` idles and resets at 1, and
       a receiver arms only after 80 idle ones following a reset, more than the
       longest run of ones in a frame.
     - ``test=ring``
   * - R7
     - A cut fiber makes the deserializer stop ``line_clk``. The LOS and LOF
       detectors of the line domain stop with it and cannot assert, and its
       registers still show the framer in frame.
     - medium
     - The system domain watches a heartbeat from the line domain and raises
       ``LOS_CLK`` when no toggle has come for 32 system cycles. The controller
       reads it over the ring.
     - ``test=losclk``
   * - R8
     - A system domain reset written in mid-packet cleared ``pkt_val`` and
       ``pkt_eop`` at once. The receiver saw a start, 100 words and another
       start, and since the FCS is stripped it could have passed the cut packet
       on as good.
     - medium
     - Before the reset takes hold, ``pl3_out`` closes the open packet with
       ``pkt_eop`` and ``pkt_err``. The specification states that ``rst_n``
       ends a packet without ``pkt_eop``.
     - ``test=resets``
   * - R9
     - In one row, four 417 um packet buffer macros with 40 um halos on both
       sides take 1,987 um, more than the core of 1,796 um, and would
       also block the north output band.
     - medium
     - The macros form two pairs stacked in the northwest half, with their pin
       edges towards a shared channel. Pin edges get 40 um halos and macros
       within a row 10 um, and a band beside each pad edge stays free of
       macros.
     - CI floorplan check, and global route once the flow reaches routing
   * - S1
     - The ring CRC covers the hop count, which each framer changes. A framer
       that computed the CRC afresh over what it forwards would hide an error
       that entered upstream, and a corrupted write could then be committed.
     - high
     - A framer forwards the received CRC XOR the CRC of the bits it changed.
       With preset 0 and no final inversion the CRC is linear, and an upstream
       error stays visible downstream.
     - ``test=ring``
   * - S2
     - One word can touch three packets (the tail of one, a whole frame and the
       head of the next), but ``fcs_check`` has only a tail lane and a head
       lane.
     - medium
     - ``hdlc_delin`` throws away a frame whose opening and closing flags lie
       in the same word and counts it as a runt. At most one tail and one head
       segment then reach ``fcs_check`` in a cycle.
     - ``test=hdlc``
   * - S3
     - A domain access that timed out can still complete later. Its late
       acknowledge could then complete the next access to that domain with the
       wrong data, or a write reported as timed out could take effect.
     - medium
     - A request that times out is marked cancelled, and each access to that
       domain returns status 10 until the late acknowledge is back, so that
       acknowledge completes no other access. A write is committed only by a
       second request, sent after the first was acknowledged in time, so a
       timed-out write never takes effect.
     - ``test=ring``

Release 1.1
-----------

The section of the plan on release 1.1 was given, with the requirements and
the whole plan, to an independent review that worked cases at limits, errors
and mode changes. It started BIST in mid-packet, in an idle gap, twice, and in
the same cycle as the start or the end of a packet, during and after a system
soft reset, with ``rst_n`` asserted or just released, with ``line_clk``
stopped and with the start reaching the line domain first. It also worked
scan shift and capture and the size of the ECO. It found the three cases
below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The ECO starts from the database of 1.0 rebuilt from the committed
       files, and that rebuild is to be shown equal to 1.0. The only
       byte-level record of 1.0 is the checksum of its GDS, but the GDS writer
       puts the time of writing into the file, so a rebuild that is equal in
       every shape still gives another checksum.
     - medium
     - Equality is judged on the routed DEF and the final netlist. Their
       checksums from a build of the release commit are committed, and the
       flow compares them and stops on a mismatch.
     - ``make base_check`` in ``make signoff``, ``make base_check_fails`` on a
       changed DEF, and run r13
   * - E2
     - BIST cuts an open packet and ``TX_CUT_PKTS`` counts it, but the only
       way back is ``rst_n``, which clears the counters. Meanwhile nothing on
       the ring shows that the bus is closed.
     - low
     - ``SYS_STATUS`` bit 3 shows ``bist_en``. The interface states that the
       cut count can be read only before ``rst_n``.
     - ``test=bist_close``
   * - E3
     - A second BIST started with ``line_clk`` stopped lets the system engine
       pass its wait on the line engine's ``done`` from the earlier run.
       BIST_STATUS then reports the line result of the last run that had the
       line clock.
     - low
     - Fixed in release 1.3 (section Release 1.3). A register in
       ``mbist_sys``, ``line_done_cleared``, is set while the line engine's
       done is low and cleared by the start. The system engine leaves HOLD
       only when the register and the done are both high, so the wait ends
       only on a line run that started after this BIST, and without
       ``line_clk`` BIST does not end. Up to release 1.2 the specification
       stated that BIST needs ``line_clk``.
     - ``test=bist_close`` with ``line_clk`` stopped longer than the system
       run, ``make bench_fails``, in which release 1.2's RTL fails that run
       (run r19), ``make bist_netlist_line_stop`` on 1.3's final netlist and
       ``make bist_netlist_line_stop_fails`` on 1.2's

Release 1.2
-----------

The section of the plan on release 1.2 was given, with the requirements, to a
reviewer who also read the project as landed and sign-off's rules for the
frozen check, the rule decks and the pending list. It found the five cases
below. Their ids S1 to S5 belong to this section and are not those of the
second review above.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The frozen check takes every cell with a clock pin into the clock
       trees, tied or not, and every new flop as new logic. With
       ``clock_tree`` and ``logic`` kept and nothing excepted, each spare flop
       fails the check.
     - high
     - ``except`` lists ``spare_*``, with the reason that the spare flops
       join the trees' cell list and the registers while their clocks,
       resets and data are tied low. The two output pads that the DRC fix
       mirrors are listed as well, with that reason.
     - the frozen check of run r17, which reports 70 allowed changes in
       ``clock_tree`` and in ``logic``
   * - S2
     - A spare of the design's own flop kind is a scan flop. The chain
       description takes every cell with scan pins for a chain member, finds
       the spare's tied enable as a second enable net and stops, so
       ``make signoff`` never reaches sign-off.
     - high
     - The spare flops are ``sg13g2_dfrbpq_1``, without scan pins.
     - ``make signoff`` of r17 writes the chain description unchanged, and
       the ``rebuilt`` check holds it equal to ``doc/scan_chains.txt``
   * - S3
     - A marker of the extra rules cannot stay open. With a pending row the
       record run is OPEN, and the release run, which leaves the extra rules
       out, fails the row because nothing fails under it. Without the row the
       record run fails.
     - medium
     - Every marker that sign-off counts is removed in 1.2 at its cause. On
       1.1's GDS it counts none. The three M2.f markers between pad cells,
       which it does not count, are removed by mirroring pads in their slots.
     - run r16 on 1.1's GDS, and the record run r17 with the extra rules
   * - S4
     - The rows in the channel between the packet buffer pairs lie more than
       300 um from any free area outside the channel, its macros and halos,
       so without a cluster in the channel the 300 um rule fails for the
       registers there.
     - medium
     - The channel gets clusters of its own, at runs of fill long enough for
       a flop. The stage's report gives the worst distance from a register
       to a spare flop and fails over 300 um.
     - the spare report of r17 (281.0 um), and ``make spare_report_fails``,
       which leaves out the channel's clusters and fails at 742.4 um
   * - S5
     - The frozen check compares the trees' cells, not their wires. In 1.1
       sixteen rerouted nets moved a system clock leaf and the scan enable
       tree, so routing the ties of some thirty clusters may move clock
       wires while the check still says that the trees are kept.
     - low
     - The nets whose wires changed are listed by layer, clock nets apart.
       Any clock wire that moves is judged by the clock tree check and
       sign-off's timing.
     - ``make spare_wires`` in r17: no clock net changed

Release 1.3
-----------

The section of the plan on release 1.3 was given, with the requirements, the
whole plan and the RTL of the BIST engines and the TAP as landed in release
1.2, to two reviewers, each working alone. Their findings overlap, and merged
they are the six cases below. The plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The start is a toggle. A run ends with ``line_clk`` running, so the
       line engine's done is 1. ``line_clk`` stops, and the tester loads BIST
       twice. Each load clears ``line_done_cleared``, and the stale done
       never sets it. When ``line_clk`` returns, the line engine finds the
       start as it last saw it and does not start. The system engine reaches
       HOLD after 92,190 cycles and waits there for ever, with ``LOS_CLK``
       clear. The same happens after ``rst_n`` with two loads before the
       clock returns.
     - high
     - The specification and the interface state the rule. A second load
       before the line engine has seen the first waits until ``rst_n`` and
       never gives a stale pass, and the recovery is ``rst_n`` followed by
       one load. The interface no longer says that each Update-IR starts
       both engines.
     - ``test=bist_close``, with a double load while ``line_clk`` is
       stopped, a wait, ``rst_n`` and one load that passes, and the same
       case in ``make bist_netlist_line_stop`` on 1.3's final netlist
   * - M2
     - The sign-off configurations of 1.1 and 1.2 name the design
       description, which lists ``rtl/`` and ``tb/``. Once these move to
       1.3, 1.2's rtl check finds the exit from HOLD changed by the new
       register, its gate-level bench fails the changed ``test=bist_close``
       (done at about 1.02 ms with ``line_clk`` stopped), and its ``rebuilt``
       check finds marks of used spares in a list that its build does not
       write.
     - high
     - The configurations of 1.1 and 1.2 keep every key but the design
       description, which names the RTL and bench with the 1.3 patch taken
       out, as the build makes them. The spare list of 1.3 is a file of its
       own.
     - ``make signoff RELEASE=1.2`` and ``RELEASE=1.1`` under the release
       bars from the 1.3 checkout, runs r21 and r22
   * - M3
     - The clock leaves are cut at the library's fan-out limit of eight, and
       so is the reset tree. The leaf that clocks the start synchronizer of
       ``u_mbist_sys`` usually has eight sinks, so a ninth fails sign-off's
       fan-out check, and a metal-only change cannot add a buffer. The leaf
       of ``u_mbist_sys.u_march.men[7]`` carries the chip's worst hold
       (+0.098 ns at the fast corner in shift, run r18).
     - medium
     - The ECO script picks by query an ungated leaf of ``sys_clk_core`` with
       at most seven sinks, near the cluster and away from the endpoints of
       the worst hold paths, and a branch of the pad reset with at most seven
       loads. It reports their fan-out, and the skew and hold of their sinks
       before and after.
     - the ECO's run record r20, with the chosen nets' fan-out, the clock
       tree check and sign-off timing
   * - M4
     - The ECO step drops the whole wire of each net whose pins change and
       routes it again on Metal2 to Metal5, and the router moves nets beside
       it. Run r13 moved a system clock leaf, and in run r17 the spare ties
       and the nets moved beside them added 305.5 um of Metal4 and 44.2 um of
       Metal5. A ``layers`` entry for Metal4 or Metal5 would fail the frozen
       check. Metal1 is not a routing layer here.
     - medium
     - ``layers`` keeps TopMetal1, TopMetal2 and their vias, and a lower
       layer only where the run shows it untouched. The changed layers are
       recorded as figures. The ECO keeps the existing wires of the nets
       whose pins change where the router allows, the clock leaf's above
       all.
     - the frozen check and the wire report by layer in the ECO's run
       record r20
   * - M5
     - Two windows at the end of a line run. A load that the system engine
       sees while the line run before it ends, with ``line_clk`` then
       stopping before the line engine sees it, passes HOLD on the earlier
       run's done. ``line_clk`` stopping one or two cycles before the
       end of the line run, followed by a load, gives a done pulse of one or
       two line cycles when the clock returns, which can release HOLD
       against the restarted march of port A.
     - low
     - None. The specification lists both as limits with their widths, about
       three and two line cycles of the 10,250 of a line run. Closing them
       needs the line engine's start echoed back through a synchronizer, two
       more flops and a new clock crossing, which this fix does not take.
     - none, found by reasoning and listed as limits
   * - M6
     - The plan's figures were short. The line engine's done falls on the
       third line edge after the toggle (two synchronizer stages and the
       compare), and the register is set on the third system edge after
       that. A march takes 20 N cycles, not N.
     - low
     - The figures are about 69 ns, at most about 91 ns, from the toggle to
       the register's set, HOLD reached after 92,190 system cycles
       (about 922 us), a system run of about 102,440 cycles and a line run
       of 10,250 line cycles. The specification derives them.
     - the derivation in the specification (section Timing of the wait),
       and ``test=bist_close``, which waits longer than the system run

Release 2.0
-----------

The plan of release 2.0 was given, with the requirements, the locked limits
and the project as landed in release 1.3, to one reviewer, who read it against
the kit's Liberty files and the RTL. The plan was changed for each of the five
cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The plan gave ``ring_out`` and ``tdo`` the weakest driver that meets
       their 16 ns budgets. The 4 mA pad takes 8.6 ns into 10 pF with a
       14.2 ns edge at the slow corner, so with 2.0 ns of ``ring_clk``
       insertion the next framer's ``ring_in`` sees the edge end about
       18.5 ns after the clock, past its 16 ns, and four times the 3.5 ns for
       which the kit's input pad is characterized. Sign-off drives
       ``ring_in`` from a buffer and cannot see it. The saving is at most
       0.3 mW.
     - high
     - ``ring_out`` and ``tdo`` keep the pads of release 1.3. Only the
       packet bus takes the 16 mA driver.
     - the pad table of the specification (section Pad drivers), the pinout
       of release 2.0, and sign-off's port budgets in every mode, run r26
   * - P2
     - A fourth lever, a macro port enabled only when it reads or writes,
       has nothing to act on. ``a_men`` and ``b_men`` already follow the
       write and read enables in every macro, and the kit's models charge
       nothing for an enabled idle cycle.
     - medium
     - Lever dropped. The specification says why the macros offer nothing.
     - the macros' row of the power breakdown, 4.04 mW in release 1.3
       (run r23) and in release 2.0 (run r26)
   * - P3
     - Every clock gate was copied down to eight registers, so no tree
       buffer of its own stood behind a gate, and the leaves already sat at
       the library's fan-out of eight. Savings behind gates and from wider
       leaves were zero as written.
     - medium
     - A gate may keep more than eight registers on leaves of its own. The
       layout keeps 16 a gate. With 64 the gated branches took the system
       clock's insertion to 3.67 ns after routing, over the 3.5 ns limit.
       The tree's power came down instead from the leaves' slew aim (section
       Power under traffic). Leaves keep eight sinks at most.
     - the clock tree check, sign-off's clocks and electrical checks and the
       hold of shift at the fast corner, runs r24 and r26
   * - P4
     - The plan took the pads' rising edges alone (9.6 against 6.0 pJ). The
       falling edge costs 39.6 pJ on the 30 mA pad and 8.8 pJ on the 16 mA
       pad into 10 pF, so the driver change alone saves about 25 mW under
       traffic, and the first goal of 93.0 mW on ``power_mw`` would have
       passed with the core untouched.
     - high
     - The plan states both edges. ``power_mw`` is set so that it needs both
       the driver change and the core goal: at most 118.0 mW, with the core
       at most 27.0 mW, against 144.9 and 30.3 mW.
     - sign-off's goals check on release 1.3's layout, where both goals
       fail (run r23), and on release 2.0's (run r26)
   * - P5
     - The power was averaged over the whole workload, whose first 424 us
       carry no payload through the POS engine. Registers gated in release
       2.0 stop there at no cost, so the core goal could pass while the core
       under traffic stays above it. A configuration could also set its own
       window.
     - high
     - The locked limits fix the window to frames 4 to 11 (500 to
       1,375 us), with the workload, mode and corner, and an included value
       cannot be overridden. The baseline is measured in the same window.
     - sign-off's power check on release 1.3's layout in the window
       (144.9 mW, core 30.3 mW, run r23) and on release 2.0's (run r26)

Rapla-FRM-J
-----------

The plan of Rapla-FRM-J was given, with the requirements, the locked limits,
the project as landed in release 2.0 and the kit's memory datasheets, models,
Liberty and LEF files, to one reviewer, who worked the derivative's cases by
hand. The plan was changed for each of the six cases below, the sixth taken
from the reviewer's lesser notes.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - Release 2.0 reserves a packet's last word when it holds only FCS
       bytes, so packets of 9 to 12 bytes all start at an even word and every
       read goes to bank 0. In ``test=slowsys`` (13.2 ns, L = 10, a packet
       every 2.78 cycles) bank 0 would carry a write and a two-cycle read per
       packet, 108% of its time. The descriptors in use pass 768 after about
       7,050 of the run's 9,000 packets, and ``DROP_DESC_FULL`` starts near
       9,400.
     - high
     - The writer stores no word that would hold only FCS bytes, so a packet
       takes ceil((L - 4) / 8) words and consecutive reads always change
       bank. The specification derives the staging and prefetch depths for
       the worst case at a packet's end.
     - ``test=slowsys`` on Rapla-FRM-J, with ``DROP_DESC_FULL`` and
       ``DESC_HIGH_WATER`` at 0, and its worst packet-end case behind a jumbo
       packet; the assertion of the writer's staging entry; faulty copies
       ``bench_j_fcs_word`` and ``bench_j_staged_bank``
   * - J2
     - The plan kept release 2.0's outline. Cells of about 0.63 mm2 and
       macros of 1.33 mm2 fill 61% of the 1,796 um core, while the
       requirements size the core for 52% or the pad ring's minimum,
       whichever is larger. The floorplan check at 52% fails at the first
       placement, and 52% needs a core of about 1,940 um and a die of about
       2,704 um, past release 2.0's die goal.
     - high
     - Rapla-FRM-J gets its own outline, sized at RTL freeze for 52% from the
       measured area, with the pads in their order spaced by I/O fillers. Its
       limits restate the chip's without release 2.0's die goal, and its own
       die goal joins them at freeze. The frozen check keeps the ports and
       the pin order.
     - the floorplan check at 52% in CI, the outline at RTL freeze
       (README), and sign-off's frozen check against release 2.0's final DEF,
       run r29
   * - J3
     - Release 2.0's design description already has twelve bench runs,
       sign-off's maximum, so a thirteenth run for jumbo traffic fails the
       bench check and ``bench_jumbo_mbps`` never exists for its goal.
     - high
     - The jumbo traffic goes into one of Rapla-FRM-J's twelve runs, which
       prints ``FIGURE jumbo_mbps``.
     - sign-off's bench and goals checks on Rapla-FRM-J, with
       ``bench_jumbo_mbps`` from ``test=long``, run r29
   * - J4
     - The two-cycle read rules concern ``A_MEN``, ``A_REN`` and the read
       register's enable inside the chip. The testbench may not reach inside
       the design, and the netlists keep none of these names, so the
       testbench cannot check them as the plan wrote it.
     - medium
     - The rules are RTL assertions at each bank, checked in every RTL run.
       The documents say that the netlist runs cannot see them and that the
       netlists rest on equivalence and the multicycle constraint.
     - the assertions ``a_read_t0``, ``a_read_t1`` and ``a_read_t2`` in
       every RTL run of Rapla-FRM-J, and the faulty copy
       ``bench_j_read_enable``, which fails on ``a_read_t2``
   * - J5
     - ``BUF_LEVEL`` holds descriptors in [25:16] and words in [11:0].
       Behind a packet at the new default ``MAX_LEN``, 1,023 descriptors and
       the push in flight make 1,024, which reads as 0, and up to 4,096 words
       need 13 bits.
     - medium
     - The fields widen into the reserved bits at the same address, and the
       high-water marks scale with them.
     - ``BUF_LEVEL`` read at 4,096 words and 1,024 descriptors in
       ``test=giant``, and the faulty copies ``bench_j_level_words`` and
       ``bench_j_level_descriptors``
   * - J6
     - The wrapper's BIST capture register loads ``A_DOUT`` in every cycle
       and was timed in one cycle in func and bist. The 9.03 ns read, 5% OCV,
       0.3 ns of uncertainty and its setup make about 10.0 ns, so it fails
       the slow corner like the read register.
     - high
     - The multicycle from the macro's ``A_CLK`` through ``A_DOUT`` covers
       the BIST capture register too, which loads only at t2 of a BIST read,
       and the March elements leave the cycle after each read idle.
     - sign-off's timing in func and bist at the slow corner (runs r28
       and r29), the wrapper's assertions with the faulty copies
       ``bench_j_bist_capture`` and ``bench_j_bist_gap``, and BIST on the
       final netlist with a stuck cell in each macro, run r29

The lesser notes were all taken into the plan: the drain brings 864 words,
not 865; the core of release 2.0 is 3.224 mm2; the 14-bit ``MAX_LEN`` field
stops at 16,383. The reviewer put the macros' power at 155 pJ a write and
122 pJ a read for one 2048 x 64, against 118 and 97 pJ for two 1024 x 32, so
that even 1.32 times release 2.0's macro power keeps the core at about
26.0 mW, within 27.0.
