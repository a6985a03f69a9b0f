r08: hand-off views and their read-back
=======================================

The hand-off views were made from the final database of run r10, the
``make signoff LAYOUT_RUN=r10 THREADS=6 SIGNOFF_FLAGS=--record`` of commit
542c536 in a clean checkout, which ended with SIGNOFF PASS. A dry run of
``make handoff`` first found every stage stamp unchanged and no layout stage
to redo, so the views come from the signed-off database itself. The targets
ran on 3 threads in that checkout. The first two ran while the last netlist
simulations of r10, which only read the layout, were still running::

    make -n handoff BUILD=build THREADS=1                 6 s
    make -j3 handoff BUILD=build THREADS=1               22 s
    make -j3 handoff_check BUILD=build THREADS=1         27 s
    make handoff_check_fails BUILD=build THREADS=1        8 s

All of them ended with exit code 0. The hand-off GDS is the one that sign-off
read in r10::

    d96dc1738a2be366499c0e5bb7c50e20ba29e7394e9ad53b732654a4e0347429  rapla_frm.gds

Views
-----

.. list-table::
   :header-rows: 1

   * - File in ``build/handoff/``
     - Made from
     - Note
   * - ``rapla_frm.gds``
     - copy of the final GDS
     - seal ring and fill included
   * - ``rapla_frm.lef``
     - ``flow/scripts/handoff_lef.tcl`` on ``6_final.odb``
     - 2,560 by 2,560 um, 81 signal pins, 4 supply pins on 14 bond pads
   * - ``rapla_frm.v``
     - copy of ``6_final.v``
     - physical-only cells left out
   * - ``rapla_frm_{slow,typ,fast}.lib``
     - ``flow/scripts/handoff_model.tcl``, one process each
     - functional mode, 81 pins, 186 arcs at each corner
   * - ``rapla_frm_{slow,typ,fast}.spef``
     - copies of ``6_final.spef``
     - 33,517 nets, the three files equal
   * - ``rapla_frm_{func,shift,capture,bist,jtag}.sdc``
     - each mode's list in ``signoff/rapla_frm.toml``, joined in order
     - header line names the files

OpenROAD's ``write_abstract_lef``, run on the same database, gives each
signal pin as a 4 by 4 um Metal5 square where the pad cell meets its bond pad,
and the supplies as core straps on TopMetal2. That is no use at the package,
so the abstract is written from the database instead. Each port is followed
through its net to its bond pads (``bondpad_70x70``), whose outlines on
TopMetal2 become the pin. The obstruction covers the die on Metal1 to
TopMetal1, and on TopMetal2 everything but the pads, in 272 rectangles.

The platform has one extraction rule file (``rcx_patterns.rules`` links to
``IHP_rcx_patterns.rules``) with a single model, and the router cannot scale
its extraction per corner. Every corner therefore gets the one extraction of
the final stage under its own name.

Each model was written in a process of its own, from the functional SDC
without its ``set_driving_cell`` lines. A fast model written with those lines
and a slow model written without the three ``set_load`` lines were both equal,
byte for byte, to the hand-off models. The writer reports that it leaves out
exceptions with ``-to`` or ``-through``. It maps every supply to the core
voltage, so ``handoff_model.tcl`` sets IOVDD to the pad library's 3.0, 3.3
and 3.6 V.

Read-back
---------

``handoff_check`` reads the abstract with each model on a board that holds
only the chip, timed with the functional SDC from which the model was made.
It then times the netlist with each mode's SDC and each corner's SPEF, 15
processes in all. Every view was read, the abstract and the models agree on
all 81 signal pins, and no timing check found a register without a clock, a
loop or a broken generated clock. In every mode ``rst_n`` has no input delay
and ``pkt_clk`` no output delay, as the constraints intend.

Worst slack of the netlist, from the hand-off SDC and SPEF, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typ
     - Setup, fast
     - Hold, slow
     - Hold, typ
     - Hold, fast
   * - func, bist, jtag
     - +0.739 (sys_clk)
     - +3.076 (pkt_clk)
     - +3.798 (pkt_clk)
     - +0.334 (tck)
     - +0.194 (tck)
     - +0.112 (tck)
   * - capture
     - +0.345 (path delay)
     - +2.914 (pkt_clk)
     - +3.665 (pkt_clk)
     - +0.334
     - +0.194
     - +0.112
   * - shift
     - +0.345 (path delay)
     - +3.977 (path delay)
     - +4.357 (path delay)
     - +0.334
     - +0.194
     - +0.112

The bist and jtag modes gave exactly the figures of func at every corner. The
run did not look into which paths their case analysis removes.

The path delay group of capture and shift holds the 10 ns bound on ``rst_n``
from ``crossings.sdc``. Its worst path at the slow corner ends at
``u_sys_target.reg_wdata[25]``, arriving at 9.34 ns against 9.68 ns required.
In func the same group reads +3.400 ns.

Sign-off of r10 times this layout from its own extraction and reads +0.668 ns
setup and +0.098 ns hold at worst, and +1.463 ns setup in capture at the slow
corner. The run did not trace why these differ from the read-back.

The forwarded packet bus is timed by port paths alone, so its group compares
the model with the netlist:

.. list-table::
   :header-rows: 1

   * - ``pkt_clk`` group
     - Slow
     - Typ
     - Fast
   * - Setup, model on the board
     - +1.827
     - +3.069
     - +3.793
   * - Setup, netlist
     - +1.842
     - +3.076
     - +3.798
   * - Hold, model on the board
     - +1.397
     - +0.671
     - +0.293
   * - Hold, netlist
     - +1.409
     - +0.679
     - +0.299

The two agree within 15 ps. The netlist keeps the board's ``sg13g2_buf_8`` on
``sys_clk``, which the model leaves to the board.

On the board, the ``sys_clk`` group fails setup by 9.824 ns at the slow corner
(8.408 typical, 7.601 fast), at ``line_data[10]`` to ``line_data[15]``, the
worst being ``line_data[13]``. These are scan inputs of chains in the system
domain. In the chip's own constraints ``scan_chain.sdc`` bounds them with a
20 ns ``set_max_delay -to``, which the model leaves out, so the board times
them from ``line_clk`` to ``sys_clk`` at the closest edges of the two periods,
0.02 ns apart at 6,340 ns. The failure belongs to the model, not to the chip.

Without the board drivers, the database's own worst hold at the fast corner is
+0.068 ns, from the scan lockup latch ``scan_lockup_6_1`` (``ring_clk``) to
``u_mbist_sys.u_march.men[7]/SCD``. With the SDC's drivers the worst hold at
that corner is +0.112 ns (``tck``), and the netlist's ``sys_clk`` group reads
+0.139 ns.

Faults found
------------

The read-back found no driver without a load in this layout. In each of the
15 timing processes the parasitics cover every driver, and no report lists a
driver without load or parasitics. On the earlier layout of run r07 it found
one, ``line_clock_trunk_10/X``, the last buffer of the line clock trunk, whose
output net had no other pin. The trunk script now removes such a buffer. In
r10 it logged ``line_clock_trunk_10 drives nothing and is removed``, and the
netlist holds ``line_clock_trunk_0`` to ``line_clock_trunk_9``.

The netlist leaves out the 81 signal bond pads and the 15 antenna diodes,
whose pins the SPEF names, so every reader of the pair warns about them, 96
times in each read.

Each check of ``handoff_check`` failed on its broken case in
``handoff_check_fails``:

.. list-table::
   :header-rows: 1

   * - Broken view
     - Result
   * - ``tests/cases/handoff_no_pins.lef``, two pins
     - ``rapla_frm_slow.lib has pin line_data[0], which the abstract lacks``
   * - ``tests/cases/handoff_truncated.lib``, cut inside a pin
     - ``handoff_truncated.lib cannot be read``
   * - ``tests/cases/handoff_one_pin.lib``
     - ``handoff_one_pin.lib lacks pin line_data[0] of the abstract``
   * - ``tests/cases/handoff_no_clocks.sdc``
     - ``handoff_no_clocks.sdc defines no clock``
   * - ``tests/cases/handoff_one_net.spef``
     - ``handoff_one_net.spef leaves nets of the netlist without parasitics``

The path reports above (the board's failing inputs, the rst_n path and the
database's hold), the two extra models and ``write_abstract_lef`` were run
with the same scripts and extra ``report_checks`` lines in a scratch folder
outside the build.

Not run
-------

The abstract was not compared with the GDS by any tool. The models and the
SDC views were read by the router's timer alone, and no board tool read the
abstract. The hand-off netlist is a copy of ``6_final.v``, which r10
simulated, but the copy itself was not simulated. The views were not rebuilt
a second time to show that they repeat.

Repeated on the release database
--------------------------------

The release layout of r11 differs from that of r10 only in three mirrored
IOVDD pads. ``make -j3 handoff`` and ``make -j3 handoff_check`` were run again
in the checkout of r11 after its sign-off. The read-back ended with exit code
0, and the abstract, the three timing models and the netlist came out byte for
byte equal to the views above. Only the GDS differs::

    26fbf987ef5a683fca8b8655ec129728de0baec988a59428e12595eea33a6c4f  rapla_frm.gds
