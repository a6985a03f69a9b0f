Runs
====

One row per run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) in the functional mode, with 5% derates and the specified
uncertainty. Until the clock tree is built, clocks are ideal, so hold is not
judged and the forwarded ``pkt_clk`` lacks the delay of its own pad.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 16 16 8 8 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_first_synthesis.rst>`_
     - c50fe16
     - synthesis
     - sys -0.24 (synthesis estimate)
     - not reported
     - not run
     - not run
     - not run
     - 24,470 cells (23,091 with 24 counters)
   * - `r02 <r02_trial_placement.rst>`_
     - 373c451
     - global placement
     - sys +0.060, line +3.009, pkt_clk -0.505
     - pkt_clk -1.883
     - not run
     - not run
     - not run
     - 24,470 cells, 41%
