r18: release 1.2
================

The record of r17 was committed (22249bf), and the release run was made from
a clean clone of that commit, next to a copy of the locked limits, with an
empty build folder, at 6 threads::

    make signoff LAYOUT_RUN=r17 THREADS=6 SIGNOFF_FLAGS=--release

It started at 04:50 and took 86 min 3 s, and every step ended with exit code 0. The run name is that
of r17, whose layout this run builds again, so that the committed pinout,
chain description and spare list hold for both.

The build gave release 1.0's and release 1.1's databases once more, each
equal to the checksums of its release build, and the spare stage the same 35
clusters::

    release 1.0 RTL: 42 files equal to their checksums
    release 1.0 database: 6_final.def equals its checksum
    release 1.0 database: 6_final.v equals its checksum
    eco_patch: 3 substitutions mend 57 inputs, 0 inputs take copied cones; 6 cells and 6 nets to add
    release 1.1 database: 6_final.def equals its checksum
    release 1.1 database: 6_final.v equals its checksum
    SPARE: 35 clusters once the redundant ones are dropped.
    SPARE: 595 spare cells placed, at most 37.6 um from their seeds.
    Spare report: worst register to spare flop distance 281.0 um

The final DEF and netlist of release 1.2 are byte for byte those of r17. The
verdict under the release bars, with the record check against r17's figures
in ``runs/signoff.csv``::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 469 s
    PASS  gatesim      24 of 24 items passed, 2966 s
    PASS  drc          3 of 3 items passed, 3328 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 3362 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm_1_2: 32 passed; not applicable: levels, faults

Every recorded figure equals that of r17: setup +0.668 ns and hold +0.098 ns
worst over the five modes and three corners, 104.4 mW, 24,536 synthesized
cells, a wire length of 2,538,405 um. The frozen check found again 595 cells
added, 2 moved and 240 nets rerouted, with ``spare_*`` and the two mirrored
pads as its only exceptions. The extra rules were judged in r17 on the same
layout. The pad order check, the netlist simulations of the final netlist
and the clock tree check passed as in r17, and each failed on its bad input::

    ok   95 pads bond to their own ports and supplies, 81 signal ports
    scan: 16 of 16 chains passed
    four state: PASS, outputs known and at rest in 6210 checks over 6.3 us
    tap: PASS
    bist: result 0x0015: done 1, fail 0, line done 1, line failed 0, system done 1, system failed 0, failing macros: none
    Clock tree check: every clock within its limits at the slow corner.
    Clock tree check: every clock within its limits at the fast corner.

Release 1.1 from the same checkout
----------------------------------

Release 1.1 must stay buildable and signed off from release 1.2's checkout.
In the build of r17, whose clone was at 9021bad, the same Makefile ran with
the release bars for release 1.1, beside this run::

    make signoff RELEASE=1.1 LAYOUT_RUN=r17 THREADS=4 SIGNOFF_FLAGS=--release

It reused the databases of 1.0 and 1.1 that r17 had built, added 1.1's seal
ring and fill, and ran ``signoff/rapla_frm.toml``, whose ``extra_rules`` line
is gone, with the record check against r13's figures, which
``runs/signoff.csv`` still holds::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 428 s
    PASS  drc          3 of 3 items passed, 2624 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm: 32 passed; not applicable: levels, faults

The pinout and chain description of 1.1 equal those committed for 1.2, run
name included, and the netlist simulations and clock tree check passed on
1.1's final netlist with their failing cases. It took 102 min 34 s beside
this run and CI.

CI
--

``.ci/run`` with an empty HOME on a clean clone of bb15516, which differs from
22249bf in documents only, passed in 25 min 41 s at 6 threads, while this run
and the run above shared the machine. CI runs no new stage for release 1.2.
