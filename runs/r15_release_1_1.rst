r15: release 1.1
================

The record of r13 was committed (bb44606), and the release run was made from a
clean clone of that commit, next to a copy of the locked limits, with an empty
build folder, at 6 threads::

    make signoff LAYOUT_RUN=r13 THREADS=6 SIGNOFF_FLAGS=--release

It took 72 minutes 51 seconds, and every step ended with exit code 0. The run
name is that of r13, whose layout this run builds again, so that the committed
pinout and chain description hold for both. CI ran on the same commit beside
it and passed in 25 minutes 25 seconds at 4 threads.

The base build gave release 1.0's database once more, and the patch the same
six cells::

    release 1.0 RTL: 42 files equal to their checksums
    release 1.0 database: 6_final.def equals its checksum
    release 1.0 database: 6_final.v equals its checksum
    eco_patch: 3 substitutions mend 57 inputs, 0 inputs take copied cones; 6 cells and 6 nets to add

The final DEF and netlist of the ECO are byte for byte those of r13. The
verdict under the release bars, with the record check against r13's figures in
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  frozen       6 of 6 items passed, 360 s
    PASS  rtl          7 of 7 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 2407 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          22 of 22 items passed, 2673 s
    PASS  mutants      2 of 2 items passed, 2939 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rapla_frm: 32 passed; not applicable: levels, faults

Every recorded figure equals that of r13: setup +0.668 ns and hold +0.098 ns
worst over the five modes and three corners, 104.4 mW, 24,536 synthesized
cells, a wire length of 2,532,883 um. The frozen check again found no change
in placement, ports, pins, pin order, outline or clock trees, with 6 cells
added and 19 nets rerouted. The netlist simulations of the final netlist and
the clock tree check passed as in r13, and each failed on its bad input::

    scan: 16 of 16 chains passed
    bist: packet bus checked for 107605 cycles from the rise of bist_en, 1 closing words, 0 words after them
    bist: PASS, done within 1076 us
    four state: PASS
    tap: PASS
    Clock tree check: every clock within its limits at the slow corner.

The extra rules of the kit's deck were not part of this run (run r14).
