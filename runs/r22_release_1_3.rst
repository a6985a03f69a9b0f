r22: release 1.3 at 1aaf81c, with releases 1.2 and 1.1 from the same checkout
=============================================================================

Run r21 signed release 1.3 at 8a3feef. Its failing proof case then still read
the equivalence tool's verdict line in ``flow/metal_eco.mk``, which belongs
in ``tools/``. The next commits judge that case by exit code alone (9c1c542)
and change documents only. The release run was made again, from a clean clone
of 1aaf81c, next to a copy of the locked limits, with an empty build folder,
at 6 threads::

    make signoff LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release

It started at 14:48 and took 79 min 22 s, and every step ended with exit code 0.
Releases 1.2 and 1.1 ran in the same checkout and build, side by side with
it once its sign-off had started, each with a simulation folder of its own::

    make signoff RELEASE=1.2 LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release SIM_WORK=$PWD/build/sim_1_2
    make signoff RELEASE=1.1 LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release SIM_WORK=$PWD/build/sim_1_1

The build
---------

As in r21, the databases of releases 1.0, 1.1 and 1.2 came out equal to the
checksums of their release builds, and each check stopped on its broken copy.
The BIST simulation of the wired netlist with ``line_clk`` stopped passed,
and ``make metal_proof`` proved the synthesis of 1.3's RTL equal to the RTL
and the wired netlist equal to that synthesis, each with exit code 0, before
the route; the copy with the HOLD exit tied low failed the proof::

    bist netlist, case line_stop: PASS
    ECO: netlist to route equals the checked netlist
    wired netlist proof failed on the tied HOLD exit as it must
    release 1.2 check stopped on the moved spare as it must

The final DEF and netlist of release 1.3 are byte for byte those of r20 and
r21 (sha256 431e7dec40cead11... and 5a570c3a44636cea...).

Sign-off
--------

The verdicts under the release bars, each with the record check against its
release's figures in ``runs/signoff.csv`` (r20, r17 and r13)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  frozen       12 of 12 items passed, 232 s
    PASS  rtl          7 of 7 items passed, 674 s
    PASS  lvs          22 of 22 items passed, 1911 s
    PASS  drc          3 of 3 items passed, 2344 s
    PASS  gatesim      24 of 24 items passed, 3154 s
    PASS  mutants      2 of 2 items passed, 3264 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm_1_3: 32 passed; not applicable: levels, faults

    PASS  frozen       8 of 8 items passed, 243 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm_1_2: 32 passed; not applicable: levels, faults

    PASS  frozen       6 of 6 items passed, 298 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm: 32 passed; not applicable: levels, faults

Under the release bars the drc check leaves out the kit's extra rules, as its
note says for a release of over 10,000 cells; r20 judged them on the same
layout.

Every recorded figure equals r20's: setup +0.668 ns and hold +0.086 ns worst
over the five modes and three corners, 104.38 mW, 24,536 synthesized cells,
and a wire length of 2,539,059 um. The frozen check again found 0 cells
added, removed, resized or moved and 14 nets rerouted, with ``base_layers``
among the kept keys and ``spare_28_dff0`` the only exception.

The pad order check, the netlist simulations and the clock tree check passed
on each release's final netlist and database, each with its failing case;
for release 1.3 the BIST case with ``line_clk`` stopped passed on its final
netlist and failed on release 1.2's, as it must::

    ok   95 pads bond to their own ports and supplies, 81 signal ports
    scan: 16 of 16 chains passed
    four state: PASS
    tap netlist: PASS
    bist netlist: PASS
    bist netlist, case line_stop: PASS
    BIST with line_clk stopped failed on release 1.2's stale pass as it must
    Clock tree check: every clock within its limits at the slow corner.
    Clock tree check: every clock within its limits at the fast corner.

The scan shift, four-state, TAP, BIST and clock tree checks also failed on
their bad inputs, as they must, for each of the three releases.

Releases 1.2 and 1.1 found again their frozen figures against their own
start (595 cells added, 2 moved and 240 nets rerouted for 1.2; 6 added and 19
rerouted for 1.1), and every figure of their records (r17 and r13).
Setup is +0.668 ns and hold +0.098 ns in both. Release 1.2's run took 55 min
36 s and release 1.1's 58 min 5 s, with all three runs sharing the machine.

CI
--

CI was measured in r21 on 616573f (13 min 53 s, with nothing else running).
The commits since change documents and ``flow/metal_eco.mk``, which CI does
not run.
