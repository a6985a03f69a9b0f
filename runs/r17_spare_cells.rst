r17: release 1.2, spare cells on release 1.1's database
======================================================

Release 1.2 adds spare cells to the signed-off database of release 1.1, so
that a later logic fix can be made in the metal layers alone, and removes the
M2.f faults between pad cells that run r16 found (*Rapla-FRM specification*,
section Layout of release 1.2). Its RTL is that of 1.1. The record run was
made from a clean clone of 9021bad, next to a copy of the locked limits, with
an empty build folder, at 6 threads::

    make signoff LAYOUT_RUN=r17 THREADS=6 SIGNOFF_FLAGS=--record

It started at 02:38 and took 131 min 18 s, and every step ended with exit
code 0. The layout was built by 02:51, and
sign-off took the rest, most of it in the drc check with the kit's extra
rules.

Start database
--------------

The build lays out release 1.0 and the functional ECO of release 1.1 again,
and holds each to the checksums of its release build::

    release 1.0 RTL: 42 files equal to their checksums
    release 1.0 database: 6_final.def equals its checksum
    release 1.0 database: 6_final.v equals its checksum
    eco_patch: 3 substitutions mend 57 inputs, 0 inputs take copied cones; 6 cells and 6 nets to add
    release 1.1 database: 6_final.def equals its checksum
    release 1.1 database: 6_final.v equals its checksum

The checksums of release 1.1 come from the build of bb44606 in run r15.
``make release_1_1_check_fails`` renames one cell of the ECO in a copy of the
netlist and checks the copy::

    release 1.1 database: 6_final.def equals its checksum
    FAIL release 1.1 database: 6_final.v differs from its checksum
    release 1.1 check stopped on the renamed cell as it must

The stage
---------

``flow/scripts/spare_cells.tcl`` reads 1.1's final database. It first mirrors
the three IOVSS pads and the two Out30mA pads beside them in their slots, and
drops the wires of the moved pads' signal nets::

    SPARE: pad u_pad_iovss_east mirrored from R90 to MYR90.
    SPARE: pad u_pad_pkt_data_3.u_cell mirrored from R90 to MYR90.
    SPARE: pad u_pad_iovss_north mirrored from MX to R180.
    SPARE: pad u_pad_pkt_data_21.u_cell mirrored from MX to R180.
    SPARE: pad u_pad_iovss_south mirrored from R0 to MY.
    SPARE: 5 pads mirrored, 2 of their nets to route again.

It then finds the registers, their units, the macro halos and the channels
between them by query, and seeds the clusters::

    SPARE: 33097 placed cells, 33 clusters.
    SPARE: 5893 registers in 39 units, 13 halos and channels.
    SPARE: 13 runs of fill in the packet buffer channel take a flop.
    SPARE: 17 clusters once each unit has one.
    SPARE: 38 clusters after the 280 um cover.
    SPARE: 35 clusters once the redundant ones are dropped.
    SPARE: 1877 fill cells cleared.
    SPARE: 595 spare cells placed, at most 37.6 um from their seeds.
    SPARE: worst setup slack 0.331 ns, worst hold slack 0.112 ns

A first version seeded one cluster for each first-level instance with
registers (22 such units) and covered every register within 280 um by
adding, each time, a cluster at the register farthest from all. That gave 42
clusters. Seeding where the most uncovered registers lie gave 37, with the
cores' own units (``u_line_core.u_frm_bip`` and the like, 39 units) served.
Dropping the clusters that the others make redundant brought it to 35, the
number that the rules need here. The packet buffer channel took two: its rows
are full of logic, so a cluster there must sit at a run of fill long enough
for a flop, and those runs lie in its west half only. The first cover placed
a channel cluster 1,031 um from the west, where no run is free, and the
legalizer moved its flops 268 um away. The seeds in the channel now go to the
middle of the nearest such run.

The legalizer places the flops of every cluster first, then the rest, with
every cell of 1.1 locked and only the fill around each seed cleared.
``detailed_route`` then routed the 140 tie nets and the two pad nets in three
passes (139, 4, 0 violations). The incremental global route stored no
congestion marker of its own, and the antenna check found no violation.

.. image:: r17_spare_cells.png
   :width: 600

The spare report on the final database::

    Spare report: 35 clusters, 595 cells.
    Spare report: 39 of 39 units with registers have a cluster among them.
    Spare report: worst register to spare flop distance 281.0 um, from
        u_line_core.u_es_write.es_wr_data\[61\]$_DFFE_PP0P_ to spare_09_dff0.
    Spare report: every check passed.

With the two clusters of the packet buffer channel left out
(``make spare_report_fails``) it fails as it must::

    FAIL no cluster lies in the channel between the packet buffer pairs
    Spare report: worst register to spare flop distance 742.4 um, from
        u_pb_ram0.capture\[7\]$_DFF_PP0_ to spare_27_dff0.
    FAIL 28 registers lie over 300.0 um from a spare flop, the farthest 742.4 um

Wires
-----

``make spare_wires`` compares the routed nets of 1.1's and 1.2's final DEF::

    nets whose wires changed: 240, clock nets among them: 0
    layer, wire removed (um), wire added (um), signal nets, clock nets
    layer Metal2 2429.6 4627.2 240 0
    layer Metal3 342.1 3316.5 187 0
    layer Metal4 0.0 305.5 32 0
    layer Metal5 0.0 44.2 3 0

140 nets are the new ties. The other 100 are nets that the router moved
beside them. Nothing on TopMetal1 or TopMetal2 changed. The two nets of the
mirrored pads' ``c2p`` pins were routed again and came out as before, since
the pin lies in the middle of the pad.

Correction, found in release 1.3 (run r20): the report above counts no clock
net, but the script missed every net whose ``USE CLOCK`` the DEF writer puts
on the net's first line. Run again with the mended script on the same two
DEFs, it finds 8 clock nets among the 100 moved, on Metal2 and Metal3::

    layer Metal2 2429.6 4627.2 232 8
    layer Metal3 342.1 3316.5 182 5
    clock net clknet_leaf_0_u_df_ram_u_gate_a_capture_u_cell_copy3_clock on Metal2, Metal3
    clock net clknet_leaf_0_u_pb_ram3_u_gate_capture_u_cell_copy3_clock on Metal2, Metal3
    clock net clknet_leaf_2__00462_ on Metal2
    clock net clknet_leaf_305_line_clock_logic_root_out on Metal2, Metal3
    clock net clknet_leaf_310_line_clock_logic_root_out on Metal2, Metal3
    clock net clknet_leaf_478__00426_ on Metal2, Metal3
    clock net line_clock_band_4_out on Metal2
    clock net line_clock_band_5_delay2_out on Metal2

Each lost 4 to 26 um of wire and got about as much back. The clock tree check
and sign-off's timing of this run, which judge the result, were not affected
by the fault.

Sign-off
--------

``signoff/rapla_frm_1_2.toml`` holds the same locked limits as release 1.1's
configuration, takes 1.1's synthesis for ``equiv``, and starts its frozen check
from 1.1's final DEF. The kit's extra rules are in, since this is no release
run::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  frozen       8 of 8 items passed, 498 s
        note: placement: frozen.except allows 2 changes
        note: clock_tree: frozen.except allows 70 changes
        note: logic: frozen.except allows 70 changes
    PASS  rtl          7 of 7 items passed, 1416 s
    PASS  lvs          22 of 22 items passed, 2745 s
    PASS  drc          3 of 3 items passed, 5778 s
        note: not counted: 1178 markers inside black boxes, where a bond pad
        meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rapla_frm_1_2: 31 passed; not applicable: levels, faults, record

The frozen check keeps placement, ports, pins, pin order, outline, clock trees
and logic. Its ``except`` lists ``spare_*``, whose 70 flops join the clock
trees' cells and the registers (case S1 of the design review), and the two
mirrored Out30mA pads, the two placement changes. The supply pads are not in
the netlist, and the check does not see them turn. Its figures: 595 cells
added, 0 removed, 0 resized, 2 moved, 240 nets rerouted.

The drc check's markers, by deck, against r16 on release 1.1's GDS:

.. list-table::
   :header-rows: 1

   * - Deck
     - r16 (1.1)
     - r17 (1.2)
   * - main back end
     - Pad.fR 1,178, M2.f 3
     - Pad.fR 1,178
   * - main front end, wells, density, extra rules parts 0 to 5
     - 0
     - 0
   * - counted by sign-off
     - 0
     - 0

The same check ran once before on a development build whose final DEF and
netlist equal this run's byte for byte, and gave the same markers in 88
minutes.

Timing
------

Timing equals that of release 1.1 within a picosecond at the worst setup and
hold, and within 6 ps everywhere:

.. list-table:: Worst slack in ns, release 1.1 (r13) and release 1.2 (r17)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold fast
   * - func, bist, jtag
     - +0.668, +0.668
     - +3.055, +3.055
     - +3.824, +3.823
     - +0.098, +0.098
   * - shift
     - +1.747, +1.742
     - +3.991, +3.991
     - +4.389, +4.389
     - +0.101, +0.101
   * - capture
     - +1.463, +1.462
     - +2.889, +2.888
     - +3.670, +3.670
     - +0.098, +0.098

The largest change is the 5.4 ps on the ``rst_n`` bound in shift at the slow
corner (``rst_n`` to ``u_sys_target.reg_wdata[25]``). Its path takes the same
cells. The net ``net8252``, which ``rebuffer8276`` drives at (1318.6,
1092.4) um, rose from 8.175 to 8.728 fF, and its driver and the next stage
became 3.0 and 1.9 ps slower. Its own wires did not change (it is not among
the 240 nets of the wire report). Cluster 16 sits beside it at (1310.2,
1090.5) um, and the coupling to the new wires there adds the capacitance.

.. list-table:: Other figures, release 1.1 (r13) and release 1.2 (r17)
   :header-rows: 1

   * - Figure
     - r13
     - r17
   * - Placed cells
     - 33,097
     - 33,692
   * - Cell area
     - 623,009 um2
     - 631,137 um2
   * - Wire length
     - 2,532,883 um
     - 2,538,405 um
   * - Power (workload)
     - 104.4 mW
     - 104.4 mW
   * - IR drop
     - 0.146% (VSS)
     - 0.146% (VSS)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The clock trees at the slow corner, from the pad, insertion and skew: line_clk
2.991 / 0.272 ns, sys_clk 2.800 / 0.285 ns, ring_clk 1.986 / 0.095 ns, tck
2.038 / 0.124 ns, with the same sinks as in r13, since no spare flop is on a
tree.

Netlist simulations and tester views
------------------------------------

After sign-off, the pad order check and the netlist scripts ran on the final
netlist and database of release 1.2, each with its failing case::

    ok   95 pads bond to their own ports and supplies, 81 signal ports
    scan: 16 chains, 5515 flops, 8 lockups in build/tester/scan_chains.txt
    scan: 16 of 16 chains passed
    four state: PASS, outputs known and at rest in 6210 checks over 6.3 us
    tap: PASS
    bist: result 0x0015: done 1, fail 0, line done 1, line failed 0, system done 1, system failed 0, failing macros: none
    bist: packet bus checked for 107605 cycles from the rise of bist_en, 1 closing words, 0 words after them
    Clock tree check: every clock within its limits at the slow corner.
    Clock tree check: every clock within its limits at the fast corner.

The scan shift failed on the cut and the swapped chain, the four-state check
on registers without reset, the TAP check on its three faults, BIST on the
faulty macros, the short line engine and the open packet bus, and the clock
tree check on the broken limits, each as it must.

The pinout and the chain description that this run wrote equal the committed
ones, which differ from r13's only in the run name. ``rebuilt`` holds the
spare list equal as well.

Hand-off views
--------------

``make handoff handoff_check handoff_check_fails`` ran in the development
build, whose final DEF and netlist equal this run's. The abstract LEF is byte
for byte that of r13 (and of release 1.0). The board read-back of the models,
slow corner, setup and hold in ns, against r13::

    group       r13 setup  r13 hold  r17 setup  r17 hold
    line_clk        3.169     2.249      3.169     2.249
    ring_clk       16.564     1.365     16.561     1.364
    tck            15.271     0.993     15.271     0.992
    pkt_clk         1.827     1.397      1.826     1.397

The netlist read-back first stopped in every mode: check_setup lists the 70
spare flops as registers without a clock. The check now counts clock pins on
a net that a constant cell drives, and still fails on any other unclocked
register (a new broken case holds ``ring_clk`` at 0). The ``rst_n`` bound in
capture and shift reads +0.339 ns from the views, against +1.742 ns in
sign-off, as the port-net parasitics of the views explain (r12).

Antennas
--------

The kit's antenna deck in its stricter reading (r14) ran on this run's GDS,
with the pad cells' gates included, and found no marker in any category of
its table (45 min 7 s). Sign-off's own antenna check passed as well.

What was not run
----------------

The kit's maximal rule set was not run whole; sign-off's six parts of the
extra rules cover it. The hand-off views come from the development build, as
said above, and not from this run's build.
