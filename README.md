# Rapla-FRM

Rapla-FRM is an OC-48/STM-16 packet-over-SONET receive framer, built as a chip
of its own in IHP SG13G2. It takes a bit-unaligned 32-bit line bus at
77.76 MHz, finds the frame, follows one STS-48c path, delineates the HDLC
packets of its payload, stores each packet whole in 16 KB of SRAM and pushes
the good ones out on a 32-bit packet bus at 100 MHz. A 25 MHz register ring
configures it and reads its statistics. Full scan, BIST on all seven SRAMs and
an IEEE 1149.1 TAP make it testable. The design is laid out flat as one level,
`rapla_frm`, in a ring of 95 pads.

![Layout of run r38, release 2.1, cells shaded by unit](doc/layout.png)

The picture shows the signed-off layout of release 2.1 with fill and routing
hidden and the cells shaded by unit: line core green, elastic store reader
blue, POS engine yellow, packet core cyan, register ring and register blocks
magenta, TAP and BIST red.

**Release 2.1** (`RELEASE=2.1`) is the current Rapla-FRM. It is release 2.0
with four faults of its RTL mended, each with a test that failed before its
mend: a giant frame whose `MAX_LEN` is raised while it arrives stays a giant
instead of leaving as a good packet with wrong bytes (`test=giant`), a second
BIST load during a run restarts it cleanly instead of reporting a failure on
a fault-free chip (`test=bist_close`, `make bist_line_restart`), a done bit of BIST_STATUS reads 1 only
once every fail bit of its run is visible to the TAP (`make
bist_done_skew`), and `RX_FRAMES` and `RX_RUNT` count up to two frame ends a
cycle (`test=hdlc`). It is a new mask set laid out again from its RTL with
release 2.0's floorplan, pad ring, power grid, outline and flow settings, and
keeps release 2.0's pinout (the specification's section Layout of release
2.1). At 1173ea0, with 6 threads, its record run gave **SIGNOFF PASS** for
`rapla_frm_2_1`, with the frozen check against release 2.0's final DEF among
its 31 checks, and the scan shift, BIST, TAP, four-state, clock tree, power
and pad scripts passed after it, each with its failing case (run r31). At
f9a52d4, whose testbench adds a case for a mutant that r31 left alive, the
layout was rebuilt byte for byte and gave **SIGNOFF PASS** again, 32 checks
with the record, and every script after it passed (run r33), as it did
again in run r36. Its power grid keeps the kit's recommended TopMetal2
space beside wide lines (TM2.bR), which sign-off's DRC does not check: the
ring's TopMetal2 rails are 5.0 um apart, and each pad supply strap keeps
5.0 um from a wire of the other net that runs beside it for more than 50 um.
With the cells and signal wires of r31, run r38 gave **SIGNOFF PASS** and
`make topmetal2_space` no TM2.bR marker.

**Rapla-FRM-J** (`RELEASE=3.0`, the default of `make`) is a derivative in
development that stores jumbo packets whole: 32 KB of packet buffer in two
2048 x 64 macros read over two cycles, 1,024 descriptors in one 512 x 32
macro, a default `MAX_LEN` of 12,040 bytes, settable to 16,383, and its own
IDCODE, top cell `rapla_frm_j` and outline (the specification's section
Rapla-FRM-J). It keeps the ports, pad order, clocks, modes, test access,
register addresses and targets of Rapla-FRM, carries the same four mends, and
is built from the same unit sources with its sizes set at its top. Its die of
2,691 um was fixed at RTL freeze (section RTL freeze). With the mends it
was laid out again at e137829 (run r32), after a scan stitching fix that keeps synchronizer first stages away from lockup
latches, and sign-off passed 29 of its checks, among them timing in every
mode and corner (setup +0.800 ns, hold +0.113 ns), DRC, LVS, IR drop,
equivalence, the bench with `bench_jumbo_mbps` at 2,396.2 and the power and
die goals. The frozen check stays open in `signoff/pending` as a tool row:
it reads release 2.0's layout under the derivative's top and stops, and
`make check_pins_2_0` holds the pins to release 2.0's pinout in its place.
At f9a52d4 and again in run r36 the same layout gave **SIGNOFF OPEN** for
`rapla_frm_j`: 30 passed with the record, and the frozen row open (run r34).
With the same grid rules as release 2.1 and the same cells, run r38 gave
**SIGNOFF OPEN** again, and no TM2.bR marker.
Rapla-FRM-J is not released.

**Earlier releases** 1.1 to 2.0 are built at commit 7fb10ec and signed from
this checkout. `make signoff` unpacks that commit from the repository's
history into `build/release_2_0/src`, lets its make build the releases there,
in `build/release_2_0/build`, and runs sign-off on them with the
configurations in `signoff/`, which name that tree and build. The functional
ECO of release 1.1, the spare cells of 1.2, the metal-only ECO of 1.3 and
their patches and checksums stay in `flow/eco.mk`, `flow/metal_eco.mk` and
`eco/` (`eco/README.rst`), which the make of 7fb10ec runs. Each earlier
release keeps the layout run that its committed tester views name: r26 for
release 2.0 and r20 for releases 1.1 to 1.3.

| Release | Commit | What it changed | Signed off under the release bars |
|---|---|---|---|
| 1.0 | 589a3aa | the chip | run r11 |
| 1.1 | bb44606 | packet bus closed during BIST, an ECO on 1.0's database | runs r15 and r27 |
| 1.2 | 22249bf | 35 spare clusters on 1.1's database | runs r18 and r27 |
| 1.3 | 1aaf81c | BIST waits for its own line run, a metal-only ECO on 1.2's spares | runs r22 and r27 |
| 2.0 | 843578d | power under traffic: 16 mA packet bus pads, clock gating, a new mask set | run r27 |

Run r27 signed the four earlier releases from one checkout of 843578d.

**Sign-off of every release.** `make signoff` lays out and signs all six
parts whose figures `runs/signoff.csv` holds. In run r38, one call from a
clean clone of 1e17398 with an empty build, releases 2.1, 2.0, 1.3, 1.2 and
1.1 gave **SIGNOFF PASS** with 32 checks each, and Rapla-FRM-J **SIGNOFF
OPEN** with only its frozen tool row open. The databases of releases 1.0 to
2.0 came out equal to the checksums of their release builds, and every
script after sign-off passed with its failing case. A sign-off run takes up
to about 20 GB, so at most `SIGNOFF_RUNS` of them (2) go side by side.
Releases 1.1 to 2.0 keep their power grid, which breaks TM2.bR (see Known
issues and open items).

In frames 4 to 11 of the workload, where the packet engine runs at the full
line rate, sign-off's power check gives:

| Figure (typical corner, frames 4 to 11) | Goal | Release 1.3 (r23) | Release 2.0 (r26) | Release 2.1 (r31) | Rapla-FRM-J (r32) |
|---|---|---|---|---|---|
| `power_mw` | at most 118.0 | 144.9 | 114.3 | 114.1 | 115.2 |
| `core_power_mw`, without the pads | at most 27.0 | 30.3 | 24.7 | 24.5 | 25.6 |
| packet bus pads | | 114.3 | 89.4 | 89.4 | 89.4 |
| flops and latches | | 15.0 | 11.8 | 11.8 | 11.8 |
| clock tree buffers and gates | | 7.6 | 5.1 | 5.1 | 5.6 |
| logic, macros and other pads | | 7.9 | 8.0 | 7.9 | 8.4 |

## Targets and results

Release 2.1's figures are from run r31 (`runs/r31_release_2_1.rst`) and
Rapla-FRM-J's from run r32 (`runs/r32_rapla_frm_j.rst`). Run r38 keeps their
cells and signal wires, and its sign-off gave the same slack, power and IR
drop. Slack is the worst
over the five modes (func, shift, capture, bist, jtag) at the slow, typical
and fast corners, with extracted parasitics, 5% derates and the specified
uncertainty. Release 2.0's figures are in run r26.

| Target | Specification | Release 2.1 (r31) | Rapla-FRM-J (r32, not released) |
|---|---|---|---|
| Setup, all clocks | 100, 77.76 and 25 MHz at 1.08 V, 125 C | +0.695 ns worst (slow corner, a packet buffer read into the arbiter) | +0.800 ns worst (slow corner, the descriptor FIFO's one-cycle read); the packet buffer reads over two cycles |
| Hold | 50 ps uncertainty, slow and fast corners | +0.109 ns worst (fast corner) | +0.113 ns worst (fast corner) |
| Port budgets | line 5.8/1.0 ns, packet bus 4.5 ns into 10 pF, ring and JTAG 16 ns (`tdo` to the next falling edge of `tck`, where the tester strobes it) | met in every mode with the 16 mA pads; packet bus output setup +1.682 ns, hold +1.505 ns (func, slow) | met in every mode; packet bus output setup +1.863 ns, hold +1.444 ns (func, slow) |
| Modes | func, shift, capture, bist, jtag | all timed and met | all timed and met |
| Clock trees | insertion 3.5 ns, skew 0.6 ns per domain | line_clk 3.170 / 0.249 ns, sys_clk 2.841 / 0.200 ns, ring_clk 2.675 / 0.135 ns, tck 2.439 / 0.145 ns (slow corner, from the pad); clock slew 91.6 ps at the typical corner (limit 150) | line_clk 3.104 / 0.268 ns, sys_clk 2.949 / 0.245 ns, ring_clk 2.102 / 0.104 ns, tck 2.487 / 0.173 ns; clock slew 92.6 ps |
| Power under traffic | at most 118.0 mW, core at most 27.0 mW (frames 4 to 11, typical corner) | 114.1 mW, core 24.5 mW | 115.2 mW, core 25.6 mW |
| Scan | 16 chains within 8 flops, lockups at tree crossings | 16 chains of 344 or 345 flops, 5 lockup latches; shift simulated through every chain on the final netlist | 16 chains of 362 or 363 flops, 8 lockup latches; shift simulated through every chain on the final netlist |
| BIST and TAP | every macro, through the TAP | all seven macros: BIST_STATUS 0x0015 on the final netlist (0x04bf with stuck cells), also with `line_clk` stopped, the packet bus quiet after its closing word; IDCODE, BYPASS and tdo high impedance checked | all five macros: 0x0015 after 153,634 system cycles on the final netlist, a stuck cell in each macro found (0x05bf, 0x027f), also with `line_clk` stopped; IDCODE 0x1524_A001 |
| Die and core | 95 pads, square core at 52% or the ring's minimum | die 2,560 x 2,560 um (the ring's minimum), core 1,795.68 x 1,795.50 um, 45.4% used | die 2,691 x 2,691 um (52% of the placed area at RTL freeze), core 1,926.24 x 1,927.80 um, 53.1% used after the trees and repair |
| Cells | about 31,000 (limit 62,000) | 23,656 synthesized, 32,229 placed with 35 spare clusters | 24,550 synthesized, 33,996 placed with 37 spare clusters |
| Throughput | 2,396 Mb/s of payload, and of jumbo packets | 2,396.2 Mb/s | 2,396.2 Mb/s, jumbo 2,396.2 Mb/s |
| Static IR drop | 1.6% at the workload's power | 0.133%, 1.59 mV, at 114.1 mW | 0.143%, 1.72 mV, at 115.2 mW |
| Routing, LVS | clean | clean | clean |
| Antennas | clean | sign-off's check clean; the kit's stricter antenna deck not run on this GDS (it found no marker on r26's) | sign-off's check clean; the stricter deck not run |
| DRC with density | clean | 0 markers in sign-off's run of the kit's deck with density; 0 TM2.bR markers by `make topmetal2_space` (run r38) | 0 markers; 0 TM2.bR markers (r38) |
| Pad loads | 10 pF, 9.5 pF on `tdo` | met; `tdo` sees 9.75 pF with its pad | met |

The design is flat, so the requirement of flat timing across a hierarchy does
not apply to it.

## Hand-off views

| View | Built by | Where |
|---|---|---|
| GDS with seal ring and fill, LEF abstract, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode | `make handoff RELEASE=2.1` (read back by `make handoff_check`) | `build/handoff/` |
| Pinout of release 2.1 | `make tester_views RELEASE=2.1` | `doc/pinout_2_1.rst`, `doc/pinout_2_1.csv` |
| Scan chain description of release 2.1 | `make tester_views RELEASE=2.1` | `doc/scan_chains_2_1.txt` |
| Spare cell list of release 2.1 | `make spare_report RELEASE=2.1` | `doc/spare_cells_2_1.csv` |
| Pinout, chains and spares of releases 1.1 to 2.0 | built at 7fb10ec | `doc/pinout_2_0.*`, `doc/scan_chains_2_0.txt`, `doc/spare_cells_2_0.csv`, `doc/pinout.*`, `doc/scan_chains.txt`, `doc/spare_cells.csv`, `doc/spare_cells_1_3.csv` |
| Scan and BIST instructions for the tester | written by hand | `doc/integration.rst`, section Test access |

`doc/integration.rst` says what each view is for and what it leaves out.
Sign-off holds the committed pinout, chain description and spare list of
release 2.1 equal to those that `make signoff RELEASE=2.1` writes from the
final database. The hand-off views of release 2.1 were not built in runs r31 to r38;
run r26 built and read back those of release 2.0, whose abstract LEF was byte
for byte that of releases 1.0 to 1.3.

## RTL freeze

### Rapla-FRM-J

The RTL of Rapla-FRM-J was frozen at commit fe6422f. At its placed trial
(run r28) the standard cells take 604,544 um2 (30,634 placed cells with scan,
lockup latches and the placer's repairs) and the five macros 1,326,451 um2,
1,930,994 um2 together. At 52% utilization that needs a square core of
1,927.0 um, larger than the 1,800 um inside the pad ring, so the 52% rule
decides. The core is 1,926.24 x 1,927.80 um on the site and row grid (52.0%
full), and with 382 um of supply ring, pads, bond pads and seal ring on each
side the die is 2,691 um square, 7,241,481 um2, which
`signoff/rapla_frm_j.toml` holds as a goal. The pads keep their order and
sides, spaced by the kit's I/O fillers. After freeze the RTL changed only for
the four mends above, each with its failing test, which left the synthesized
area within 0.01% (3,158,739 against 3,158,771 um2).

### Rapla-FRM

The first synthesis gave 24,470 cells with `STAT_COUNTERS` at 32, the top of
its range (run r01), so the design's planned size is about 24,500 synthesized
cells, or about 33,200 placed with scan, clock trees and repair. At freeze the
standard cells take 629,991 um2 (33,223 placed cells, run r06) and the seven
macros 849,531 um2, 1,479,522 um2 together. At 52% utilization that needs a
square core of 1,687 um. The pad ring's minimum is larger: 24 abutting pads
between the corners give a die of 2 x (70 + 70 + 180) + 24 x 80 = 2,560 um,
and inside the pads and the core supply ring a core of 1,795.68 x 1,795.50 um
(on the row and site grid), used to 45.9%.

## Building and testing

You need the installed tools named in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Python 3, Yosys with
`read_slang`, SymbiYosys and ABC for the mutant proofs, git and a clone with
its history for the earlier releases, and the `signoff` command, which is the project's
sign-off. `build/` holds every result and can be a link to a folder
elsewhere. The tools use `THREADS` threads (6 unless you set it, as in `make
ci THREADS=2`), and the netlist simulations `SIM_THREADS` (3 unless you set
it). `RELEASE` picks the part: 3.0 (the default) is Rapla-FRM-J and 2.1 is
Rapla-FRM. CI runs `.ci/run`, which installs what is missing and calls `make
ci`. It takes Rapla-FRM-J to global placement, runs no later layout stage, and
runs release 2.1's testbench beside it. On a clean clone of 1e17398, with an
empty HOME, at a lower priority beside the layouts of run r38, it passed in
27 min 38 s (run r38's record).

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's lock, design, testbench, coverage and mutation checks of Rapla-FRM-J and its design and testbench checks of release 2.1, the testbench on faulty copies of the RTL in the simulator (7 of release 2.1's units, 21 of Rapla-FRM-J's), the BIST TAP bench of both parts with its failing cases, the mutant proofs with their failing cases, Rapla-FRM-J's synthesis and layout through global placement, the equivalence of both netlists with the RTL, the floorplan check at 52%, the constraint, pinout and chain checks with their failing cases, sign-off's early check on the placed design, and the scan shift, BIST, TAP and four-state simulations of Rapla-FRM-J's placed netlist |
| `make synth`, `make place` | synthesis, and the layout through placement, of Rapla-FRM-J, or of release 2.1 with `RELEASE=2.1` |
| `make congestion` | the global route of the placed design with its congestion map and report |
| `make timing`, `make picture` | placed timing reports and placement pictures |
| `make check_floorplan` | the floorplan, pad, macro, layer and scan chain targets |
| `make equivalence` | the synthesized and placed netlists against the RTL |
| `make cts grt route finish` | clock trees, routing, the timing ECO and the final stage |
| `make spare_finish gds` | the spare clusters on the routed database, the final stage, and the GDS with seal ring and fill |
| `make spare_report spare_report_fails` | the spare checks and list, and the case without the packet buffer channel's clusters on which the report must fail |
| `make release_2_0_layout` | release 2.0's database, built at 7fb10ec and held to the checksums of run r27, with a moved spare on which the check must stop |
| `make before_2_0`, `make sign_2_0`, `make after_2_0` | one step of a part in `make signoff`, alone: its layout, checks and tester views, its sign-off run, or the scripts on its final database (also `2_1`, `j`, `1_3`, `1_2`, `1_1`) |
| `make power_breakdown POWER_DIR=...` | sign-off's power by kind, by unit with the gated and free-running flops, and by clock domain, with its failing cases (`make power_breakdown_fails`) |
| `make pad_edges pad_edges_fails` | the delay, edge and energy of the 30 mA and 16 mA output pads into 10 pF at each corner, and the cases on which it must fail |
| `make topmetal2_space topmetal2_space_fails` | the final GDS against the kit's recommended TopMetal2 space beside wide lines (TM2.bR), which sign-off's DRC does not report, and the pairs of lines on which it must fail and pass |
| `make check_pins_2_0 check_pins_2_0_fails` | each pad's number, signal, direction, cell and edge against release 2.0's pinout, and two swapped signals on which it must fail |
| `make signoff` | every release from an empty build to its GDS and sign-off: Rapla-FRM-J, release 2.1 and releases 2.0, 1.3, 1.2 and 1.1, each with its release checks, tester views, whole sign-off run, pad order check, netlist simulations and clock tree check, and for the current parts the spare checks, the TopMetal2 space check, the pin check against release 2.0, the power breakdown and the pad edge table; it ends with each part's verdict |
| `make signoff PARTS="2_1 j"` | the same for some of the parts (`2_1`, `j`, `2_0`, `1_3`, `1_2`, `1_1`); `SIGNOFF_JOBS` steps run at once (4 unless you set it), among them `SIGNOFF_RUNS` sign-off runs (2 unless you set it, since each takes up to about 20 GB) |
| `make netlist_sims`, `make bist_netlist_line_stop` | scan shift, BIST, TAP and four-state simulations on a netlist, and BIST with `line_clk` stopped and two loads |
| `make bench_sim` | every testbench run in the simulator as well (`BENCH_RUNS` picks some) |
| `make bench_fails` | the testbench on the faulty copies, each failing as it must |
| `make bist_done_skew` | BIST through the TAP on the RTL of both parts, with a fault in one port of `u_es_ram1` and that engine's fail bit late at the TAP's synchronizer |
| `make bist_line_restart` | BIST loaded again on both parts while the line engine marches `u_es_ram1` |
| `make bist_tap_fails` | the same runs on release 2.1's RTL without the mends of done and of the restart, each failing as it must |
| `make mutant_proofs mutant_proofs_fail` | the equivalence proofs of surviving mutants, and a real difference on which each proof must fail |
| `make handoff handoff_check` | the hand-off views of the final database, and their read-back, once `make signoff` or `make gds` has built that database |
| `make readme_picture` | the small picture of the final layout |

Each stage restarts only when the content of its inputs changes (run r09), so
a fresh checkout over a restored build redoes only what changed. The
committed tester views name the run of each release, and `LAYOUT_RUN` takes
that run unless you name another (r38 for release 2.1, and r38 for
Rapla-FRM-J, which has no committed views); a rebuild under another run name fails
sign-off's `rebuilt` check by design. `make signoff` orders its own steps, but
two `make` calls in one build folder are not guarded against each other: give
each a build of its own.

## Known issues and open items

Rapla-FRM-J (run r32):

- Sign-off's frozen check cannot hold Rapla-FRM-J to release 2.0: it reads
  its start, release 2.0's final DEF, under the derivative's top and stops
  with "Module `rapla_frm_j' not found" (runs r29, r32, r34, r35 and r36, signoff 1.6d). It
  stands in `signoff/pending` as a tool row, and `make check_pins_2_0`, which
  `make signoff` runs with its failing case, holds each pad's number, signal,
  direction, pad cell and edge to release 2.0's pinout, and `make
  check_pinout` the pad order.
- The twelve runs of Rapla-FRM-J's bench take 47 to 53 s together, over the
  40 s that sign-off asks for, mostly from the longer BIST (1.54 ms against
  1.02 ms) in two runs; `design_j.json` gives 50 s.
- Its descriptor FIFO's read stays in one cycle and is the worst setup path,
  +0.800 ns in run r32 against +1.085 ns in r29 with another placement.
- With the default `MIN_LEN` of 8 the descriptor FIFO never holds 1,024
  descriptors in the bench; only the case with `MIN_LEN` at 4 reaches it, so
  that case alone catches a 10-bit descriptor field in `BUF_LEVEL`.
- `rtl/rapla_frm_j.sv` repeats the pad ring, resets and domain wiring of
  `rtl/rapla_frm.sv`, and `rtl/sram_2p_512x32.sv` repeats
  `rtl/sram_2p_256x32.sv` around another macro. They were kept apart so that
  release 2.0's synthesis stayed byte for byte that of run r27; with the
  mends that no longer binds, and folding them is not done.
- The ring's `CHIP_ID` is the same on both parts, as the plan keeps every
  register; software tells them apart by the IDCODE.
- The 2048x64 wrapper follows each BIST read with two flops on the free
  clock, so that scan leaves them clear, at a cost of two toggling flops.
- The tester views, hand-off views and stricter antenna deck of Rapla-FRM-J
  were not made or run.

Every release:

- Releases 1.1 to 2.0, built at 7fb10ec, break the kit's recommended
  TopMetal2 space beside wide lines, which sign-off's DRC does not report:
  `rapla_frm_2_0:drc:rule/TM2.bR`, `rapla_frm_1_3:drc:rule/TM2.bR`,
  `rapla_frm_1_2:drc:rule/TM2.bR` and `rapla_frm:drc:rule/TM2.bR`, 3 markers
  each. At (1279.92, 362.28) and (1279.92, 2196.78) the ring's TopMetal2
  rails, 10 um wide, are 3.0 um apart over 1,831.68 um, and at (2229.38,
  1081.25) the east VDD strap is 2.5 um from the ring's VSS connection over
  61.24 um, against 5.0 um (`make topmetal2_space` on each release's GDS in
  run r38). Release 1.0 was not checked; release 1.1's ECO left release
  1.0's top metals as they were, so it has the same grid. Release 2.1 and Rapla-FRM-J keep the
  rule (no marker in run r38).
- `make signoff` asks for no release bars (`--release`) and builds no
  hand-off views, and runs the TopMetal2 space check on the current parts
  only.

Both parts:

- Sign-off's DRC and the kit's own TopMetal2 table do not report TM2.bR: the
  deck checks it as a separation between the layer and its own wide lines,
  which reports no space between two wires of the layer. `make
  topmetal2_space`, which `make signoff` runs with its failing case on each
  current part, checks that rule in their place.
- `test=giant` shows fault 1 only if the frame reaches the packet writer
  within about 2.4 us of its bytes crossing the line pins, which the RTL
  gives but the test does not check from the pins.
- Sign-off takes the kit's cells as right and counts no marker inside them.
  The kit's deck found 1,178 Pad.fR markers where each bond pad meets its pad
  cell and 2,528 off-grid Metal1 pin shapes inside the kit's 1024x32 SRAM and
  30 mA output pads (run r11). The kit's maximal rule set, run whole in
  KLayout's deep mode, never reached its first rule (r14); sign-off runs the
  same rules cut into flat parts, and those finish.
- The spare flops stand in no scan chain, so a spare flop that a later ECO
  puts to use, and logic that only it feeds or reads, is not covered by scan.
  The unused spares' outputs are open, so no test pattern or simulation
  reaches their function until an ECO connects them.
- Release 2.1's mutation run caught 28 of 30 and 16 of 20 in run r33,
  against bars of 85% and 70%. The six survivors are release 2.0's (18, 29,
  91, 95, 97 and 107 in the table below). Mutant 109 of the same draw,
  `~first_kept` inverted in `pkt_write`'s `room_ok`, survived run r31 and is
  caught since cbd3251, by a case of `test=giant` that fills the buffer to
  its last word and sends a 6-byte frame: with the mutation the frame
  appears on the bus, `DROP_BUF_FULL` stays 0 and `BUF_LEVEL` reads 2,049
  words (`make bench_fault_room_one_word`, and the same on Rapla-FRM-J). The
  overwritten word is the first word of the packet being sent, already read,
  so no wrong byte reaches the bus, and the mutant's other effect, an idle
  stage judged by `room_one` while the buffer is exactly full, has no test.
- The platform has one extraction rule file, so the three SPEF views are one
  extraction under three names. Sign-off scales it to maximum and minimum RC
  itself.
- The Liberty models hold the functional mode only. Because the model writer
  drops exceptions with `-to` or `-through`, they are written with the scan
  data checks disabled, and the board read-back fails on negative slack
  (run r12).
- Timed from the hand-off netlist, SDC and SPEF, paths from the input pins
  show less slack than in sign-off (+0.345 ns against +1.748 ns on the
  `rst_n` bound in capture and shift at the slow corner, release 2.0). The
  router's extraction gives each port net 1.62 pF, which sign-off's
  extraction leaves out. Which is nearer the silicon is not known (Rapla-FRM
  integration, section Netlist timing against sign-off).
- Two narrow windows at the end of a line run stay open (review case M5): a
  load within about three line cycles before the line run ends, with
  `line_clk` then stopped before the line engine sees it, and `line_clk`
  stopped one or two line cycles before the run's end with a load after it.
  Both can release the system engine's wait on a line run that did not follow
  the load. They are limits of the specification (section BIST, Limits at the
  end of a line run), found by reasoning, and no test reaches them.
- Sign-off's rtl check rests five bits of the B2 error count on 20,000
  random cycles rather than a proof, as its note says (run r31).
- Neither part gates the registers of the elastic store's reader and writer,
  the pointer interpreter, the SPE extractor or the system BIST engine's
  sequencer. The mutant proofs in `tests/mutants` elaborate those modules
  alone, without the clock gate cell; gating them needs those proofs changed
  first (the specification's section Clock gating).
- A clock gate keeps at most 16 registers on leaves of its own. With 64, the
  gated branches took the system clock's insertion to 3.67 ns after routing,
  over its limit (run r24).
- The line restart case loads BIST again at one time, 90 us after the first
  load. Without the mend a sweep from 66 to 130 us read 0x005F at 12 of 17
  times and 0x0015 at 66, 102, 106, 118 and 130 us, so other times in the
  march of `u_es_ram1` can hide the fault (commit 4e4f7e8).

### Mutants

The mutation run of sign-off draws 30 mutants over all modules and 20 more in
control logic. The table gives each survivor with its number in release 2.1's
draw (runs r31 and r33) and in Rapla-FRM-J's (runs r32 and r34).

| Mutant (2.1 / J) | Change | Now |
|---|---|---|
| 18 / 19 | `pos_descramble.out_flush` never reset | proved equal within `es_read`, `pos_descramble` and `hdlc_delin` (case `descrambler_flush_reset`) |
| 29 / 29 | `u_es_ram1.a_capture` never reset | explained, not proved. The register only holds BIST read data and is clocked on every cycle of BIST, which compares no read data in its first cycles. The proof over `mbist_line` and the wrapper gave no answer within 10 minutes and is not kept. |
| 91 / 91 | `u_count_b2`: `increment` stuck at 1 as the condition of the increment | proved equal in `line_counter` while `scan_en` is low (case `b2_count_increment`). With `scan_en` high the clock gate opens and the RTL adds the last error count, but in the netlist the scan flops then shift and ignore their data input. |
| - / 93 | `u_pb_ram1.bist_men` stuck at 1 in the 2048x64 wrapper's BIST read tracking | explained, not proved. The capture register then loads the idle macro's output while another macro is under test; every such load is overwritten at the macro's own first read or cleared by `rst_n`, and no port shows it. |
| 95 / 96 | `ptr_interp.j1_in_h3` inverted | proved equal within `ptr_interp` behind the frame position counter of `frm_align` (case `pointer_j1_in_h3`). The inversion also feeds the register's own hold path, so the value toggles every cycle and is right again in the H3 word where it is read. test=long does put J1 into H3 with a decrement from pointer 0 and fails when only that read is inverted. |
| 97 / 98 | `es_read`: `read_issue` stuck at 1 as the condition of `es_rd_addr` | proved equal at every output of `es_read`, and `es_rd_addr` in every cycle with a read (case `store_read_address`). In test mode the idle address also reaches the capture registers of both store wrappers, and scan shifts those out, so the mutant stays listed. |
| 107 / 108 | `mbist_sys.line_done_cleared` never reset | proved equal within `mbist_sys` (case `bist_wait_reset`). While the pad reset holds the engine, the line done is low and sets the register on the first clock edge, long before HOLD reads it. |
| 109 / - | `pkt_write`: `~first_kept` inverted in `room_ok` | survived run r31; caught by `test=giant` since cbd3251 on a faulty copy (`make bench_fault_room_one_word`), through the frame that leaves instead of being dropped |

The proofs are in `tests/mutants`. Each builds the mutant as the mutation run
draws it, starts both copies from zero with the reset asserted, merges the
registers that induction shows equal with ABC and solves the rest by SAT or
property-directed reachability. Each reset is modelled as lasting at least one
clock edge, which the domain resets of `reset_sync` always do. Each case also
runs on a real difference (an inverted read of `j1_in_h3`, the counter with
`scan_en` free, the read address compared in every cycle, the register held
through reset, and `start_last` inverted in `mbist_sys`), and must fail there.
The case `payload_valid_reset` proves a mutant of earlier draws that the
current draws do not hold.

## Documents

- `doc/specification.rst`: the chip's specification, with its floorplan and clocking
- `doc/interface.rst`: pins, registers, the ring frame, the packet bus and the test access
- `doc/integration.rst`: notes for board and test integration, the tester's
  scan and BIST instructions, and the hand-off views
- `doc/pinout_2_1.rst`, `doc/scan_chains_2_1.txt`, `doc/spare_cells_2_1.csv`:
  the pinout with its pad cells, the scan chains and the spare cells of
  release 2.1
- `doc/pinout_2_0.rst`, `doc/scan_chains_2_0.txt`, `doc/spare_cells_2_0.csv`:
  the same of release 2.0, whose pinout both parts keep
- `doc/pinout.rst`, `doc/scan_chains.txt`, `doc/spare_cells.csv`,
  `doc/spare_cells_1_3.csv`: the pinout and scan chains of releases 1.1 to 1.3,
  and the spare cells of releases 1.2 and 1.3
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `runs/runs.rst`: the runs and their records
- `eco/README.rst`: the ECOs of releases 1.1 to 2.0, built at 7fb10ec
- `tools/README.rst`: the tools, their versions and which one runs each step
