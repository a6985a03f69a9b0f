r13: release 1.1, the packet bus closed during BIST, as an ECO on 1.0
=====================================================================

Release 1.1 closes the packet bus from the start of BIST until the next
``rst_n`` and shows the close in ``SYS_STATUS`` bit 3. The change is made as a
functional ECO on the signed-off database of release 1.0, not as a new layout
(*Rapla-FRM specification*, section Layout of release 1.1).

Start database
--------------

The base build takes ``eco/packet_bus_bist.patch`` back out of a copy of
``rtl/`` and holds the copy to the checksums of 589a3aa's RTL. The flow, whose
layout scripts and settings are those of release 1.0, then lays it out again.
The final DEF and netlist of that build were compared with the checksums from
run r11's build of 589a3aa. In a clean clone with an empty build folder::

    release 1.0 RTL: 42 files equal to their checksums
    release 1.0 database: 6_final.def equals its checksum
    release 1.0 database: 6_final.v equals its checksum

``make base_check_fails`` moves the first placement of that DEF by 5 nm in a
copy and checks the copy::

    FAIL release 1.0 database: 6_final.def differs from its checksum
    release 1.0 database: 6_final.v equals its checksum
    release 1.0 check stopped on the moved cell as it must

The comparison stops the ECO stage on a mismatch, because the patch is made
only after ``base_check`` has passed.

The patch
---------

The RTL of 1.1 is synthesized on its own (24,557 cells against 24,536 for
1.0, every register kept). The synthesis does not only add the new OR: it
maps much of the unchanged logic anew, so a comparison by structure found
3,355 of the 18,591 register, macro and pad inputs changed. ``eco_patch.py``
therefore compares the two netlists by value, with 16,384 random patterns per
register, macro and pad output, shared by name between them, in blocks of
densities from 1/128 to 127/128. 57 inputs take a new value: every register
of ``pl3_out`` that reads the close request, and bit 3 of the system
register block's read data.

A first version copied the whole changed cone of each such input from the new
synthesis, down to nets that the layout drives with the same value. That
gave 151 new cells and left 172 cells of 1.0 driving nothing, which it removed.
Sign-off's frozen check then failed on placement::

    FAIL  frozen       5 of 7 items passed, 90 s
        fail placement: 172 changes: _25636_ (removed), _25637_ (removed), ...

The patch was then rewritten to mend the inputs in place. It tries each old
net in the fan-in of the changed inputs against each new net of the new
synthesis in their fan-in, either way round. The part of the old net's
fan-out that leads only to changed inputs is fed from the new net, and a gate
that also leads to unchanged inputs is copied. A trial holds when every
changed input that it reaches takes its new value. Two rounds mend all 57::

    eco_patch: u_sys_reset.close_request takes the complement of _12808_ in its
      fan-out, with 1 gates copied, which mends 56 inputs for 3 cells
    eco_patch: _06857_ takes _06566_ in its fan-out, with 0 gates copied, which
      mends 1 inputs for 3 cells
    eco_patch: 3 substitutions mend 57 inputs, 0 inputs take copied cones;
      6 cells and 6 nets to add

``_12808_`` is the new synthesis's NOR of ``bist_en`` and ``close_request``,
so the first move feeds three gates of ``pl3_out`` with ``close_request |
bist_en`` (a NOR and an inverter) and two more through a copy of the inverter
that also serves the reset sequencer. The second move adds ``bist_en`` to
the read path of ``reg_rdata[3]`` with three cells.

ECO stage
---------

``flow/scripts/eco_logic.tcl`` reads release 1.0's final database, adds the
six cells and their nets, moves six pins, clears the fill cells within 8 um of
each new cell's target, places the new cells there with every other cell
locked, and routes the changed nets incrementally::

    ECO: patch with 6 cells, 6 nets and 0 rewired inputs.
    ECO: 3 substitutions moved 6 pins.
    ECO: 0 cells and 0 nets of the old logic removed.
    ECO: 97 fill cells cleared around the new cells.
    ECO: new cells placed, at most 7.9 um from their targets.
    ECO: 16 nets to route.
    ECO routed: worst setup slack 0.336 ns, worst hold slack 0.112 ns

Detailed routing ended with no violation after its second pass, and the
antenna check found none. The paths through the new cells have +4.33 ns of
setup (``bist_en`` to ``pkt_data_o[22]``) and +0.41 ns of hold in the layout's
own timing. The final stage, the GDS merge, the seal ring and the fill then
ran as for release 1.0.

.. image:: r13_eco_cells.png
   :alt: The six new cells (red) and their nets (cyan) among the cells of 1.0

``eco_wires.py`` compares the final DEF with release 1.0's::

    nets whose wires changed: 19
    layer, wire removed (um), wire added (um)
    layer Metal2 100.0 328.0
    layer Metal3 76.0 423.0
    layer Metal4 142.4 802.6
    layer Metal5 115.7 115.7

Thirteen nets of 1.0 changed, of which ten gained or lost a pin and three
were moved by the router beside them: ``clknet_leaf_289__00426_``, a leaf net
of the system clock tree, ``scan_enable_tree_0_552_out`` and ``net7131``.
No wire changed on TopMetal1 or TopMetal2, where the grid and the ring lie.

Sign-off with the record
------------------------

``make signoff`` ran from a clean clone of 54eb175, next to a copy of the
locked limits, with an empty build folder, at 6 threads::

    make signoff LAYOUT_RUN=r13 THREADS=6 SIGNOFF_FLAGS=--record

It took 70 minutes 24 seconds, and every step ended with exit code 0. The
base build, the ECO, its checks and the verdict::

    release 1.0 RTL: 42 files equal to their checksums
    release 1.0 database: 6_final.def equals its checksum
    release 1.0 database: 6_final.v equals its checksum
    eco_patch: 3 substitutions mend 57 inputs, 0 inputs take copied cones; 6 cells and 6 nets to add
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  frozen       6 of 6 items passed, 365 s
    PASS  rtl          7 of 7 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 2712 s
    PASS  mutants      2 of 2 items passed, 2747 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rapla_frm: 31 passed; not applicable: levels, faults, record

The frozen check kept placement, ports, pin shapes, pin order, outline and
clock trees, with no change in any, and gave 6 cells added, none removed,
resized or moved, and 19 nets rerouted. No ``except`` entry was needed: the
check counts no added cell as a change of what it keeps, and it fails on an
entry that matches no change, as a first try with ``eco_1_1_*`` listed
showed::

    fail listed: 1 frozen.except names that match no change: eco_1_1_*

Timing is that of release 1.0 within a picosecond in every mode and corner,
because the new paths have slack to spare and no path of 1.0 lost any:

.. list-table:: Worst slack in ns, release 1.0 (r11) and release 1.1 (r13)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold fast
   * - func, bist, jtag
     - +0.668, +0.668
     - +3.055, +3.055
     - +3.824, +3.824
     - +0.098, +0.098
   * - shift
     - +1.748, +1.747
     - +3.991, +3.991
     - +4.389, +4.389
     - +0.101, +0.101
   * - capture
     - +1.463, +1.463
     - +2.889, +2.889
     - +3.670, +3.670
     - +0.098, +0.098

.. list-table:: Other figures, release 1.0 (r11) and release 1.1 (r13)
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - Placed cells
     - 33,091
     - 33,097
   * - Cell area
     - 622,960 um2
     - 623,009 um2
   * - Wire length
     - 2,531,650 um
     - 2,532,883 um
   * - Power (workload)
     - 104.4 mW
     - 104.4 mW
   * - IR drop
     - 0.146% (VSS)
     - 0.146% (VSS)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Mutants caught
     - 26 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Coverage, lines and branches
     - 98.45%, 94.29%
     - 98.67%, 96.96%

The clock trees at the slow corner, from the pad, insertion and skew: line_clk
2.991 and 0.273 ns, sys_clk 2.799 and 0.284 ns, ring_clk 1.986 and 0.095 ns,
tck 2.037 and 0.124 ns, as in r11 but for 1 ps of skew on tck. The netlist
simulations on the final netlist of the ECO passed, and each failed on its bad
input::

    scan: 16 of 16 chains passed
    bist: result 0x0015: done 1, fail 0, line done 1, line failed 0, system done 1, system failed 0, failing macros: none
    bist: packet bus checked for 107605 cycles from the rise of bist_en, 1 closing words, 0 words after them
    tap: PASS
    Clock tree check: every clock within its limits at the slow corner.

The pinout and chain description written from the final database differ from
those of r11 in their first line only, which names the run.

Not run here
------------

The bench took 46 s over its 12 runs, above the 40 s that sign-off asks for
to keep the gate-level runs and mutants short, and sign-off noted it. The
kit's rule deck with its extra rules was not part of this run (run r14).

Hand-off views
--------------

In the build of this run, ``make handoff handoff_check handoff_check_fails``
wrote the views of the ECO's final database and read them back, with exit
code 0. The abstract equals that of r12 byte for byte, so the pins and the
outline are unchanged. The board that holds the slow model::

    corner group             setup      hold
    slow   line_clk          3.169     2.249
    slow   ring_clk         16.564     1.365
    slow   tck              15.271     0.993
    slow   pkt_clk           1.827     1.397

These are the figures of r12. Each broken view of ``handoff_check_fails``
still failed as it must.
