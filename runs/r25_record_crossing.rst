r25: release 2.0's first record run, stopped by the crossing check
==================================================================

The first record run of release 2.0 ran from a clean clone of 94ec7db with an
empty build folder and 6 threads::

    make signoff LAYOUT_RUN=r25 THREADS=6 SIGNOFF_FLAGS=--record

It rebuilt releases 1.0 to 1.3 on the way, each equal to its checksums, and
release 1.3's check stopped on its failing case as it must. Sign-off passed
30 checks in 71 min, among them power, goals, the kit's rule deck with its
extra rules, LVS, the gate-level runs and the mutants, and failed one::

    FAIL  crossings    17 of 18 items passed, 199 s
            fail reset/rst_n: rst_n to u_line_reset.pad_stage[0]: stage 1 of 2 (u_line_reset.pad_stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_0, u_line_reset.pad_stage[1]
    SIGNOFF FAIL rapla_frm_2_0 (not signed off): 30 passed; failed: crossings; not applicable: levels, faults, record

The layout's scan stitching had put the first stage of the line domain's
reset synchronizer last before a tree crossing of chain 7, so its output also
drove the data input of a lockup latch. Release 1.0's stitching keeps such
stages from ending a chain, but not from standing before a lockup latch, and
the order of release 2.0's registers put one there. A scan input of a flop
does not count as a load in the check, since scan enable is held low, but the
latch's data input does.

The fix (d47ff4f) lets such a stage trade places with the flop before it on
the same clock, in release 2.0's stitching only. The rebuilt layout moved one
stage and passed the crossing and structure checks (``signoff run
signoff/rapla_frm_2_0.toml --only crossings,structure``, 16 s). The pinout,
chain description and spare list were written again from it, and the record
run r26 was started on the result.

Its other figures are not kept, since the layout it measured changed. In the
window it gave 114.03 mW, 24.39 mW of it in the core, with setup slack
+0.686 ns and hold slack +0.105 ns.
