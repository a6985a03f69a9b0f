r21: release 1.3, with releases 1.2 and 1.1 from the same checkout
==================================================================

The record of r20 was committed (d72dbc6), and the proof of the wired netlist
before routing was added to the flow (bcbc717, 8a3feef). The release run was
made from a clean clone of 8a3feef, next to a copy of the locked limits, with
an empty build folder, at 6 threads::

    make signoff LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release

It started at 13:12 and took 78 min 17 s, and every step ended with exit
code 0. The run name is that of r20, whose layout this run builds again, so
that the committed pinout, chain description and spare lists hold for both.

Two earlier release runs were not completed. One, from a clean clone of
3ffd714, passed 31 checks and failed only ``record``, since
``runs/signoff.csv`` had no row for ``rapla_frm_1_3`` before r20's was
committed. The other, from d72dbc6, was stopped after 23 passed checks when
8a3feef added the proof below; nothing had failed.

The build
---------

The build gave the databases of releases 1.0, 1.1 and 1.2 once more, each
equal to the checksums of its release build, stopped on each broken copy as
it must, and proved the wired netlist before routing it::

    release 1.0 database: 6_final.def equals its checksum
    release 1.1 database: 6_final.def equals its checksum
    release 1.2 database: 6_final.def equals its checksum
    bist netlist, case line_stop: PASS           (wired netlist, make metal_sim)
    ECO: netlist to route equals the checked netlist
    wired netlist proof failed on the tied HOLD exit as it must
    release 1.2 check stopped on the moved spare as it must

The lines are in the log's order, shortened, with a note in parentheses;
each database line stands for both files, the DEF and the netlist. Between
the simulation and the route, ``make metal_proof`` proved the synthesis of
1.3's RTL equal to the RTL and the wired netlist equal to that synthesis,
each with exit code 0 in about 8 s at 6 threads; on the copy with the HOLD
exit tied low the tool gave no answer (exit code 2), which fails. The final DEF and netlist of release 1.3
are byte for byte those of r20 (sha256 431e7dec40cead11... and
5a570c3a44636cea...). The GDS files differ in their bytes, but
``scripts/mask_diff.py`` finds all 57 layers identical to r20's.

Sign-off
--------

The verdict under the release bars, with the record check against r20's
figures in ``runs/signoff.csv``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  frozen       12 of 12 items passed, 287 s
    PASS  rtl          7 of 7 items passed, 1259 s
    PASS  lvs          22 of 22 items passed, 1976 s
    PASS  drc          3 of 3 items passed, 2169 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 3064 s
    PASS  mutants      2 of 2 items passed, 3108 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm_1_3: 32 passed; not applicable: levels, faults

Every recorded figure equals r20's: setup +0.668 ns and hold +0.086 ns worst
over the five modes and three corners, 104.38 mW, 24,536 synthesized cells,
and a wire length of 2,539,059 um. The frozen check again found 0 cells
added, removed, resized or moved and 14 nets rerouted, with ``placement``,
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and the top metals kept and ``spare_28_dff0`` the only
exception. The extra rules were judged in r20 on the same layout. ``rtl``
again rests five bits of the B2 error count on 20,000 random cycles, as its
note says.

The pad order check, the netlist simulations of the final netlist and the
clock tree check passed as in r20, and each failed on its bad input::

    ok   95 pads bond to their own ports and supplies, 81 signal ports
    scan: 16 of 16 chains passed
    four state: PASS
    tap netlist: PASS
    bist netlist: PASS
    bist netlist, case line_stop: PASS
    BIST with line_clk stopped failed on release 1.2's stale pass as it must
    Clock tree check: every clock within its limits at the slow corner.
    Clock tree check: every clock within its limits at the fast corner.

Releases 1.2 and 1.1 from the same checkout
-------------------------------------------

In the same checkout and build, once the release run's sign-off had started,
the same Makefile ran with the release bars for releases 1.2 and 1.1, side by
side. Each had a simulation folder of its own::

    make signoff RELEASE=1.2 LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release SIM_WORK=$PWD/build/sim_1_2
    make signoff RELEASE=1.1 LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--release SIM_WORK=$PWD/build/sim_1_1

They reused the databases of 1.0, 1.1 and 1.2 that the release run had built
from the copies of the sources with 1.3's change taken out. Each signed its
own configuration, with the record check against its own figures in
``runs/signoff.csv`` (r17 for 1.2, r13 for 1.1)::

    PASS  frozen       8 of 8 items passed, 224 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm_1_2: 32 passed; not applicable: levels, faults

    PASS  frozen       6 of 6 items passed, 312 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm: 32 passed; not applicable: levels, faults

Release 1.2's frozen check found again 595 cells added, 2 moved and 240 nets
rerouted against 1.1. Release 1.1's found 6 cells added and 19 nets rerouted
against 1.0. Hold is +0.098 ns in both, and setup +0.668 ns in both. The
pad order check, the scan shift, four-state, TAP and BIST simulations, and
the clock tree check passed on each release's final netlist, with their
failing cases. Release 1.2's run took 53 min 16 s, and release 1.1's 55 min
24 s, with all three runs sharing the machine.

An earlier pair of the same runs, in the checkout of the first release run
above (3ffd714), also gave SIGNOFF PASS for both.

CI
--

``.ci/run`` with an empty HOME, on a clean clone of 616573f (8a3feef with the
documents of r20 added), with nothing else running on the machine, passed in
13 min 53 s at the default 6 threads::

    HOME= .ci/run

It runs no layout stage beyond global placement. For release 1.3 it adds only
the synthesis of the current RTL with its proof, the bench on release 1.2's
RTL as a faulty copy, and the proof of the new mutant; none of them needs a
layout. An earlier measurement of the same kind, on 3ffd714, took 22 min
18 s; why that one was slower was not looked into.
