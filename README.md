# Rapla-FRM

Rapla-FRM is an OC-48/STM-16 packet-over-SONET receive framer, built as a chip
of its own in IHP SG13G2. It takes a bit-unaligned 32-bit line bus at
77.76 MHz, finds the frame, follows one STS-48c path, delineates the HDLC
packets of its payload, stores each packet whole in 16 KB of SRAM and pushes
the good ones out on a 32-bit packet bus at 100 MHz. A 25 MHz register ring
configures it and reads its statistics. Full scan, BIST on all seven SRAMs and
an IEEE 1149.1 TAP make it testable. The design is laid out flat as one level,
`rapla_frm`, in a ring of 95 pads.

![Layout of run r26, release 2.0, cells shaded by unit](doc/layout.png)

The picture shows the signed-off layout with fill and routing hidden and the
cells shaded by unit: line core green, elastic store reader blue, POS engine
yellow, packet core cyan, register ring and register blocks magenta, TAP and
BIST red.

**Rapla-FRM-J** (`RELEASE=3.0`, the default of `make`) is a derivative in
development that stores jumbo packets whole: 32 KB of packet buffer in two
2048 x 64 macros read over two cycles, 1,024 descriptors in one 512 x 32
macro, a default `MAX_LEN` of 12,040 bytes, settable to 16,383, and its own
IDCODE, top cell `rapla_frm_j` and outline (the specification's section
Rapla-FRM-J). It keeps the ports, pad order, clocks, modes, test access,
register addresses and targets of release 2.0, and is built from the same
unit sources with its sizes set at its top. Its RTL is frozen at fe6422f,
with a die of 2,691 um that 52% utilization gives (section RTL freeze). The
placed trial met setup at the slow corner in every mode (run r28). The first
full pass, from synthesis to the filled GDS, ran every check of sign-off
(run r29): 29 passed, among them timing in every mode and corner (setup
+1.085 ns, hold +0.110 ns), DRC, LVS, IR drop, equivalence, the bench with
`bench_jumbo_mbps` at 2,396.2 and both power goals (115.1 mW, core 25.4 mW).
Two failed and stand in `signoff/pending`: the frozen check, which cannot
read release 2.0's layout under the derivative's top (a tool row, with
`make check_pins_2_0` in its place), and the record, which waits for the
release. Run again at c504621 with both listed, sign-off gave SIGNOFF OPEN
with the same figures and the die goal met (run r30). The figures of r28 and
r29 come from commit a98cc36, whose RTL is
that of fe6422f. Rapla-FRM-J is not signed off; closure and release come
next. From a clean clone of the same RTL, the builds of releases 2.0 and 1.3
came out equal to the checksums of their release builds (run r29).

**Release 2.0** stays the released part. It is commit 843578d, which run r27 signs off, a new mask set that draws less power
under traffic with the function, pinout and outline of release 1.3. The 39
pads of the packet bus take the kit's 16 mA driver, 3,426 of the 5,669
registers now sit behind clock gates (2,368 in release 1.3), and the clock
tree aims its leaves at a slower edge (the specification's sections Pad
drivers, Clock gating, Power under traffic and Layout of release 2.0). It is
laid out again from its RTL with release 1.0's floorplan, pad ring and power
grid, and its spare clusters follow release 1.2's rules. In frames 4 to 11 of
the workload, where the packet engine runs at the full line rate, sign-off's
power check gives:

| Figure (typical corner, frames 4 to 11) | Goal | Release 1.3 (run r23) | Release 2.0 (run r26) |
|---|---|---|---|
| `power_mw` | at most 118.0 | 144.9 | 114.3 |
| `core_power_mw`, without the pads | at most 27.0 | 30.3 | 24.7 |
| packet bus pads | | 114.3 | 89.4 |
| flops and latches | | 15.0 | 11.8 |
| clock tree buffers and gates | | 7.6 | 5.1 |
| logic, macros and other pads | | 7.9 | 8.0 |
| whole run of 1.54 ms | | 104.4 (run r20) | 81.7 |

From a clean clone of that commit, with an empty build folder and 6 threads,
`make signoff LAYOUT_RUN=r26 SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** for
`rapla_frm_2_0` under the release bars, both power goals met (run r27). From
the same checkout and build, `RELEASE=1.3`, `RELEASE=1.2` and `RELEASE=1.1`,
each with `LAYOUT_RUN=r20`, gave SIGNOFF PASS for `rapla_frm_1_3`, `rapla_frm_1_2` and `rapla_frm` under
the release bars (run r27). The record comes from run r26 (`make signoff
SIGNOFF_FLAGS=--record` at 029e7c1), also SIGNOFF PASS and with the kit's
extra rules in. The commits between 029e7c1 and 843578d record the runs and
change documents; the layout they build is the same, and run r27's final DEF
and netlist are byte for byte those of r26. Later commits change only
documents. The scan shift through all 16 chains, BIST with `line_clk` stopped, TAP,
four-state and clock tree checks passed on the final netlist and database,
each with its failing case.

**Release 1.3** is commit 1aaf81c, the first logic fix made in the metal
layers alone. A BIST
started while `line_clk` is stopped no longer reports the earlier run's line
result as its own: the system engine waits before the elastic store's port B
until a line run that started after its own start has ended, so the two ports
of a store macro are never marched at once (the specification's section BIST,
and review cases E3 and M1 to M6). The fix is one register and four gates,
made of five spare cells of cluster 28 with only their pins moved from the tie
nets (the specification's section Layout of release 1.3, and
`doc/spare_cells_1_3.csv`). The build lays out release 1.2 again, holds its
final DEF and netlist to the checksums of release 1.2's build (run r18), and
wires the spares in one scripted stage. The wired netlist is proved equal
to the RTL by the equivalence tool, through the RTL's synthesis, and
simulated with `line_clk` stopped before it is routed. From a clean clone of
1aaf81c, with an empty build folder and 6 threads, `make signoff
LAYOUT_RUN=r20 SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** for
`rapla_frm_1_3` under the release bars, with the frozen check (`base_layers`
among its keys) and the record check among its 32 checks (run r22). From the
same checkout and build, `RELEASE=1.2` and `RELEASE=1.1` gave SIGNOFF PASS for
`rapla_frm_1_2` and `rapla_frm` under the release bars (run r22). Run r21 had
done the same at 8a3feef, whose failing proof case still read a line of the
equivalence tool's output outside `tools/`. The record comes from run r20
(`make signoff SIGNOFF_FLAGS=--record` at 3ffd714), also SIGNOFF PASS and with
the kit's extra rules in. The commits between 3ffd714 and 1aaf81c record the
runs, add the proof before routing and change documents; the layout they
build is the same. The scan shift, BIST (with the case of `line_clk`
stopped), TAP, four-state and clock tree scripts passed on the final netlist
and database of each run, each with its failing case. Later commits change
only documents.

| Metal-only ECO of release 1.3 (sign-off's frozen check, run r20) | |
|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0: five spares of cluster 28 (a flop, XOR2, INV, OAI21 and MUX2) have only their pins moved from the tie nets, and the tie cells stay in place |
| Nets rerouted | 14: the 5 new nets, 4 that only gained a pin and kept all their wire, the line done net, 3 tie nets that lost loads, and one neighbour that the router moved by 24.6 um. One clock net among them: the leaf `clknet_leaf_56__00426_` (3 sinks, now 4) kept its 53.1 um and gained 17.5 um on Metal4 and Metal5 |
| Masks changed | 12 of the GDS's 57 layers: Metal2 to Metal5 with their fill, and Via1 to Via4, all inside about 104 x 57 um; every base layer, Metal1 and the top metals come out identical (`make metal_masks`) |
| Kept from 1.2 | placement, base layers, ports, pin shapes, pin order, outline and clock trees, with the used spare flop excepted, and TopMetal1, TopMetal2 and their vias; not the logic, since the function changes |
| Timing against 1.2 | every setup figure unchanged to the picosecond (+0.668 ns worst); hold +0.086 ns against +0.098 ns, on the new path from the line done synchronizer into the spare flop at the fast corner |

**Release 1.2** is commit 22249bf. It has the RTL and function of release
1.1 and adds 35 clusters of spare cells, so that a later logic fix can be made
in the metal layers alone (the specification's section Layout of release 1.2,
and `doc/spare_cells.csv`). Each cluster holds two flops with asynchronous reset,
two each of INV, NAND2 and NOR2, one each of AOI21, OAI21, MUX2 and XOR2, and
a buffer of drive 4, with every input tied low and every output open. Every
register lies within 281.0 um of a spare flop, against a rule of 300 um. The
build lays out release 1.1 again, holds its final DEF and netlist to the
checksums of release 1.1's build, and adds the spares with every cell of 1.1
locked. The same stage mirrors five pads in their slots, which clears three
M2.f faults of the kit's deck between the IOVDD and IOVSS pads (run r16).
Sign-off now judges the kit's extra rules in every run that is not under the
release bars. From a clean clone of 22249bf, with an empty build folder and 6
threads, `make signoff LAYOUT_RUN=r17 SIGNOFF_FLAGS=--release` gave **SIGNOFF
PASS** for `rapla_frm_1_2` under the release bars, with the frozen and record
checks among its 32 checks (run r18). The record comes from run r17 (`make
signoff SIGNOFF_FLAGS=--record` at 9021bad), also SIGNOFF PASS and with the
kit's extra rules in. The scan shift, BIST, TAP, four-state and clock tree
scripts passed on the final netlist and database of both runs. The commits
after it and before the work on release 1.3 change only documents.

| Base revision 1.2 (sign-off's frozen check, run r17) | |
|---|---|
| Cells added, removed, resized, moved | 595, 0, 0, 2 (the two output pads mirrored in their slots) |
| Nets rerouted | 240: the 140 new tie nets, and 100 moved by the router beside them, 8 clock nets among them (the run record said none, from a fault of the wire report that release 1.3 mends). The two nets of the mirrored pads' signal pins were routed again and came out as before, since those pins lie in the middle of the pad. |
| Layers whose wires changed | Metal2 to Metal5; none on TopMetal1 or TopMetal2 |
| Kept from 1.1 | placement, ports, pin shapes, pin order, outline, clock trees and logic, with `spare_*` and the two pads excepted |
| Timing against 1.1 | setup +0.668 ns and hold +0.098 ns, each within a picosecond; the largest change, 5 ps on the `rst_n` bound in shift, comes from coupling to the wires of the cluster beside it |

**Release 1.1** is commit bb44606. It closes the packet bus from the start of
BIST until the next `rst_n`: a packet open at that moment ends with one word
that carries `pkt_eop` and `pkt_err` and counts in `TX_CUT_PKTS`, and
`SYS_STATUS` bit 3 shows the close (`doc/specification.rst`, section Packet
bus during BIST). Its layout is an ECO on the database of release 1.0. The
build lays out 1.0 again from its RTL, with the change taken out, holds the
final DEF and netlist to the checksums of 1.0's build, and then adds six cells,
with no cell of 1.0 moved or removed (the specification's section Layout of
release 1.1). From a clean clone of bb44606, with an empty build folder and 6
threads, `make signoff LAYOUT_RUN=r13 SIGNOFF_FLAGS=--release` gave **SIGNOFF
PASS** for `rapla_frm` under the release bars, with the frozen check among its
32 checks and every figure equal to the record (run r15). The scan shift,
BIST, TAP, four-state and clock tree scripts passed on that run's final
netlist and database. The record comes from run r13 (`make signoff
SIGNOFF_FLAGS=--record` at 54eb175, also SIGNOFF PASS). The commits after it
and before the work on release 1.2 change only documents.

| ECO of release 1.1 (sign-off's frozen check, run r13) | |
|---|---|
| Cells added, removed, resized, moved | 6, 0, 0, 0 |
| Nets rerouted | 19: the six new nets, ten with a changed pin, and three moved by the router beside them |
| Layers whose wires changed | Metal2 to Metal5; none on TopMetal1 or TopMetal2 |
| Kept from 1.0 | placement, ports, pin shapes, pin order, outline, clock trees |

**Release 1.0** is commit 589a3aa. From a clean checkout of that commit, with
an empty build folder and 6 threads, `make signoff LAYOUT_RUN=r11
SIGNOFF_FLAGS=--release` rebuilt the chip from the RTL to the filled GDS and
gave **SIGNOFF PASS** under the release bars (run r11). Its record comes from
run r10. The build of every later release rebuilds 1.0's database on the way,
and holds it to r11's final DEF and netlist.

## Targets and results

Release 2.0's figures are from run r26 (`runs/r26_record_2_0.rst`) and
Rapla-FRM-J's from its first full pass, run r29 (`runs/r29_first_pass_j.rst`,
commit a98cc36), unless the row says otherwise. Slack is the worst over the
five modes (func, shift, capture, bist, jtag) at the slow, typical and fast
corners, with extracted parasitics, 5% derates and the specified uncertainty.
Release 1.3's figures are in run r20.

| Target | Specification | Release 2.0 (r26) | Rapla-FRM-J (r29, not signed off) |
|---|---|---|---|
| Setup, all clocks | 100, 77.76 and 25 MHz at 1.08 V, 125 C | +0.640 ns worst (slow corner), against +0.668 ns in release 1.3 | +1.085 ns worst (slow corner, the descriptor FIFO's read); the packet buffer reads over two cycles |
| Hold | 50 ps uncertainty, slow and fast corners | +0.110 ns worst (fast corner) | +0.110 ns worst (fast corner) |
| Port budgets | line 5.8/1.0 ns, packet bus 4.5 ns into 10 pF, ring and JTAG 16 ns (`tdo` to the next falling edge of `tck`, where the tester strobes it) | met in every mode with the 16 mA pads; packet bus output setup +1.651 (func), +1.160 (capture, a chain end) ns, hold +0.343 ns | met in every mode; packet bus output setup +1.494 ns (func and capture), hold +0.357 ns |
| Modes | func, shift, capture, bist, jtag | all timed and met | all timed and met |
| Clock trees | insertion 3.5 ns, skew 0.6 ns per domain | line_clk 2.941 / 0.298 ns, sys_clk 2.563 / 0.194 ns, ring_clk 2.504 / 0.229 ns, tck 2.396 / 0.256 ns (slow corner, from the pad); clock slew 92.8 ps at the typical corner (limit 150) | line_clk 3.185 / 0.240 ns, sys_clk 3.056 / 0.199 ns, ring_clk 2.078 / 0.140 ns, tck 2.371 / 0.261 ns; clock slew 88.5 ps |
| Power under traffic | at most 118.0 mW, core at most 27.0 mW (frames 4 to 11, typical corner) | 114.3 mW, core 24.7 mW | 115.1 mW, core 25.4 mW |
| Scan | 16 chains within 8 flops, lockups at tree crossings | 16 chains of 344 or 345 flops, 6 lockup latches, the BIST wait register among them; shift simulated through every chain on the final netlist | 16 chains of 362 or 363 flops, 7 lockup latches; shift simulated through every chain on the final netlist |
| BIST and TAP | every macro, through the TAP | all seven macros: BIST_STATUS 0x0015 on the final netlist (0x04bf with stuck cells), also with `line_clk` stopped, the packet bus quiet after its closing word; IDCODE, BYPASS and tdo high impedance checked | all five macros: 0x0015 in 1,537 us on the final netlist, a stuck cell in each macro found (0x05bf, 0x027f), also with `line_clk` stopped; IDCODE 0x1524_A001 |
| Die and core | 95 pads, square core at 52% or the ring's minimum | die 2,560 x 2,560 um (the ring's minimum), core 1,795.68 x 1,795.50 um, 45.5% used | die 2,691 x 2,691 um (52% of the placed area at RTL freeze), core 1,926.24 x 1,927.80 um, 53.2% used after the trees and repair |
| Cells | about 31,000 (limit 62,000) | 23,643 synthesized, 32,402 placed with 36 spare clusters | 24,568 synthesized, 34,306 placed with 36 spare clusters |
| Throughput | 2,396 Mb/s of payload, and of jumbo packets | 2,396.2 Mb/s | 2,396.2 Mb/s, jumbo 2,396.2 Mb/s |
| Static IR drop | 1.6% at the workload's power | 0.138% (VSS), 1.65 mV, at 114.3 mW | 0.144% (VSS), 1.73 mV, at 115.1 mW |
| Routing, LVS | clean | clean | clean |
| Antennas | clean | sign-off's check clean; the kit's antenna deck in its stricter reading found no marker on the GDS of r26 (and of r11, r13, r17 and r20 before it) | sign-off's check clean; the stricter deck not run |
| DRC with density | clean | 0 markers in sign-off with the kit's extra rules, on 2.0's GDS (r26), and on 1.1's (r16), 1.2's (r17) and 1.3's (r20) | 0 markers in sign-off's run of 863 rules of the kit's deck with density |
| Pad loads | 10 pF, 9.5 pF on `tdo` | met; `tdo` sees 9.75 pF with its pad | met |

The design is flat, so the requirement of flat timing across a hierarchy does
not apply to it.

## Hand-off views

| View | Built by | Where |
|---|---|---|
| GDS with seal ring and fill, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode | `make handoff` (read back by `make handoff_check`) | `build/handoff/` |
| Pinout of release 2.0 | `make tester_views LAYOUT_RUN=...` | `doc/pinout_2_0.rst`, `doc/pinout_2_0.csv` |
| Scan chain description of release 2.0 | `make tester_views LAYOUT_RUN=...` | `doc/scan_chains_2_0.txt` |
| Spare cell list of release 2.0 | `make spare_report LAYOUT_RUN=...` | `doc/spare_cells_2_0.csv` |
| Pinout and chain description of releases 1.1 to 1.3 | `make tester_views RELEASE=1.3 LAYOUT_RUN=r20` | `doc/pinout.rst`, `doc/pinout.csv`, `doc/scan_chains.txt` |
| Spare cell list of release 1.2, the start of a metal-only ECO | `make spare_report SPARE_LIST=doc/spare_cells.csv` | `doc/spare_cells.csv` |
| Spare cell list of release 1.3, with the used spares and their nets | `make metal_spares LAYOUT_RUN=... METAL_SPARE_LIST=doc/spare_cells_1_3.csv` | `doc/spare_cells_1_3.csv` |
| Scan and BIST instructions for the tester | written by hand | `doc/integration.rst`, section Test access |

`doc/integration.rst` says what each view is for and what it leaves out.
Run r08 records the views of release 1.0 and their read-back, r12 the timing
models as they are now written, r13 the views of release 1.1, r17 those of
release 1.2, r20 those of release 1.3 and r26 those of release 2.0, each read
back. Release 2.0's abstract LEF is byte for byte that of releases 1.0 to
1.3.
Sign-off holds the committed pinout, chain description and spare list equal to
those that `make signoff` writes from the final database.

## RTL freeze

### Rapla-FRM-J

The RTL of Rapla-FRM-J is frozen at commit fe6422f, the last commit that
changes `rtl/`. At its placed trial (run r28) the standard cells take
604,544 um2 (30,634 placed cells with scan, lockup latches and the placer's
repairs) and the five macros 1,326,451 um2, 1,930,994 um2 together. At 52%
utilization that needs a square core of 1,927.0 um, larger than the 1,800 um
inside the pad ring, so the 52% rule decides. The core is 1,926.24 x
1,927.80 um on the site and row grid (52.0% full), and with 382 um of supply
ring, pads, bond pads and seal ring on each side the die is 2,691 um square,
7,241,481 um2, which `signoff/rapla_frm_j.toml` holds as a goal. The pads
keep their order and sides, spaced by the kit's I/O fillers. From here on an
RTL change needs a reason from a report, a review or a failing test.

### Rapla-FRM

The RTL is frozen. The first synthesis gave 24,470 cells with
`STAT_COUNTERS` at 32, the top of its range (run r01), so the design's planned
size is about 24,500 synthesized cells, or about 33,200 placed with scan,
clock trees and repair. At freeze the standard cells take 629,991 um2 (33,223
placed cells, run r06) and the seven macros 849,531 um2, 1,479,522 um2
together. At 52% utilization that needs a square core of 1,687 um. The pad
ring's minimum is larger: 24 abutting pads between the corners give a die of
2 x (70 + 70 + 180) + 24 x 80 = 2,560 um, and inside the pads and the core
supply ring a core of 1,795.68 x 1,795.50 um (on the row and site grid), used
to 45.9%.

## Building and testing

You need the installed tools named in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Python 3, Yosys with
`read_slang`, SymbiYosys and ABC for the mutant proofs, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and can
be a link to a folder elsewhere. The tools use `THREADS` threads (6 unless you
set it, as in `make ci THREADS=2`), and the netlist simulations `SIM_THREADS`
(3 unless you set it). `RELEASE` picks the part: 3.0 (the default) is
Rapla-FRM-J, and 2.0, 1.3, 1.2 and 1.1 the releases of Rapla-FRM. CI runs
`.ci/run`, which installs what is missing and calls `make ci`. It takes
Rapla-FRM-J to global placement, runs no later layout stage, and runs release
2.0's testbench beside it. On a clean clone of c504621, with an empty HOME
and nothing else running on the machine, it passed in 20 min 19 s (run r29's
record).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's lock, design, testbench, coverage and mutation checks of Rapla-FRM-J and its design and testbench checks of release 2.0, the testbench on its faulty copies of the RTL in the simulator (5 of release 2.0's units and older releases, 20 of Rapla-FRM-J's), the mutant proofs with their failing cases, Rapla-FRM-J's synthesis and layout through global placement, the equivalence of both netlists with the RTL, the equivalence of the synthesis of the RTL of releases 1.2 and 1.3, the floorplan check at 52%, the constraint, pinout and chain checks with their failing cases, sign-off's early check on the placed design, and the scan shift, BIST, TAP and four-state simulations of Rapla-FRM-J's placed netlist |
| `make synth` | synthesis of Rapla-FRM-J, of release 2.0 with `RELEASE=2.0`, or of release 1.0's RTL with `RELEASE=1.3`, `1.2` or `1.1` |
| `make place` | the layout through placement, of Rapla-FRM-J, of release 2.0 with `RELEASE=2.0` or, with `RELEASE=1.x`, of release 1.0 |
| `make congestion` | the global route of the placed design with its congestion map and report |
| `make release_2_0_rtl` | the copy of `rtl/`, `tb/` and `model/` with Rapla-FRM-J's change (`eco/rapla_frm_j.patch`) taken out, held to release 2.0's checksums |
| `make derivative_patch` | writes `eco/rapla_frm_j.patch` anew from the checkout, after any change of `rtl/`, `tb/` or `model/` |
| `make release_2_0_check release_2_0_check_fails RELEASE=2.0` | release 2.0's final DEF and netlist against the checksums of run r27, and a moved spare on which the check must stop |
| `make timing` | placed timing reports |
| `make picture` | placement pictures |
| `make check_floorplan` | the floorplan, pad, macro, layer and scan chain targets |
| `make equivalence` | the synthesized and placed netlists against the RTL |
| `make cts grt route finish` | clock trees, routing, the timing ECO and the final stage, of Rapla-FRM-J, of release 2.0 with `RELEASE=2.0` or, with `RELEASE=1.x`, of release 1.0 |
| `make spare_finish gds` | the spare clusters of Rapla-FRM-J (or of release 2.0 with `RELEASE=2.0`) on its routed database, the final stage, and the GDS with seal ring and fill |
| `make power_breakdown POWER_DIR=...` | sign-off's power by kind, by unit with the gated and free-running flops, and by clock domain, with its failing cases (`make power_breakdown_fails`) |
| `make pad_edges pad_edges_fails` | the delay, edge and energy of the 30 mA and 16 mA output pads into 10 pF at each corner, and a load beyond the tables and a missing cell on which it must fail |
| `make base_check base_check_fails` | release 1.0's final DEF and netlist against their checksums, and a moved cell on which the check must stop |
| `make release_1_3_rtl` | the copy of `rtl/`, `tb/` and `model/` with the changes of Rapla-FRM-J and release 2.0 taken out, held to release 1.3's checksums, with its own `design.json` |
| `make release_1_2_rtl` | the copy of `rtl/`, `tb/` and `model/` with the changes of Rapla-FRM-J and releases 2.0 and 1.3 taken out, held to release 1.2's checksums, with its own `design.json` |
| `make eco_synth equivalence_eco` | synthesis of release 1.2's RTL, proved equal to it |
| `make eco_patch eco_finish gds` | the logic patch of release 1.1, its ECO on 1.0's database, the final stage, and the GDS with seal ring and fill |
| `make eco_picture eco_wires` | the picture of the ECO's cells in place, and the nets and layers whose wires it changed |
| `make release_1_1_check release_1_1_check_fails` | release 1.1's final DEF and netlist against their checksums, and a renamed cell on which the check must stop |
| `make spare_cells spare_finish gds` | the stage of release 1.2 on 1.1's database (mirrored pads, spare clusters, their ties routed), the final stage, and the GDS with seal ring and fill |
| `make spare_report spare_report_fails LAYOUT_RUN=rNN` | the spare checks and list, and the case without the packet buffer channel's clusters on which the report must fail |
| `make spare_picture spare_wires` | the picture of the clusters over the placed cells, and the nets and layers whose wires the stage changed, clock nets apart |
| `make release_1_2_check release_1_2_check_fails` | release 1.2's final DEF and netlist against their checksums, and a moved spare on which the check must stop |
| `make metal_synth equivalence_metal_synth` | synthesis of release 1.3's RTL, proved equal to it |
| `make metal_netlist metal_sim metal_proof` | the spares of release 1.2's database wired for release 1.3, the BIST simulation of that netlist with `line_clk` stopped, and its proof: the synthesis of the current RTL against the RTL, then the wired netlist against that synthesis |
| `make metal_proof_fails` | the proof on a copy of the wired netlist whose HOLD exit is tied low, which must fail |
| `make metal_eco metal_finish gds` | the route of the changed nets, the final stage, and the GDS with seal ring and fill |
| `make metal_spares metal_picture metal_wires metal_masks LAYOUT_RUN=rNN` | the spare list with the used cells, their picture, the nets and layers whose wires changed, and every GDS layer compared with release 1.2's |
| `make equivalence_metal` | the equivalence tool on the wired netlist against the RTL directly, which gives no answer (open items) |
| `make release_1_3_check release_1_3_check_fails RELEASE=1.3` | release 1.3's final DEF and netlist against the checksums of run r22, and a moved spare pin on which the check must stop |
| `make signoff LAYOUT_RUN=rNN` | every stage from an empty build to the GDS of Rapla-FRM-J and its spare checks, release 2.0's database on the way (held to run r27's checksums for the frozen check), the tester views, the whole sign-off run, the pad order check, the netlist simulations, the clock tree check, the power breakdown and the pad edge table |
| `make signoff RELEASE=2.0 LAYOUT_RUN=rNN` | the same for release 2.0, with the databases of 1.0 to 1.3 on the way (release 1.3's held to its checksums for the frozen check) |
| `make signoff RELEASE=1.3 LAYOUT_RUN=rNN` | the same for release 1.3, 1.2 or 1.1 (`RELEASE=1.2`, `RELEASE=1.1`), each with its own sign-off configuration |
| `make netlist_sims` | scan shift, BIST, TAP and four-state simulations on a netlist |
| `make bist_netlist_line_stop bist_netlist_line_stop_fails` | the BIST simulation with `line_clk` stopped and with two loads, on a netlist and on release 1.2's, which must fail |
| `make bench_sim` | every testbench run in the simulator as well (`BENCH_RUNS` picks some) |
| `make bench_fails` | the testbench on five faulty copies of the RTL, releases 1.0 and 1.2 among them, each failing as it must |
| `make mutant_proofs mutant_proofs_fail` | the equivalence proofs of surviving mutants, and a real difference on which each proof must fail |
| `make handoff handoff_check` | the hand-off views of the final database, and their read-back, once `make signoff` or `make gds` has built that database |
| `make readme_picture LAYOUT_RUN=rNN` | the small picture of the final layout |

Each stage restarts only when the content of its inputs changes (run r09), so
a fresh checkout over a restored build redoes only what changed. From this
checkout, `make release_2_0_check RELEASE=2.0` builds release 2.0 from the
shared sources with their default parameters, and from an empty build its
final DEF and netlist equal run r27's (run r29), as release 1.3's equal run
r22's with `make release_1_3_check RELEASE=1.3`. To
repeat release 2.0 from its own commit, check out 843578d, empty `build/`
and run `make signoff LAYOUT_RUN=r26 SIGNOFF_FLAGS=--release`, as run r27
did. From that checkout, `RELEASE=1.3`, `RELEASE=1.2` and `RELEASE=1.1`, each with
`LAYOUT_RUN=r20`, the run that the committed tester views of releases 1.0 to
1.3 name, build and sign the earlier releases with their own
configurations and flow settings, from copies of the sources with the later
changes taken out (run r27). To repeat release 1.3 from its own commit, check
out 1aaf81c, empty `build/` and run `make signoff LAYOUT_RUN=r20
SIGNOFF_FLAGS=--release`, as run r22 did. To repeat release 1.2, check out
22249bf, empty `build/` and run `make signoff LAYOUT_RUN=r17
SIGNOFF_FLAGS=--release`, as run r18 did. To repeat release 1.1, check out
bb44606, empty `build/` and run `make signoff LAYOUT_RUN=r13
SIGNOFF_FLAGS=--release`, as run r15 did. To repeat release 1.0, check out
589a3aa, empty `build/` and run `make signoff LAYOUT_RUN=r11
SIGNOFF_FLAGS=--release`, as run r11 did. The committed tester views name the
run of each release, so a rebuild under another run name fails sign-off's
`rebuilt` check by design. Release 1.2's spare list names run r17 in every
build, since its database is held equal to that run's.

## Open items

Rapla-FRM-J, after its first pass (run r29):

- Sign-off's frozen check cannot hold Rapla-FRM-J to release 2.0: it reads
  its start, release 2.0's final DEF, under the derivative's top and stops
  with "Module `rapla_frm_j' not found". It stands in `signoff/pending` as a
  tool row, and `make check_pins_2_0`, which `make signoff` runs with its
  failing case, holds each pad's number, signal, direction, pad cell and
  edge to release 2.0's pinout, and `make check_pinout` the pad order.
- `runs/signoff.csv` has no record of Rapla-FRM-J; its record run comes with
  its release, and the row stands in `signoff/pending`.
- The twelve runs of Rapla-FRM-J's bench take 45 to 53 s together, over the
  40 s that sign-off asks for, mostly from the longer BIST (1.54 ms against
  1.02 ms) in two runs; `design_j.json` gives 50 s.
- Mutant 93 of Rapla-FRM-J's draw survives: `u_pb_ram1.bist_men` stuck at 1
  in the wrapper's BIST read tracking makes the capture register load the
  idle macro's output while another macro is under test. Every such load is
  overwritten at the macro's own first read or cleared by `rst_n`, and no
  port shows it; it is explained, not proved. The other survivors of the
  draw are release 2.0's six, with the proofs below; CI at c504621 caught 28
  of 30 and 15 of 20. Mutant 1, a missed full flag at the descriptor FIFO's
  top, survived run r29 and is caught by the bench since ad5e069, in a case
  that needs three packet ends in three consecutive words;
  `make bench_fault_j_desc_grow` shows whether it still has them.
- With the default `MIN_LEN` of 8 the descriptor FIFO never holds 1,024
  descriptors in the bench; only the case with `MIN_LEN` at 4 reaches it, so
  that case alone catches a 10-bit descriptor field in `BUF_LEVEL`.
- `rtl/rapla_frm_j.sv` repeats the pad ring, resets and domain wiring of
  `rtl/rapla_frm.sv`, and `rtl/sram_2p_512x32.sv` repeats
  `rtl/sram_2p_256x32.sv` around another macro. Folding either into one
  parameterized module puts release 2.0's instances under new names, which
  changes its synthesis, and that is held byte for byte to run r27.
- The ring's `CHIP_ID` is the same on both parts, as the plan keeps every
  register; software tells them apart by the IDCODE.
- The 2048x64 wrapper follows each BIST read with two flops on the free
  clock, so that scan leaves them clear, at a cost of two toggling flops.
- The tester views, hand-off views and stricter antenna deck of Rapla-FRM-J
  were not made or run; its placed trial reads the packet bus with an
  estimate of the forwarded clock's latency until the tree is built
  (`flow/constraints/forwarded_clock_j.sdc`).

Rapla-FRM:

- Sign-off takes the kit's cells as right and counts no marker inside them.
  The kit's deck, run on the GDS of r10, found 1,178 Pad.fR markers where
  each bond pad meets its pad cell and 2,528 off-grid Metal1 pin shapes inside
  the kit's 1024x32 SRAM and 30 mA output pads (run r11). Sign-off's run with
  the extra rules on 1.1's GDS (r16) also showed three M2.f markers between
  abutting pad cells, which release 1.2 removes by mirroring pads. The kit's
  maximal rule set, run whole in KLayout's deep mode, never reached its first
  rule (r14). Sign-off runs the same rules cut into flat parts, and those
  finished (r16, r17).
- The spare flops stand in no scan chain, so a spare flop that a later ECO
  puts to use, and logic that only it feeds or reads, is not covered by scan.
  The unused spares' outputs are open, so no test pattern or simulation
  reaches their function until an ECO connects them.
- The placement rules for the spares (one cluster for each of the 39 units
  with registers, the packet buffer channel, and 280 um from every register to
  a cluster) need 35 clusters, two more than one for every 1,000 placed cells.
- Six mutants survive in release 2.0's draw (28 of 30 and 16 of 20 are
  caught, against bars of 85% and 70%, in r26): 18, 29, 91, 95, 97 and 107,
  the same changes as 19, 29, 92, 97, 99 and 107 of release 1.3's draw in the
  table below. Five have a proof within a scope around them, under the
  condition that the table gives, and one is explained but not proved. No
  mutant on a clock gate's enable survives.
- The platform has one extraction rule file, so the three SPEF views are one
  extraction under three names. Sign-off scales it to maximum and minimum RC
  itself.
- The Liberty models hold the functional mode only. Because the model writer
  drops exceptions with `-to` or `-through`, they are written with the scan
  data checks disabled, and the board read-back fails on negative slack
  (run r12).
- Timed from the hand-off netlist, SDC and SPEF, paths from the input pins
  show less slack than in sign-off: +0.345 ns against +1.748 ns on the `rst_n`
  bound in capture and shift at the slow corner. The router's extraction gives
  each port net 1.62 pF, which sign-off's extraction leaves out. Which is
  nearer the silicon is not known (Rapla-FRM integration, section Netlist
  timing against sign-off).
- Two narrow windows at the end of a line run stay open in releases 1.3 and 2.0 (review
  case M5): a load within about three line cycles before the line run ends,
  with `line_clk` then stopped before the line engine sees it, and `line_clk`
  stopped one or two line cycles before the run's end with a load after it.
  Both can release the system engine's wait on a line run that did not follow
  the load. They are limits of the specification (section BIST, Limits at the
  end of a line run), found by reasoning, and no test reaches them.
- Against the RTL directly, the equivalence tool gives no answer on the
  routed netlists of this chip, release 1.2's as well as release 1.3's wired
  netlist: two bits of the B2 error count stay undecided and the clock gate
  copies find no partner (`tools/README.rst`). The proof of the wired netlist
  therefore goes through the synthesis of the same RTL, which the tool proves
  equal to the RTL, and against which it proves the wired netlist in about
  8 s (`make metal_proof`, runs r21 and r22). Sign-off's rtl check rests five bits of
  the same B2 error count on 20,000 random cycles rather than a proof, as its
  note says (runs r20 to r22).
- In release 1.3 the used spare flop, `spare_28_dff0`, stands in no scan
  chain. In capture the HOLD condition of the system BIST engine depends on
  it, and the tester cannot load it. Release 2.0 has that register in its RTL
  and in a scan chain.
- The bench takes about 40 s over its 12 runs on release 2.0's RTL (run r26),
  at the 40 s that sign-off asks for to keep its gate-level runs and mutants
  short; on release 1.3's it took 54 to 57 s.
- Release 2.0 gates no register of the elastic store's reader and writer, the
  pointer interpreter, the SPE extractor or the system BIST engine's
  sequencer. The mutant proofs in `tests/mutants` elaborate those modules
  alone, without the clock gate cell, and name lines of `es_read`; gating them
  needs those proofs changed first. The reader holds on some cycles, worth
  about 0.3 mW by release 1.3's activity, which release 2.0 leaves unused
  (the specification's section Clock gating).
- Release 2.0's power recovery by sizing gained nothing measurable: the core
  of run r26 is 0.29 mW above that of run r24's layout without it (L3), about
  what a new build of the trees moves by itself. Synthesis and repair already
  pick small cells.
- A clock gate of release 2.0 keeps at most 16 registers on leaves of its own.
  With 64, the gated branches took the system clock's insertion to 3.67 ns
  after routing, over its limit (run r24), so a gate's whole register group
  is not yet under one gate.
- Release 2.0's scan stitching moves a synchronizer's first stage away from a
  lockup latch, and its spare stage settles clusters within 40 um of a unit's
  registers and clears fill up to 120 um high. Release 1.0's stitching and
  1.2's spare stage keep their settings, so their databases stay equal to
  their checksums.
- Two `make` calls in one build folder are not guarded against each other.
  In run r27, releases 1.3 and 1.2, started side by side, wrote the shared
  stamp of the kit's fill script in the same second, and 1.3's make stopped
  at once with exit code 2; started again, it passed. Start a second release
  once the first has passed its stamps, or give each a build of its own.

### Mutants

The mutation run of sign-off draws 30 mutants over all modules and 20 more in
control logic. `jtag_tap` is part of the draw again, because the testbench now
passes TMS to the chip from a module process. Driven straight from the
interface, one TMS term of the flattened TAP was computed only at time zero by
Verilator 5.046's DFG pass, and the jtag run failed in the mutation build with
no mutant on. The table compares `signoff run signoff/rapla_frm.toml --only
lock,design,bench,coverage,mutants -j 3` at 32e4f32, with `jtag_tap` kept out,
with the same checks in the record run r13 at 54eb175.

| Figure | 32e4f32 | r13 (54eb175) |
|---|---|---|
| Mutants caught, all modules | 26 of 30 (86.7%) | 28 of 30 (93.3%) |
| Mutants caught, control logic | 16 of 20 (80.0%) | 16 of 20 (80.0%) |
| Lines covered | 1,848 of 1,877 (98.45%) | 1,852 of 1,877 (98.67%) |
| Branches covered | 776 of 823 (94.29%) | 798 of 823 (96.96%) |
| RTL simulation of the runs (`rtl_simulation_s`) | 29.5 s, 11 runs | 46.3 s, 12 runs |

The times are wall times on the shared machine and move with its load. The 11
runs of 1.0 passed in the simulator as well (`make bench_sim`), on the
testbench before the bist_close run was added, and the bist_close run passed
there on its own. CI adds `make bench_fails` and the proofs, about a minute
each. Sign-off's gate-level runs of the bench passed in r13.

The draw now holds one `jtag_tap` mutant (caught by the jtag run) in place of
one on the TDO pad's enable (caught before), and is otherwise the same. Its
numbers from 5 on moved up by one. Two survivors are caught by the new checks
and six remain, with the numbers of the run r13 in the table. Release 1.3's
register adds one survivor in the control draw (107), and the mutants after
it move up by one.

| Mutant | Change | Now |
|---|---|---|
| 0 | `pb_arbiter`: `pbw_addr[0]` stuck at 1 in `write_bank1`, so the packet writer also takes bank 1 on an even address | caught by test=hdlc (and test=giant and test=long). The bench fails a packet whose `pkt_val` drops after more than 8 bytes, its first buffer word, since the writer takes one bank at a time and by then the reader's prefetch keeps a lost cycle off the bus. The mutant stalls the reader in mid-packet. |
| 12 | `u_pb_ram1`: `test_mode` stuck at 0 in the capture gate | caught by test=long. At its end the run reads a packet from the buffer in test mode, where every word must show the capture registers, the inverse of the last buffer word written. |
| 19 | `pos_descramble.out_flush` never reset | proved equal within `es_read`, `pos_descramble` and `hdlc_delin` (case `descrambler_flush_reset`) |
| 29 | `u_es_ram1.a_capture` never reset | explained, not proved. The register only holds BIST read data and is clocked on every cycle of BIST, which compares no read data in its first cycles. The proof over `mbist_line` and the wrapper gave no answer within 10 minutes and is not kept. |
| 92 | `u_count_b2`: `increment` stuck at 1 as the condition of the increment | proved equal in `line_counter` while `scan_en` is low (case `b2_count_increment`). With `scan_en` high the clock gate opens and the RTL adds the last error count, but in the netlist the scan flops then shift and ignore their data input. |
| 97 | `ptr_interp.j1_in_h3` inverted | proved equal within `ptr_interp` behind the frame position counter of `frm_align` (case `pointer_j1_in_h3`). The inversion also feeds the register's own hold path, so the value toggles every cycle and is right again in the H3 word where it is read. test=long does put J1 into H3 with a decrement from pointer 0 and fails when only that read is inverted. |
| 99 | `es_read`: `read_issue` stuck at 1 as the condition of `es_rd_addr` | proved equal at every output of `es_read`, and `es_rd_addr` in every cycle with a read (case `store_read_address`). In test mode the idle address also reaches the capture registers of both store wrappers, and scan shifts those out, so the mutant stays listed. |
| 107 | `mbist_sys.line_done_cleared` never reset (release 1.3) | proved equal within `mbist_sys` (case `bist_wait_reset`). While the pad reset holds the engine, the line done is low and sets the register on the first clock edge, long before HOLD reads it. |
| 109 | `spe_extract.payload_valid` never reset (108 before release 1.3) | proved equal within `ptr_interp`, `spe_extract` and `es_write` (case `payload_valid_reset`) |

The proofs are in `tests/mutants`. Each builds the mutant as the mutation run
draws it, starts both copies from zero with the reset asserted, merges the
registers that induction shows equal with ABC and solves the rest by SAT or
property-directed reachability. Each reset is modelled as lasting at least one
clock edge, which the domain resets of `reset_sync` always do. Each case also
runs on a real difference (an inverted read of `j1_in_h3`, the counter with
`scan_en` free, the read address compared in every cycle, and the two
registers held through reset, and `start_last` inverted in `mbist_sys`), and
must fail there.

## Documents

- `doc/specification.rst`: the chip's specification, with its floorplan and clocking
- `doc/interface.rst`: pins, registers, the ring frame, the packet bus and the test access
- `doc/integration.rst`: notes for board and test integration, the tester's
  scan and BIST instructions, and the hand-off views
- `doc/pinout_2_0.rst`: the pinout of release 2.0, with its pad cells
- `doc/scan_chains_2_0.txt`: the scan chains of release 2.0
- `doc/spare_cells_2_0.csv`: the spare cells of release 2.0, cluster by cluster
- `doc/pinout.rst`, `doc/scan_chains.txt`: the pinout and scan chains of releases 1.1 to 1.3
- `doc/spare_cells.csv`: the spare cells of release 1.2, cluster by cluster
- `doc/spare_cells_1_3.csv`: the spare cells of release 1.3, with the ones in use and their nets
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `runs/runs.rst`: the runs and their records
- `tools/README.rst`: the tools, their versions and which one runs each step
