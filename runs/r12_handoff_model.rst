r12: hand-off timing models in their mode, and the read-back against sign-off
=============================================================================

The hand-off views were rebuilt at commit 41177aa from the final database of
the release run r11, which the build folder held with the stamps of that
checkout. A dry run of ``make handoff`` found every stage stamp unchanged and
planned only the abstract and the three models. The folders
``build/handoff``, ``build/handoff_work`` and ``build/handoff_check`` were
emptied first, and the targets ran on 3 threads::

    make -n handoff BUILD=build THREADS=1                  5 s
    make -j3 handoff BUILD=build THREADS=1                20 s
    make -j3 handoff_check BUILD=build THREADS=1          25 s
    make handoff_check_fails BUILD=build THREADS=1        20 s

All four ended with exit code 0. Against the views of r08 on the r11
database, only the three Liberty models changed. The GDS, abstract, netlist,
SPEF and SDC views are byte for byte the same. The models were built twice in
this run, before and after a change to an error message of the read-back, and
came out byte for byte equal both times.

Scan data checks in the models
------------------------------

In r08 the board that holds the slow model failed setup by 9.824 ns in the
``sys_clk`` group, at ``line_data[15:10]``. These pins carry scan data into
chains that start in the system domain. The chip's constraints bound them with
a 20 ns ``set_max_delay -to`` on the scan data pins, and the model writer
leaves out every exception with ``-to`` or ``-through``. The model therefore
held setup and hold arcs from these pins to ``sys_clk``, which the board timed
from ``line_clk`` at the closest edges of the two periods.

The functional SDC holds test mode low by case analysis, and scan enable with
it, but this removes no check. The kit's scan flop characterizes its setup and
hold on SCD without a ``when`` condition, so the check stays whatever SCE
holds. A slow model written with an added case analysis of 0 on every SCE pin
was equal, byte for byte, to the model of r08. A ``set_false_path -to`` on the
SCD pins was also dropped and gave the same bytes. The writer keeps
``set_disable_timing``, so ``flow/handoff_model.sdc`` now disables the CLK to
SCD checks of every scan flop (5,515 cells), and ``make handoff`` adds it to
the functional SDC without the board drivers. The file is read by the hand-off
step alone and lies outside ``flow/constraints/``, so the layout stamps do not
see it. Disabling the checks per library cell gave the same model.

The board read-back now fails on negative setup or hold slack in any group,
and prints each failing group with its worst path. Its board report at the
slow corner, before and after::

    corner group             setup      hold
    slow   line_clk          3.169     2.249
    slow   sys_clk          -9.824     2.450
    slow   ring_clk         16.564     1.365

    corner group             setup      hold
    slow   line_clk          3.169     2.249
    slow   ring_clk         16.564     1.365

.. list-table:: Board with the model alone, worst slack in ns
   :header-rows: 1

   * - Group
     - r08, slow
     - r12, slow
     - r08, typ
     - r12, typ
     - r08, fast
     - r12, fast
   * - ``sys_clk`` setup
     - -9.824
     - no path
     - -8.408
     - no path
     - -7.601
     - no path
   * - ``line_clk`` setup
     - +3.169
     - +3.169
     - +4.537
     - +4.537
     - +5.290
     - +5.290
   * - ``pkt_clk`` setup
     - +1.827
     - +1.827
     - +3.069
     - +3.069
     - +3.793
     - +3.793
   * - worst hold
     - +0.991 (``tck``)
     - +0.991 (``tck``)
     - +0.592 (``tck``)
     - +0.592 (``tck``)
     - +0.293 (``pkt_clk``)
     - +0.293 (``pkt_clk``)

The ``sys_clk`` group is gone because no input pin but ``rst_n``, which
is timed under its own bound, reaches a register of that clock. Each model
holds 174 timing groups instead of 186. The 12 removed are the setup and hold
arcs of ``line_data[10]`` to ``line_data[15]`` to ``sys_clk``, at every
corner. At the slow corner the ``line_clk`` arcs of ``line_data[9:0]`` also
changed where a scan data check of the line domain had been the worst. Their
setup requirement fell by up to 0.26 ns (``line_data[1]``) and their hold
requirement by up to 0.23 ns (``line_data[4]``). Every other arc is unchanged.
Each input pin now has arcs only to the clock of its own input delay, and
``rst_n`` to the four clocks under its 10 ns bound.

``make handoff_check_fails`` builds a slow model from
``tests/cases/handoff_model_case_only.sdc``, which holds SCE low by case
analysis alone, and reads it back on the board. The model is the one of r08,
and the read-back fails with this message::

    rapla_frm_slow.lib fails timing on the board: sys_clk setup -9.824 ns from line_data[13] to u_chip/line_data[13].

The five earlier broken views failed as in r08.

Read-back against sign-off
--------------------------

In capture and shift at the slow corner the netlist read-back gave +0.345 ns
in its path delay group, and sign-off's tables give +1.748 ns. The +1.463 ns
that r08 quoted for capture is sign-off's worst setup in that mode, in the
``pkt_clk`` group. Both timings find the same worst path under the 10 ns
``rst_n`` bound, from ``rst_n`` through test mode's bypass of the reset
synchronizers to ``u_sys_target.reg_wdata[25]/D``. The read-back's arrival is
9.336 ns and sign-off's 7.933 ns, against the same required time of 9.681 ns.

The pin and the pad cell take 1.50 ns more in the read-back, and the rest of
the path 0.10 ns less. From sign-off's report::

         2  232.7840    0.1649    0.1338    0.1338 v rst_n (in)
         1   21.9326    0.2008    0.7312    0.8650 v u_pad_rst_n.u_cell/p2c (sg13g2_IOPadIn)

.. list-table:: The ``rst_n`` pin at the slow corner, falling edge
   :header-rows: 1

   * - Timing
     - Load on the driving cell (pF)
     - Edge at the pin (ns)
     - Driving cell (ns)
     - Pad cell (ns)
   * - read-back
     - 1.853
     - 1.176
     - 0.926
     - 1.441
   * - sign-off
     - 0.233
     - 0.165
     - 0.134
     - 0.731

The SDC drives ``rst_n`` with ``sg13g2_buf_8``. The hand-off SPEF, which is
the final stage's extraction by the router, holds a net for each of the 81
signal ports with 1.621 to 1.623 pF. In the final DEF these are special nets
without a wire, which join the bond pad to the pad cell through their pins and
a 4 by 4 um port pin on Metal5. Sign-off's own extraction holds 33,436 nets,
exactly the 33,517 of the hand-off SPEF less these 81, so sign-off loads each
port with the pad cell's pin alone.

Each step was shown by timing the hand-off netlist with the capture and shift
SDC and another SPEF, in scratch sessions that read the views as
``handoff_check_timing.tcl`` does:

.. list-table:: Slack of the ``rst_n`` bound, capture and shift, ns
   :header-rows: 1

   * - Parasitics
     - Slow
     - Typ
     - Fast
   * - hand-off SPEF
     - +0.345
     - +3.977
     - +6.003
   * - hand-off SPEF without the 81 port nets
     - +1.847
     - not run
     - not run
   * - sign-off's SPEF of r11
     - +1.749
     - +4.899
     - +6.685
   * - sign-off of r11 (its table of endpoint slacks)
     - +1.748
     - +4.899
     - +6.684

The port nets account for 1.50 ns at the slow corner. The remaining 0.10 ns
is sign-off's capacitance scale of 1.12 at that corner (0.88 at the fast one,
1.0 at the typical one), which the single extraction of the hand-off views
lacks. With sign-off's SPEF, the hand-off netlist and functional SDC give
sign-off's worst slack within 7 ps in each of the seven groups at the slow
corner (``sys_clk`` +0.675 against +0.668, ``line_clk`` +2.993 against
+2.991), so the two timings differ in their parasitics alone. The read-back's
timer files the ``rst_n`` recovery paths in its asynchronous group (+1.692 ns
at ``u_pb_ram2.capture[9]``), while sign-off keeps them out of its
asynchronous group, whose worst is +3.594 ns. Its table gives +2.427 ns for
that endpoint, and the read-back with sign-off's SPEF +2.424 ns.

The read-back was left as it is, because it times the views as an integrator
receives them, and no constraint was changed. The integration notes
(Rapla-FRM integration, section Netlist timing against sign-off) now say what
an integrator will see and why.

Which of the two loads is nearer the silicon was not settled. The bond pad is
a 70 by 70 um stack of Metal2 to TopMetal2. The technology LEF's area and
edge capacitance give about 0.10 pF for its Metal2 plate alone and 0.35 pF
for the six plates added up. Both lie well below the router's 1.62 pF and well
above the nothing that sign-off counts.

Not checked
-----------

The models were read by the router's timer alone, and no board tool read them
or the abstract. The arcs of ``line_data[9:0]`` were compared value by value
at the slow corner only. At the typical and fast corners only the set of arcs
was compared. The scan modes still have no model, and the netlist read-back
still reports slack without judging it. Sign-off was not run again. Its
figures above come from the reports of r11, and its SPEF files were read in
scratch sessions outside the build. No extraction of the bond pad was made to
decide between the two loads.
