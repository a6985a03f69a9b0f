r36: make signoff from a clean clone, every release
===================================================

Until 5cccc09, ``make signoff`` stopped at once without ``LAYOUT_RUN``
("Name the layout run that made the tester views"), and with it signed one
part only. Releases 1.1 to 2.0, whose figures ``runs/signoff.csv`` also holds,
could be signed only by hand at commit 7fb10ec. Two commits changed that:

- 6c89b96: ``make signoff`` lays out release 2.0 (at 7fb10ec, unpacked from
  the history into the build folder), Rapla-FRM-J and release 2.1 side by
  side, then takes each of the six parts through its checks, its sign-off run
  and its netlist scripts. The configurations of releases 1.1 to 2.0 name the
  unpacked tree and its build, so that they are signed from this checkout
  against its lock, pending list and record. ``LAYOUT_RUN`` takes the run
  that a part's committed tester views name.
- f6eac17: at most ``SIGNOFF_RUNS`` sign-off runs at once (2), a failed
  verdict holds back no other part, and the verdicts are judged at the end.
  Each step (``before_2_0``, ``sign_2_0``, ``after_2_0`` and so on) also
  runs alone.

The first run
-------------

A clean clone of 6c89b96, next to a copy of the locked limits, with an empty
build folder, an empty HOME and 6 threads, ran ``make signoff SIGNOFF_JOBS=4``
from 03:12. The three layouts and the current parts' steps before sign-off
took about 11 minutes. Once the earlier releases' steps had ended too, up to six sign-off runs shared the machine's 47 GB with a
CI run, and the kernel ended two of them::

    Out of memory: Killed process 13898 (python3) ... anon-rss:9024808kB
    Out of memory: Killed process 3842 (python3) ... anon-rss:7243268kB
    make[2]: *** [Makefile:483: part_sign] Error 137
    make[1]: *** [flow/earlier_releases.mk:88: sign_2_0] Error 137

Those were Rapla-FRM-J's and release 2.0's. Their DRC processes (about 2.6 GB
each) were left running and were stopped by hand, as were the CI run and
release 1.1's sign-off, which had just started, to save the three runs that
were still going. ``make`` ended with exit code 2 at 05:09. Each sign-off
run holds about 7 to 9 GB itself and starts up to six DRC processes of 1 to
2.7 GB, which is the 20 GB that f6eac17 budgets for one run.

The three runs that were left gave::

    rapla_frm_2_1: SIGNOFF PASS rapla_frm_2_1: 32 passed; not applicable: levels, faults
    rapla_frm_1_3: SIGNOFF PASS rapla_frm_1_3: 32 passed; not applicable: levels, faults
    rapla_frm_1_2: SIGNOFF PASS rapla_frm_1_2: 32 passed; not applicable: levels, faults

The rest, at f6eac17
--------------------

The clone was brought to f6eac17, and in the same build folder
``make signoff PARTS="j 2_0 1_1"`` ran from 04:54. It found the layouts and
release 2.0's database unchanged and redid the three parts whose sign-off
had been ended. Beside it, ``make after_1_3`` and ``make after_1_2`` ran the
scripts that the first run had not reached for those two releases.

.. list-table::
   :header-rows: 1

   * - Part
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Mutants
   * - Rapla-FRM-J (``rapla_frm_j``)
     - OPEN, 30 passed, frozen open (tool row)
     - +0.800
     - +0.113
     - 115.2 (core 25.6)
     - 28 of 30, 15 of 20
   * - release 2.1 (``rapla_frm_2_1``)
     - PASS, 32 checks
     - +0.695
     - +0.109
     - 114.1 (core 24.5)
     - 28 of 30, 16 of 20
   * - release 2.0 (``rapla_frm_2_0``)
     - PASS, 32 checks
     - +0.640
     - +0.110
     - 114.3 (core 24.7)
     - 28 of 30, 15 of 20
   * - release 1.3 (``rapla_frm_1_3``)
     - PASS, 32 checks
     - +0.668
     - +0.086
     - 104.4
     - 28 of 30, 15 of 20
   * - release 1.2 (``rapla_frm_1_2``)
     - PASS, 32 checks
     - +0.668
     - +0.098
     - 104.4
     - 28 of 30, 16 of 20
   * - release 1.1 (``rapla_frm``)
     - PASS, 32 checks
     - +0.668
     - +0.098
     - 104.4
     - 28 of 30, 16 of 20

Every part's record check passed against its row in ``runs/signoff.csv``,
and the ``rebuilt`` check held each release's tester views equal to the
committed ones, so the layouts are those of runs r31 (2.1), r32
(Rapla-FRM-J), r26 (2.0) and r20 (1.1 to 1.3). The databases of releases 1.0
to 2.0 came out equal to the checksums of their release builds, and each
checksum check stopped on its broken copy::

    release 1.0 database: 6_final.def equals its checksum
    release 1.1 database: 6_final.v equals its checksum
    release 1.2 database: 6_final.def equals its checksum
    release 1.3 database: 6_final.v equals its checksum
    release 2.0 database: 6_final.def equals its checksum

Their pictures are those of the runs that made them:

.. image:: r31_layout.png
   :width: 300

.. image:: r32_layout.png
   :width: 300

Rapla-FRM-J's frozen check stopped as in runs r29 to r35::

    error run: yosys exited with 1: ERROR: Module `rapla_frm_j' not found!

It stays the ``tool:`` row of ``signoff/pending``, and ``make
check_pins_2_0``, which ``after_j`` runs with its failing case, passed in
its place.

After every sign-off run the part's scripts passed, each with its failing
case: the pad order, the scan shift (16 of 16 chains), four-state, TAP and
BIST simulations on the final netlist, BIST with ``line_clk`` stopped where
the release has it, the clock tree check, and for releases 2.0, 2.1 and
Rapla-FRM-J the power breakdown and pad edge table; for the two current
parts also the spare report and the pin check against release 2.0.
The second call ended at 07:00 with exit code 0 and this summary::

    rapla_frm_j: SIGNOFF OPEN rapla_frm_j (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults
    rapla_frm_2_0: SIGNOFF PASS rapla_frm_2_0: 32 passed; not applicable: levels, faults
    rapla_frm: SIGNOFF PASS rapla_frm: 32 passed; not applicable: levels, faults

``make after_1_3`` and ``make after_1_2`` ended with exit code 0 too.

The first call took 1 h 56 min and the second 2 h 6 min, with the two
overlapping from 04:54 to 05:09. Release 1.1's sign-off, the last in its
lane, ran alone at the end.

The verdict judgement
---------------------

In another build, ``make signoff PARTS=2_1 SIGNOFF_FLAGS=--no-such-flag``
made sign-off stop on its arguments. The summary printed that line as the
part's verdict and set the exit status to 1, over the status 2 of the steps
that failed after it for want of sign-off's power folder::

    rapla_frm_2_1: signoff run: error: unrecognized arguments: --no-such-flag
    make: *** [Makefile:552: signoff] Error 1

Commit 0e23615, after this run, also removes each part's log before the
sign-off runs, so that a part whose sign-off never started shows no earlier
verdict.

What was not run
----------------

No single ``make signoff`` ran all six parts at f6eac17 from an empty build:
the second call reused the first one's layouts and the results of the three
parts that it had finished. The release bars (``--release``) were not asked
for, and the hand-off views were not built. Under load, the bench of release
2.1 took 63 s and Rapla-FRM-J's 53 s, over the 40 s that sign-off asks for,
which it notes and does not fail.

CI
--

``.ci/run`` on a clean clone of 0e23615, with an empty HOME, passed in
32 min 19 s while release 1.1's sign-off shared the machine for its first
12 minutes. On a clean clone of 546a643, which changes documents only, with
nothing else running, it passed in 26 min 40 s. A CI run on 6c89b96 was
stopped during the first call, as said above.
