r09: rebuilds on content
========================

Until this run each layout stage restarted when one of its inputs had a newer
date than its stamp (``flow_inputs.stamp``, ``cts_inputs.stamp`` and
``route_inputs.stamp`` in the results), and synthesis when an RTL file, the
constraints or the synthesis script was newer than the netlist. A fresh
checkout gives every file a new date, so a restored build was redone from
synthesis on. ``make gds`` also stopped in an empty build, because no rule made
the final database's GDS::

    make: *** No rule to make target '.../final/6_final.gds', needed by '.../final/rapla_frm_sealed.gds'.  Stop.

Each stage now depends on a content stamp in ``$(BUILD)/stamps`` and on the
result of the stage before it. ``scripts/content_stamp.sh`` hashes the stage's
files and its settings on every make call and replaces the stamp only when that
content differs, so the stamp's date moves only on a real change. Names in a
stamp are relative to the checkout and to the build folder, so a build can be
moved or restored under another path. The flow is started at its stage with the
results of the stage before passed to make as old files (``-o``), so that it
neither redoes nor follows the earlier stages, whose scripts carry the
checkout's dates. When a stage reruns, every later stage reruns because its
input database is newer.

.. list-table::
   :header-rows: 1

   * - Stamp
     - Content
     - Stages that rerun on a change
   * - ``synth.sha``
     - RTL, the layout constraints, ``tools/synth.tcl``, the synthesis command
       line without thread count and folders
     - synthesis
   * - ``place.sha``
     - the netlist, ``flow/config.mk``, ``flow/pad_order``, the constraints,
       the floorplan and placement hooks, the router's path
     - floorplan onward
   * - ``cts.sha``
     - ``flow/clock_tree.mk`` and the clock tree scripts
     - clock trees onward
   * - ``route.sha``
     - ``flow/route.mk``, ``grt_prepare.tcl``, ``port_pins.tcl``
     - global route onward
   * - ``eco.sha``, ``final.sha``
     - ``eco.tcl``, ``final.tcl``
     - ECO onward, final database onward
   * - ``seal.sha``, ``own_fill.sha``, ``kit_fill.sha``
     - each GDS step's command line (die size included) and its script
     - that GDS step onward

The placement stamp takes the netlist by content, not by date. A synthesis that
reruns and writes the same netlist leaves the layout alone.

Runs
----

All runs used ``THREADS=4`` in a fresh clone (``/tmp/h5clone``) of commit
5244dba with the working tree's ``Makefile``, ``scripts/content_stamp.sh``,
``flow/handoff.mk`` and ``flow/tester.mk`` copied over it. The other uncommitted
changes of the working tree, the smaller die among them, were left out, so the
layout is that of r05. Each make call ran with ``--trace``, which prints why a
target is remade, and every line was timed.

First, ``make gds`` was run in an empty build folder. It built synthesis,
floorplan, placement with its DEF files and constraint check, clock trees,
global and detailed route, the ECO, the final database and all three GDS steps
in 650 s, and exited 0. The ECO ended as in r05::

    ECO before: worst setup slack 0.125 ns, worst hold slack 0.079 ns
    ECO: 435 routed nets changed.
    ECO after: worst setup slack 0.126 ns, worst hold slack 0.112 ns

That build was then copied with ``cp -a``, which keeps the dates, and the clone
was made anew, so that every file in it was newer than every result. The four
cases below ran against that copy, one after the other.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (5244dba, dry run)
     - After (this change, run)
     - Time after
   * - Empty build, ``make gds``
     - stops, no rule for ``6_final.gds``
     - every stage, synthesis to GDS
     - 650 s
   * - (a) fresh checkout, ``make gds``
     - own fill and kit fill
     - nothing, nine stamps unchanged
     - 1 s
   * - (b) comment changed in ``grt_prepare.tcl``, ``make gds``
     - own fill and kit fill, the global route not redone
     - global route, detailed route, ECO, final database, seal ring, both
       fills
     - 535 s
   * - (c) comment changed in ``gds_fill.py``, ``make gds``
     - own fill and kit fill
     - own fill and kit fill
     - 414 s
   * - (d) every file touched, ``make synth place cts grt route eco finish seal gds``
     - synthesis and every stage to GDS
     - nothing
     - 1 s

In (b), the make trace named the stamp as the cause and the flow started at
global route::

    route.sha: inputs changed
      changed: flow/scripts/grt_prepare.tcl
    Makefile:158: update target '.../base/5_1_grt.odb' due to: .../stamps/route.sha
    /opt/orfs/flow/Makefile:549: update target '.../base/5_1_grt.odb' due to: target does not exist

Stage times of the empty build and of case (b), from the timed make output, in
seconds:

.. list-table::
   :header-rows: 1

   * - Stage
     - Empty build
     - Case (b)
   * - Stamps and synthesis
     - 10
     - 1
   * - Floorplan
     - 20
     - not run
   * - Placement, DEF files, constraint check
     - 49
     - not run
   * - Clock trees with reports
     - 50
     - not run
   * - Global route with reports
     - 24
     - 26
   * - Detailed route with reports
     - 45
     - 46
   * - ECO
     - 18
     - 18
   * - Final database, GDS merge, reports
     - 46
     - 46
   * - Seal ring
     - 10
     - 10
   * - Own fill
     - 361
     - 374
   * - Kit fill of the top metals
     - 17
     - 14

The column "Before" comes from ``make -n --trace`` with the Makefile of
5244dba in a clone of its own, over a second copy of the built folder whose
three old date stamps were set older than the results. That Makefile's ``gds``
target looks no further back than ``6_final.gds``, so after a fresh checkout it
only refilled the GDS, for the new date of ``gds_fill.py``, and never took a
changed layout script into the GDS. Its ``place``, ``cts``, ``grt``, ``route``
and ``finish`` targets redid synthesis and the whole layout.

Two more checks were made on that second copy with a clone under another path
(``/tmp/h5clone_b``). ``make -n gds`` there found all nine stamps unchanged,
so the stamps do not depend on where the checkout or the build lies. After a
blank was added to the first line of ``tools/synth.tcl``, ``make synth`` reran
synthesis (10 s) and wrote a netlist equal byte for byte to the old one. The
following ``make -n gds`` found the placement stamp unchanged and nothing to
redo.

The Makefile and the stamp script were changed slightly after these runs (the
list of report scripts, and the sort order of equal names). ``make gds`` with
the final files over the same copy again found all nine stamps unchanged.

``make content_stamp_fails`` checks the stamp script itself: a new stamp is
written, touching the input keeps the stamp and its date, changed content
replaces it, and a missing input or an empty input list fails.

Not run
-------

``make signoff`` was not run in full. ``make -n signoff`` in an empty build
folder listed synthesis, every layout stage, the three GDS steps, the sign-off
run and the netlist simulations in that order. The dry run then stopped at
``clock_tree_report_fails``, whose expected failure a dry run cannot show.
``make ci``, ``make layout_drc`` and the equivalence checks were not run.

Limits
------

The stamps cover the files and settings named above. A change to the Makefile's
own rules, to the report scripts (``report_stage.tcl``, ``write_def.tcl``,
``scripts/clock_tree_report.tcl`` and the like), to the kit or to the installed
tools reruns nothing, and you must then remove the affected results or the
stamps by hand. Every other ``.tcl`` file in ``flow/scripts`` counts as a floorplan and
placement input, so that a new hook cannot be missed. A new script that only
reports must be named like the report scripts (``report_*.tcl``,
``handoff_*.tcl``) or added to ``REPORT_SCRIPTS``, or its changes will redo the
whole layout. A restored build must keep its file dates (``cp -a``,
``rsync -a`` or tar do), because the stages after a stamp still follow the
dates of the results inside the build. A build made before this change has no
stamps, so its first run redoes every stage. ``make -n`` runs the stamp script
and so refreshes the stamps of changed inputs. The stage is then still redone
by the next real run, because its result stays older than the stamp.
