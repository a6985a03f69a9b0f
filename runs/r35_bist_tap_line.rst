r35: the line engine at the TAP, before and after the mends
===========================================================

The BIST done bench of commit aa7a5ef checked only the system engine's last
fail bit against its done. The line engine also sets its last fail bit
(``u_es_ram1``) and its done on one edge, and it restarts from ``u_es_ram1``
to ``u_es_ram0`` when BIST is loaded again, as the system engine restarts
from its last port. Neither had a test that failed without its mend. The
bench, now in ``tests/bist_done``, got two cases for them at 4e4f7e8, both
run on the RTL of both parts, and on release 2.1's RTL without the mends.

Line engine's last fail bit
---------------------------

``case=line_skew`` holds bit 13 of ``u_es_ram1``'s port A read data at 1 and
lets the line engine's fail bit 1 reach its synchronizer 2 ns after the first
``tck`` edge that follows line done, 20.2 ns after done in both parts. On
jtag_tap with done through two stages, as the fail bits
(``tests/cases/bench_done_two_stages.patch``)::

    BENCH FAIL: 132.807 us: a Capture-DR at this tck edge loads BIST_STATUS 0004,
      line done before the line engine's fail bit of u_es_ram1 (bits 008e expected)
    bist tap: tester kept BIST_STATUS 0004 from scan 1 after done, 132.640 us after the load

With the mend, on both parts::

    bist tap: tester kept BIST_STATUS 008e from scan 2 after done, 133.480 us after the load
    bist tap: 102 tck edges with the done bit set, 0 of them with fail bits missing

The system engine's case, with its fail bit 35 ns late, fails the same copy
with 0x0015 kept by the tester, a pass read from a failing die.

Line engine's restart
---------------------

``case=line_restart`` loads BIST a second time while the line engine
marches ``u_es_ram1`` (66 to 132 us after the first load) on a fault-free
chip. The load time was chosen by a sweep from 66 to 130 us in steps of
4 us, 17 times on each part, with the March engine of
``tests/cases/bench_bist_restart.patch`` (no mend) and with the RTL as it is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Second load after the first (us)
     - Without the mend
     - With the mend
   * - 70 to 98, 110, 114, 122, 126
     - 0x005F on both parts
     - 0x0015 on both parts
   * - 66, 102, 106, 118, 130
     - 0x0015 on both parts
     - 0x0015 on both parts

0x005F is line engine failed and ``u_es_ram0`` failed: the interrupted
element's reads are compared against ``u_es_ram0``'s data after the start
has cleared the fail bit. The case runs at 90 us, where the load found the
engine at address 200 of ``u_es_ram1``. A load at 40 us, outside that
march, fails the bench's own check that the load came during it.

Runs
----

::

    make bist_done_skew bist_line_restart bist_tap_fails

passed in 1 min 12 s on 3 simulator threads: six skew runs and two restart
runs passed, and the three runs of the faulty copies failed with the lines
above. ``make ci`` runs the three targets.

CI runs the restart at 90 us only, so a fault that shows at other load times
alone would pass it.

The frozen check of Rapla-FRM-J, tried again
--------------------------------------------

With Rapla-FRM-J's layout and release 2.0's database rebuilt at ded403e
(``make spare_finish`` and ``make release_2_0_layout``, 6 threads), the
frozen check alone stops as it did in runs r29, r32 and r34::

    signoff run signoff/rapla_frm_j.toml -D build=build --only frozen --out build/signoff/frozen_retry -j 6
    OPEN  frozen       0 of 1 items passed, 40 s
            error run: yosys exited with 1: ERROR: Module `rapla_frm_j' not found!

The sign-off command is still 1.6d, and its ``[frozen]`` table has no key
for the start's top cell, so the row stays in ``signoff/pending`` as a tool
row.

CI
--

``.ci/run`` on a clean clone of 1460ef3, with an empty HOME, passed in
20 min 44 s (exit 0), with the three BIST TAP targets among its steps. The
same on d94b6d2, before them, took 21 min 1 s on this machine. At 8b5709f,
where the make variable of the proof budget was renamed, it passed in
21 min 7 s.
