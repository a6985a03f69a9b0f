r19: the changed BIST run on release 1.2's RTL
=============================================

Release 1.3 changes ``test=bist_close`` to the behaviour that the
specification now gives for a BIST started with ``line_clk`` stopped (section
BIST, Waiting for the line run). Before the RTL was changed, the new run was
given release 1.2's RTL, which is the current RTL with
``eco/bist_line_run.patch`` taken back out of ``rtl/``. The same run is the
``stale_done`` case of ``make bench_fails``, which must fail::

    make bench_fails THREADS=3

It passed in 4 min 22 s: every faulty copy failed as expected, release 1.2's
RTL among them. The run of release 1.2's RTL printed::

    bench: tb/rapla_frm_tests.svh of bist_line_run.patch left out, outside rtl/
    patching file rtl/mbist_sys.sv
    1576.531 us: BIST_STATUS 0015 after the first BIST
    1601.751 us: BIST loaded, line_clk stopped
    BENCH FAIL: 2635.171 us [bist_close] BIST with line_clk stopped: BIST_STATUS 0015
      1033.4 us after the load, done without a line run since the load
    2880.791 us: BIST loaded, line_clk stopped
    3822.151 us: line clock back 941.4 us after the load, BIST_STATUS 0004
    3958.651 us: BIST_STATUS 00ff, line done low 5.5 and high 136.5 us, system done
      87.4 us after the return
    BENCH FAIL: 3958.651 us [bist_close] late line_clk: system done 49.1 us before the
      line done, though port B takes 102.5 us
    BENCH FAIL: 3958.651 us [bist_close] late line_clk: BIST_STATUS 00ff, expected 0015
    3960.151 us: BIST loaded, first of two, line_clk stopped
    3960.671 us: BIST loaded, second of two, line_clk stopped
    BENCH FAIL: 4996.071 us [bist_close] double load with line_clk stopped: BIST_STATUS
      00df 1035.4 us after the load, done without a line run since the load

What the lines show
-------------------

- With ``line_clk`` stopped, release 1.2 reports a pass (``0015``) 1,033 us
  after the load, as soon as the system engine has finished. The line result
  in it is that of the first BIST, and no line run took place.
- ``line_clk`` returned 941 us after a load, just after the system engine
  reached HOLD. Release 1.2 had already passed HOLD on the old done and was
  marching port B of both elastic store macros. The line engine, started by
  the returning clock, marched port A of the same macros at the same time.
  Both engines then reported both macros failed (``00ff``), though neither is
  faulty. This is the collision that review case E3 left open.
- After two loads with ``line_clk`` stopped, release 1.2 again reports done
  without a line run, and the result (``00df``) carries the failures of the
  collision before it.
- ``rst_n`` during the wait, with the clock returning afterwards and traffic
  behind it, passed on release 1.2 as well: its engines do not start after
  ``rst_n`` either.

The same run passes on release 1.3's RTL, where the system engine waits in
HOLD until a line run that started after its own start has ended: line done
low 5.5 us and high 136.5 us after the clock returned, system done 103.7 us
after the line done, and ``0015``.

Run time
--------

``test=bist_close`` now simulates 8.07 ms instead of 3.32 ms. In sign-off's
simulator it takes 15 to 18 s, and the whole bench 54 to 57 s against 48 s
before, over sign-off's guideline of 40 s (a note of the bench check).
