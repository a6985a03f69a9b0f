r20: release 1.3, the BIST wait wired from spare cells
======================================================

Release 1.3 makes the system BIST engine wait for a line run that started
after its own start (*Rapla-FRM specification*, sections BIST and Layout of
release 1.3). Its RTL adds one register to ``mbist_sys``. The layout is
release 1.2's database with five spare cells wired in the metal and via
layers. The record run was made from a clean clone of 3ffd714, next to a copy
of the locked limits, with an empty build folder, at 6 threads::

    make signoff LAYOUT_RUN=r20 THREADS=6 SIGNOFF_FLAGS=--record

It started at 11:11 and took 85 min 29 s, and every step ended with exit
code 0. The layouts of releases 1.0 to 1.3 and the GDS were built by 11:21;
sign-off took 62 min 43 s of the rest, most of it in the drc check with the
kit's extra rules, and the netlist simulations and the clock tree check came
last. Sign-off gave::

    SIGNOFF PASS rapla_frm_1_3: 31 passed; not applicable: levels, faults, record

Start database
--------------

The build lays out releases 1.0, 1.1 and 1.2 again from copies of the sources
with the later changes taken out, and holds each to the checksums of its
release build::

    release 1.2 RTL: 45 files equal to their checksums
    release 1.0 RTL: 42 files equal to their checksums
    release 1.0 database: 6_final.def equals its checksum
    release 1.0 database: 6_final.v equals its checksum
    release 1.1 database: 6_final.def equals its checksum
    release 1.1 database: 6_final.v equals its checksum
    release 1.2 database: 6_final.def equals its checksum
    release 1.2 database: 6_final.v equals its checksum

The checksums of release 1.2 come from the build of 22249bf in run r18.
``make release_1_2_check_fails`` moves one spare in a copy of the DEF and
checks the copy::

    FAIL release 1.2 database: 6_final.def differs from its checksum
    release 1.2 database: 6_final.v equals its checksum
    release 1.2 check stopped on the moved spare as it must

The checks of releases 1.0 and 1.1 stopped on their own broken copies as
well.

Development
-----------

The ECO script was developed in a build restored from run r18, and four
trials there shaped it:

- The layout's own XNOR of ``start_last`` and the start synchronizer, which
  is the start pulse inverted, already drives eight loads, the library's
  limit. The spare XOR2 makes the pulse again.
- The spares, their tie nets and the clock nets are dont_touch, and the
  router refused the first pin move. The script lifts the mark for
  each edit and puts it back.
- In the first routed trial the router's incremental session dropped the
  clock leaf's wire and routed it anew: 49.1 of its 53.1 um went
  and 58.7 um came back. The script now takes the wire of each net that only
  gains a pin off the net for the session and puts it back after it. The
  clock leaf then kept all 53.1 um and gained a branch of 17.5 um.
- The route step stopped once, as it must, when it found a netlist other than
  the one checked before routing: the flop's output net had been renamed
  since::

      Error: metal_eco.tcl, 420 ECO: the netlist to route differs from the
      proved netlist .../metal/metal_eco_netlist.v

The equivalence tool was run on the wired netlist against release 1.3's RTL,
with the 1,800 s budget, then with clock gates read as enables, with the
search limited to moved registers, and on release 1.2's final netlist against
its own RTL. None gave an answer (exit code 2). Each left two bits of
``frm_bip``'s B2 error count (722 and 742 gates over 34 inputs and registers)
undecided and the 234 copies of clock gates without partner; the tool's own
lines are in ``tools/README.rst``.

A run with the tool's full budget of 7,200 s and three threads had given no
answer after 2,700 s when the machine was restarted, and it was not run
again.

So in this run the route was gated by the BIST simulation of the wired
netlist alone. After it, in this run's build, the equivalence tool compared
the wired netlist with the synthesis of 1.3's RTL instead of the RTL, netlist
against netlist, and proved it in 8 s, clock gate copies and all; ``make
equivalence_metal_synth`` proved that synthesis equal to the RTL in 9 s. Both
ended with exit code 0, the only code that passes, with the registers free to
be merged or copied and the comparison started from the pad reset.

The same comparison with the HOLD exit's line done input tied low in a copy of
the wired netlist ended without an answer (exit 2, 101 s of search), and so
fails; against release 1.2's final netlist it also ended with exit 2. From
8a3feef on, the two proofs (``make metal_proof``) gate the route together with
the BIST simulation, and ``make metal_proof_fails`` runs in ``make signoff``.
Run r21 repeats them from an empty build. The routed netlist of this run,
compared with the same synthesis, was proved in 8 s as well, and sign-off's
equiv check proved it too (section Sign-off).

The ECO
-------

``flow/scripts/metal_eco.tcl`` reads release 1.2's final database, finds the
nets and spares by query, and moves pins only. Its report
(``metal_eco_route.rpt``)::

    line done seen: net u_mbist_sys.u_sync_line_done.stage\[1\], from u_mbist_sys.u_sync_line_done.stage\[1\]$_DFF_PP0_,
      HOLD logic at _34495_/B2, scan path at {u_mbist_sys.u_sync_bist_start.stage\[0\]$_DFF_PP0_/SCD}
    start seen: net u_mbist_sys.u_sync_bist_start.stage\[1\], start last: net u_mbist_sys.start_last
    cluster 28, 562.7 um from the joined pins in all
    system clock tree from net _00426_: 596 nets, 446 ungated leaves of registers alone, of the engine's polarity
    clock leaf clknet_leaf_56__00426_, driver 30.4 um from the spare flop
    reset branch net9058 of root _00902_, driver 99.3 um from the spare flop, 4 loads
    ... (the mapping and the new fan-out of each net, as in the table below)
    netlist to route equals the checked netlist
    wires kept for the router to extend: clknet_leaf_56__00426_ net9058 {u_mbist_sys.u_sync_bist_start.stage\[1\]} u_mbist_sys.start_last
    wiring: no open, dead end or ring
    cells: 155820, none added, removed, moved or resized
    clock leaf clknet_leaf_56__00426_
      before: 3 sinks, arrival 2.683 to 2.683 ns, worst sink hold slack 0.183 ns
      after:  4 sinks, arrival 2.697 to 2.697 ns, worst sink hold slack 0.104 ns
    reset branch net9058
      before: 4 loads, after: 5 loads
    worst setup slack 0.331 ns, worst hold slack 0.104 ns

The slacks in it come from the flow's own SDC at the corner that the flow
repairs, with the stage's extraction, and only guide; sign-off's follow
below. The mapping (function, spare, pins, nets), as the report gives it:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare (master)
     - Pin: net
   * - the register, clock and reset
     - ``spare_28_dff0`` (``sg13g2_dfrbpq_1``)
     - CLK: ``clknet_leaf_56__00426_``; RESET_B: ``net9058``; D:
       ``eco_1_3_cleared_next``; Q: ``u_mbist_sys.line_done_cleared``
   * - the start pulse, again
     - ``spare_28_xor`` (``sg13g2_xor2_1``)
     - A: start synchronizer ``stage[1]``; B: ``start_last``; X:
       ``eco_1_3_start_pulse``
   * - the register's output inverted
     - ``spare_28_inv0`` (``sg13g2_inv_1``)
     - A: ``line_done_cleared``; Y: ``eco_1_3_line_done_cleared_n``
   * - next state: set while line done is low, else cleared by a start pulse
     - ``spare_28_oai`` (``sg13g2_o21ai_1``)
     - A1: ``eco_1_3_line_done_cleared_n``; A2: ``eco_1_3_start_pulse``;
       B1: line done synchronizer ``stage[1]``; Y: ``eco_1_3_cleared_next``
   * - the HOLD exit: line done, once cleared
     - ``spare_28_mux`` (``sg13g2_mux2_1``), A0 left on its tie
     - S: ``line_done_cleared``; A1: line done synchronizer ``stage[1]``; X:
       ``eco_1_3_hold_exit``
   * - the engine's HOLD logic, which read line done
     - ``_34495_`` (``sg13g2_a221oi_1``)
     - B2: ``eco_1_3_hold_exit``

The clock leaf is ungated, clocks registers of the engine's polarity alone,
had 3 sinks and now 4 against a limit of 7, and clocks none of the 50 worst
hold endpoints of the start database. Its latest arrival moved by 14 ps, for
all its sinks alike, so the skew inside the leaf stays 0. The sys_clk tree as a whole, from
the pad at the slow corner, has 3,101 sinks and keeps the insertion and skew
of r17, 2.800 and 0.285 ns. The reset branch ``net9058`` had 4 loads and now
5. The three spares of cluster 28 that lost their inputs' last loads (tie
nets ``spare_28_tie0_low``, ``tie2`` and ``tie3``) keep their tie cells in
place.

.. image:: r20_metal_eco.png
   :width: 600

The picture (``make metal_picture``) shows the five used spares of cluster 28
in red over the placed cells, and the changed nets.

The router's first pass left 3 faults on Metal2 (1 spacing, 2 shorts); the
second ended with none. Sign-off's frozen check, against release 1.2's final
DEF::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 14
    note: clock_tree: frozen.except allows 1 changes

``placement``, ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and the layers TopMetal1, TopMetal2, TopVia1 and
TopVia2 held, with ``spare_28_dff0`` the one exception.

Wires
-----

``make metal_wires`` compares the wires of release 1.2's and 1.3's final
DEFs net by net::

    nets whose wires changed: 14, clock nets among them: 1
    net clknet_leaf_56__00426_ clock rerouted, 53.1 um before, 0.0 um removed, 17.5 um added
    net eco_1_3_cleared_next signal new, 0.0 um before, 0.0 um removed, 20.8 um added
    net eco_1_3_hold_exit signal new, 0.0 um before, 0.0 um removed, 170.4 um added
    net eco_1_3_line_done_cleared_n signal new, 0.0 um before, 0.0 um removed, 18.1 um added
    net eco_1_3_start_pulse signal new, 0.0 um before, 0.0 um removed, 23.3 um added
    net net4553 signal rerouted, 113.1 um before, 24.6 um removed, 24.6 um added
    net net9058 signal rerouted, 73.0 um before, 0.0 um removed, 62.5 um added
    net spare_28_tie0_low signal rerouted, 38.5 um before, 32.3 um removed, 15.2 um added
    net spare_28_tie2_low signal rerouted, 37.0 um before, 35.6 um removed, 20.9 um added
    net spare_28_tie3_low signal rerouted, 43.4 um before, 43.4 um removed, 27.1 um added
    net u_mbist_sys.line_done_cleared signal new, 0.0 um before, 0.0 um removed, 24.2 um added
    net u_mbist_sys.start_last signal rerouted, 10.4 um before, 0.0 um removed, 137.2 um added
    net u_mbist_sys.u_sync_bist_start.stage\[1\] signal rerouted, 25.3 um before, 0.0 um removed, 123.3 um added
    net u_mbist_sys.u_sync_line_done.stage\[1\] signal rerouted, 35.0 um before, 31.7 um removed, 136.2 um added
    layer, wire removed (um), wire added (um), signal nets, clock nets
    layer Metal2 90.7 137.5 12 0
    layer Metal3 67.2 408.6 12 0
    layer Metal4 9.7 197.0 6 1
    layer Metal5 0.0 78.1 1 1
    clock net clknet_leaf_56__00426_ on Metal4, Metal5

The clock leaf kept all of its 53.1 um and gained a branch of 17.5 um to the
new sink, on Metal4 and Metal5. The nets that only gained a pin kept all their
wire. ``net4553`` is a neighbour that the router moved by 24.6 um. Nothing
changed on Metal1, TopMetal1 or TopMetal2.

Masks
-----

``make metal_masks`` compares every layer of the final GDS, seal ring and
fill included, with release 1.2's, first by cell and placement, then by XOR
inside the boxes of the shapes that differ. It fails if a base layer, Metal1,
Passiv, the pad opening or a top metal changes::

    Metal1.drawing            8/0   unchanged local xor             -         -       -
    Metal2.drawing           10/0   changed   local xor       22.9176        44       -  (1330.455, 1551.800) to (1430.505, 1608.035)
    Metal2.filler            10/22  changed   local xor       43.5200        17       -  (1330.450, 1553.900) to (1432.500, 1606.750)
    Via1.drawing             19/0   changed   local xor        0.3287        11       -  (1331.905, 1552.225) to (1350.335, 1567.955)
    Via2.drawing             29/0   changed   local xor        1.3395        39       -  (1330.465, 1552.225) to (1430.495, 1602.395)
    Metal3.drawing           30/0   changed   local xor       84.3303        27       -  (1330.415, 1552.215) to (1430.545, 1608.705)
    Metal3.filler            30/22  changed   local xor      166.4000        65       -  (1328.400, 1551.850) to (1428.400, 1602.650)
    Via3.drawing             49/0   changed   local xor        0.6137        17       -  (1333.345, 1552.225) to (1421.855, 1608.695)
    Metal4.drawing           50/0   changed   local xor       41.9374        12       -  (1333.340, 1552.175) to (1421.865, 1608.745)
    Metal4.filler            50/22  changed   local xor       17.9200         7       -  (1410.400, 1594.900) to (1412.000, 1608.800)
    Via4.drawing             66/0   changed   local xor        0.2166         6       -  (1339.105, 1555.585) to (1421.855, 1568.795)
    Metal5.drawing           67/0   changed   local xor       15.7980         3       -  (1339.055, 1555.580) to (1421.905, 1568.800)
    Metal5.filler            67/22  changed   local xor      161.2800        63       -  (1338.650, 1555.950) to (1422.250, 1569.850)
    summary: 12 changed layers, 45 unchanged layers

The columns are the layer, its GDS number, the state, the method, the XOR area
in um2, the polygons and labels in it, and the box of the difference. The twelve layers
that changed are Metal2 to Metal5 with their fill and Via1 to Via4, all inside
a box of about 104 x 57 um around cluster 28. Every base layer (Activ,
GatPoly, Cont, the wells, implants and thick oxide), Metal1, Passiv, the pad
opening, TopVia1, TopMetal1, TopVia2, TopMetal2 and every fill layer of those
came out identical. Metal1 keeps its shapes; the new Via1 cuts land on the
spares' Metal1 pins, which sign-off's frozen check counts as a Metal1 change,
so the ``layers`` entry keeps only the top metals and their vias.

Sign-off
--------

All checks but the three that do not apply passed (check, result, time from
the start of sign-off)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        18 of 18 items passed, 92 s
    PASS  antenna      1 of 1 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  placement    3 of 3 items passed, 118 s
    PASS  crossings    18 of 18 items passed, 141 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  grid         11 of 11 items passed, 212 s
    PASS  frozen       12 of 12 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   46 of 46 items passed, 254 s
    PASS  slack        105 of 105 items passed, 302 s
    PASS  corners      21 of 21 items passed, 303 s
    PASS  routing      6 of 6 items passed, 387 s
    PASS  macros       11 of 11 items passed, 552 s
    PASS  exceptions   3 of 3 items passed, 560 s
    PASS  clocks       70 of 70 items passed, 561 s
    PASS  constrained  40 of 40 items passed, 561 s
    PASS  sdc          50 of 50 items passed, 562 s
    PASS  power        5 of 5 items passed, 721 s
    PASS  rtl          7 of 7 items passed, 1175 s
    PASS  lvs          22 of 22 items passed, 1410 s
    PASS  ir           2 of 2 items passed, 1670 s
    PASS  drc          3 of 3 items passed, 3326 s
    PASS  gatesim      24 of 24 items passed, 3670 s
    PASS  mutants      2 of 2 items passed, 3763 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

``equiv`` compares the routed netlist with the synthesis of release 1.3's RTL
(``make metal_synth``, which the equivalence tool proved equal to that RTL in
the same build) and left no point open. ``rtl`` compares that synthesis with
the RTL and says::

    note: not a full proof: 5 of 17946 compare points rest on 20000 random cycles
      (u_line_core.u_frm_bip.b2_word_errors[0], u_line_core.u_frm_bip.b2_word_errors[1],
      u_line_core.u_frm_bip.b2_word_errors[2] and 2 more)

These are the same B2 error count bits that leave the equivalence tool
undecided on the routed netlists. Both checks compare with scan enable low and
leave the 16 scan outputs out, as their notes say.

The figures against release 1.2's record (r17), from ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (1.2)
     - r20 (1.3)
   * - Worst setup slack
     - +0.668 ns
     - +0.668 ns
   * - Worst hold slack
     - +0.098 ns
     - +0.086 ns
   * - Timed endpoints
     - 88,792
     - 88,802
   * - Excepted endpoints
     - 24,790
     - 24,794
   * - Cell area, core area
     - 631,137 um2, 3,224,143 um2
     - the same
   * - Wire length
     - 2,538,405 um
     - 2,539,059 um
   * - Power (workload)
     - 104.37 mW
     - 104.38 mW
   * - IR drop
     - 0.146% (VSS)
     - 0.146% (VSS), 1.755 mV
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Bench payload
     - 2,396.2 Mb/s
     - 2,396.2 Mb/s

The bench, coverage and mutation checks ran on release 1.3's RTL: 18 of 18
bench items, 98.67% of lines and 97.10% of branches, and 93.3% and 75.0% of
the two mutant draws caught (28 of 30 and 15 of 20).

Timing
------

Sign-off's worst slack in each mode and corner, in ns, from the timing
reports of release 1.2's database (signed in the same build of 3ffd714 with
``RELEASE=1.2``; its final DEF and netlist equal r18's) and of this run. Every
setup figure is unchanged to the picosecond; only hold moved::

    mode     corner  check   1.2      1.3     change (ps)
    func     slow    setup   0.668    0.668     0
    func     slow    hold    0.222    0.222     0
    func     typ     hold    0.160    0.160     0
    func     fast    hold    0.098    0.086   -12
    capture  fast    hold    0.098    0.086   -12
    bist     fast    hold    0.098    0.086   -12
    jtag     fast    hold    0.098    0.086   -12
    shift    slow    hold    0.334    0.300   -34
    shift    typ     hold    0.194    0.163   -31
    shift    fast    hold    0.101    0.086   -15

The new worst hold is the new path from the last stage of the line done
synchronizer through the OAI21 to the spare flop's D, +0.086 ns at the fast
corner: a short path on a leaf that arrives 14 ps later than before. The
endpoints that the change touches, in func at the slow and the fast corner,
ns:

.. list-table::
   :header-rows: 1

   * - Endpoint (from)
     - 1.2 slow
     - 1.3 slow
     - 1.2 fast
     - 1.3 fast
   * - ``spare_28_dff0/D`` setup (start synchronizer)
     - -
     - 8.578
     - -
     - 9.262
   * - ``spare_28_dff0/D`` hold (line done synchronizer)
     - -
     - 0.300
     - -
     - 0.086
   * - ``spare_28_dff0/RESET_B`` recovery, removal (pad reset stage)
     - -
     - 3.877, 4.992
     - -
     - 7.424, 1.915
   * - ``u_mbist_sys.state[1]/D`` setup (start synchronizer)
     - 8.088
     - 7.897
     - 9.059
     - 8.993
   * - ``u_mbist_sys.state[0]/D`` setup (start synchronizer)
     - 8.156
     - 7.966
     - 9.096
     - 9.031
   * - ``u_mbist_sys.state[1]/D`` hold
     - 0.603 (line done synchronizer)
     - 0.737 (``phase[2]``)
     - 0.211 (line done synchronizer)
     - 0.271 (``phase[2]``)

The state register's setup from the start synchronizer lost 0.19 ns at the
slow corner, since that synchronizer's net gained the XOR2's pin and 123 um
of wire; it keeps more than 7.8 ns.

Netlist simulations and tester views
------------------------------------

After sign-off, the pad order check and the netlist scripts ran on the final
netlist and database of release 1.3, each with its failing case::

    ok   95 pads bond to their own ports and supplies, 81 signal ports
    scan: 16 of 16 chains passed
    four state: PASS, outputs known and at rest in 6210 checks over 6.3 us
    tap: PASS
    bist: result 0x0015: done 1, fail 0, line done 1, line failed 0, system done 1, system failed 0, failing macros: none
    bist: PASS, done within 1076 us
    bist: BIST without line_clk result 0x0015: done 1, fail 0, line done 1, line failed 0, system done 1, system failed 0, failing macros: none
    bist: status after rst_n 0x0000: done 0, fail 0, line done 0, line failed 0, system done 0, system failed 0, failing macros: none
    bist: BIST after rst_n result 0x0015: done 1, fail 0, line done 1, line failed 0, system done 1, system failed 0, failing macros: none
    bist: PASS, BIST waited for a line run after its start, and for rst_n after two loads
    bist netlist, case line_stop: PASS
    Clock tree check: every clock within its limits at the slow corner.

The ``line_stop`` case runs one BIST with ``line_clk``, then stops the clock
for longer than the system engine's whole run and loads BIST once. Done must
stay low; when the clock returns, a line run and then port B must follow.
It then loads BIST twice with the clock stopped and returns it, and BIST must
wait until ``rst_n``; one load after that must pass. It took 194 s. On release 1.2's
final netlist the same case fails as it must::

    bist: FAIL, BIST without line_clk done 1076 us after its start with no line run after it, status 0x0015

The scan shift failed on the cut and the swapped chain, the four-state check
on registers without reset, the TAP check on its three faults, BIST on the
faulty macros, the short line engine and the open packet bus, and the clock
tree check on the broken limits, each as it must.

The clock trees at the slow corner, from the pad, insertion and skew:
line_clk 2.991 / 0.272 ns, sys_clk 2.800 / 0.285 ns (3,101 sinks, the spare
flop among them), ring_clk 1.986 / 0.095 ns, tck 2.038 / 0.124 ns, as in r17.

The pinout and the chain description that this run wrote equal the committed
ones, which differ from r17's only in the run name; the used spare flop is in
no chain. ``rebuilt`` holds the new spare list, ``doc/spare_cells_1_3.csv``,
equal to the one this run wrote.

Antennas
--------

The kit's antenna deck in its stricter reading (r14) ran on this run's GDS,
with the pad cells' gates included, and found no marker in any of its 31
categories (26 min 46 s). Sign-off's own antenna check passed as well.

Hand-off views
--------------

``make handoff handoff_check handoff_check_fails`` ran in this run's build
after sign-off (74 s at 4 threads), on the final database (6_final.def
sha256 431e7dec40cead11..., 6_final.v 5a570c3a44636cea...). The abstract LEF
is byte for byte that of r17, r13 and release 1.0 (sha256 0eb648864cac6daf...).
The board read-back of the models, slow corner, setup and hold in ns::

    group       r17 setup  r17 hold  r20 setup  r20 hold
    line_clk        3.169     2.249      3.169     2.249
    ring_clk       16.561     1.364     16.561     1.364
    tck            15.271     0.992     15.270     0.988
    pkt_clk         1.826     1.397      1.826     1.397

Each of the five broken views failed the read-back as it must.

What was not run
----------------

- In this run the equivalence tool's proof of the wired netlist did not gate
  the route; it was made after the run in the same build, as said above.
  Against the RTL directly it gives no answer.
- The kit's maximal rule set was not run whole; sign-off's six parts of the
  extra rules cover it.
- The two windows at the end of a line run (review case M5) are not tested.
