r27: release 2.0 at 843578d, with releases 1.3, 1.2 and 1.1 from the same checkout
===================================================================================

Release 2.0 was signed under the release bars from a clean clone of 843578d,
next to a copy of the locked limits, with an empty build folder and 6
threads::

    make signoff LAYOUT_RUN=r26 THREADS=6 SIGNOFF_FLAGS=--release

It started at 23:35 and took 57 min 47 s, and ended with exit code 0. Once
its sign-off had begun, releases 1.3 and 1.2 started in the same checkout and
build, each with a simulation folder of its own, and release 1.1 started when
2.0 had ended::

    make signoff RELEASE=1.3 LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release SIM_WORK=$PWD/build/sim_1_3
    make signoff RELEASE=1.2 LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release SIM_WORK=$PWD/build/sim_1_2
    make signoff RELEASE=1.1 LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release SIM_WORK=$PWD/build/sim_1_1

``LAYOUT_RUN=r20`` is the run that the committed tester views of releases
1.0 to 1.3 name, so the earlier releases take it in this checkout.

A first attempt at the same commit ended when the machine was shut down, after
release 2.0 and 1.2 had given SIGNOFF PASS and before 1.3 and 1.1 had ended;
its logs were lost with the machine, and every figure here comes from the
second attempt. In the second, the first start of release 1.3 stopped at
once with exit code 2: it and release 1.2 wrote the shared stamp of the
kit's fill script (``build/stamps/kit_fill.sha``) in the same second, and one
``mv`` found the other's file gone. Release 1.3 was started again eight
minutes later with the same command, and that run is the one below. Two
``make`` calls in one build folder are not guarded against each other; run
them one after the other, or start the second once the first has passed its
stamps.

The build
---------

The databases of releases 1.0, 1.1, 1.2 and 1.3 came out equal to the
checksums of their release builds, and each check stopped on its broken
copy::

    release 1.0 database: 6_final.def equals its checksum
    release 1.1 database: 6_final.v equals its checksum
    release 1.2 database: 6_final.def equals its checksum
    release 1.3 database: 6_final.v equals its checksum
    release 1.3 check stopped on the moved pin as it must

Release 2.0's final DEF and netlist are byte for byte those of the record
run r26 (sha256 942b3f2e00558563... and 9c0bfdc93540c22f...), so its layout
picture and hand-off views are those of r26.

Sign-off
--------

The verdicts under the release bars, each with the record check against its
release's figures in ``runs/signoff.csv`` (r26, r20, r17 and r13)::

    PASS  frozen       4 of 4 items passed, 129 s
    PASS  power        5 of 5 items passed, 603 s
    PASS  ir           2 of 2 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 1202 s
    PASS  lvs          23 of 23 items passed, 1478 s
    PASS  mutants      2 of 2 items passed, 2505 s
    PASS  gatesim      24 of 24 items passed, 2522 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rapla_frm_2_0: 32 passed; not applicable: levels, faults

    PASS  frozen       12 of 12 items passed, 156 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm_1_3: 32 passed; not applicable: levels, faults

    PASS  frozen       8 of 8 items passed, 140 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm_1_2: 32 passed; not applicable: levels, faults

    PASS  frozen       6 of 6 items passed, 156 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm: 32 passed; not applicable: levels, faults

Release 2.0's goals::

    die_area_um2: 6.5536e+06 (at most 6.5536e+06)
    bench_payload_mbps: 2396.2 (at least 2396)
    power_mw: 114.31 (at most 118)
    core_power_mw: 24.679 (at most 27)

Every recorded figure of release 2.0 equals r26's: setup +0.640 ns and hold
+0.110 ns worst over the five modes and three corners, 114.31 mW and a core
of 24.68 mW in frames 4 to 11, 23,643 synthesized cells and a wire length of
2,572,000 um. Static IR drop at the windowed power is 0.134% on VDD and
0.138% on VSS (at most 1.6%). The frozen check, from release 1.3's final DEF,
found 0 changes of ``ports``, ``pins``, ``pin_order`` and ``outline``.
Mutants: 28 of 30 and 16 of 20 caught; coverage 98.59% of lines and 96.98%
of branches. Under the release bars the drc check leaves out the kit's extra
rules, as its note says for a release of over 10,000 cells; r26 judged them
on the same layout.

Releases 1.3, 1.2 and 1.1 found again every figure of their records: setup
+0.668 ns in each, hold +0.086 ns, +0.098 ns and +0.098 ns, and 104.38,
104.37 and 104.37 mW over the whole workload run. The frozen check found 0
cells added, removed, resized or moved and 14 nets rerouted for 1.3, 595
cells added, 2 moved and 240 nets rerouted for 1.2, and 6 cells added and 19
nets rerouted for 1.1, each against its own start.

After sign-off each make ran the pad order check, the netlist simulations and
the clock tree check on its release's final netlist and database, each with
its failing case; for 2.0 also the power breakdown and the pad edge table::

    ok   95 pads bond to their own ports and supplies, 81 signal ports
    scan: 16 chains, 5516 flops, 6 lockups in build/tester_2_0/scan_chains.txt
    scan: 16 of 16 chains passed
    four state: PASS
    tap netlist: PASS
    bist netlist: PASS
    bist netlist, case line_stop: PASS
    BIST with line_clk stopped failed on release 1.2's stale pass as it must
    Clock tree check: every clock within its limits at the slow corner.
    Clock tree check: every clock within its limits at the fast corner.
    Sum of all kinds: 114.312 mW, sign-off's power_mw 114.312 mW

The scan shift, four-state, TAP, BIST, clock tree and power breakdown checks
also failed on their bad inputs, as they must, for each release that runs
them.

Times
-----

Release 2.0 took 57 min 47 s, 1.2 39 min 37 s and 1.3 42 min 59 s, with the
three sharing the machine; release 1.1, started when 2.0 had ended, took
34 min 49 s. These are wall times on a machine that ran up to three of them
at once. Every make ended with exit code 0.

CI
--

``.ci/run`` ran once on a clean clone of 843578d, with an empty HOME and
nothing else running on the machine, before this run started. It passed in
682 s (11 min 22 s), within the 25 minutes that CI is held to. The later
commits change documents only.
