r33 and r34: both parts signed again at f9a52d4
===============================================

Commit cbd3251 added a case to ``test=giant`` for the mutant that run r31 left
alive (109, ``~first_kept`` inverted in ``pkt_write``'s ``room_ok``), so the
testbench differs from that of runs r31 and r32. Both parts were signed again
at f9a52d4 with 6 threads, one after the other in the same build, with the
layout runs that their tester views name::

    make signoff RELEASE=2.1 LAYOUT_RUN=r31 THREADS=6    (run r33)
    make signoff LAYOUT_RUN=r32 THREADS=6                 (run r34)

Release 2.1's layout was redone from placement, since the scan stitching
script had changed after r31 (e137829), and its final DEF and netlist came
out byte for byte those of r31. Rapla-FRM-J's layout was unchanged.

Release 2.1 (r33)::

    SIGNOFF PASS rapla_frm_2_1: 32 passed; not applicable: levels, faults

Every figure equals r31's, and the record check passed against r31's row
(17 of 17). The mutation run caught 28 of 30 and 16 of 20: mutant 109 is
caught, and the six survivors are release 2.0's. The bench's twelve runs
took 34.0 s (``rtl_simulation_s``). The scan shift, four-state, TAP, BIST,
pad order, clock tree, pin, power and pad edge scripts passed after it, each
with its failing case, and ``make`` ended with exit code 0.

Rapla-FRM-J (r34)::

    SIGNOFF OPEN rapla_frm_j (not signed off): 30 passed; open: frozen;
    not applicable: rebuilt, levels, faults

Every figure equals r32's, and the record check passed against r32's row
(19 of 19). The frozen check stays open as the ``tool:`` row of
``signoff/pending``. The mutation run caught 28 of 30 and 15 of 20, with the
seven survivors of r32. The bench's twelve runs took 50.8 s, over the 40 s
that sign-off asks for. The scripts after it passed, each with its
failing case: the pad order, the scan shift (16 of 16 chains), four-state,
TAP, BIST (0x0015, 0x05bf and 0x027f with stuck cells, and the case with
``line_clk`` stopped), the clock tree check, the pin check against release
2.0, the power breakdown and the pad edge table. ``make`` ended with exit
code 0.

CI
--

``.ci/run`` on a clean clone of f9a52d4, with an empty HOME, passed in
21 min 37 s (exit 0) at a lower priority while runs r33 and r34 shared the
machine. It ran Rapla-FRM-J's sign-off checks through mutants (28 of 30 and
15 of 20), release 2.1's bench, the 28 faulty copies, the BIST done bench of
both parts, the mutant proofs, Rapla-FRM-J's synthesis and placement with
the floorplan, constraint, pinout and chain checks, equivalence, sign-off's
early check and the netlist simulations of the placed design.
