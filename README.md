# Rapla-FRM

Rapla-FRM is an OC-48/STM-16 packet-over-SONET receive framer, built as a chip
of its own in IHP SG13G2. It takes a bit-unaligned 32-bit line bus at
77.76 MHz, finds the frame, follows one STS-48c path, delineates the HDLC
packets of its payload, stores each packet whole in 16 KB of SRAM and pushes
the good ones out on a 32-bit packet bus at 100 MHz. A 25 MHz register ring
configures it and reads its statistics. Full scan, BIST on all seven SRAMs and
an IEEE 1149.1 TAP make it testable. The design is laid out flat as one level,
`rapla_frm`, in a ring of 95 pads.

![Final layout](doc/layout.png)

The design is **not signed off**. A whole sign-off run on the routed, sealed
and filled GDS (run r06) passed every check but two, which stand in
`signoff/pending`: DRC markers in the fill near the die's east edge, and the
load on `tdo`'s tri-state pad. The RTL is frozen (see below).

## Targets and results

Figures name the run record in `runs/` and the commit that made them. Slack is
the worst over the five modes (func, shift, capture, bist, jtag) at the slow,
typical and fast corners, with extracted parasitics, 5% derates and the
specified uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, all clocks | 100, 77.76 and 25 MHz at 1.08 V, 125 C | +0.731 ns worst (sys_clk) | r06 |
| Hold | 50 ps uncertainty, slow and fast corners | +0.110 ns worst (fast corner) | r06 |
| Port budgets | line 5.8/1.0 ns, packet bus 4.5 ns into 10 pF, ring and JTAG 16 ns | met in every mode (slack and sdc checks) | r06 |
| Modes | func, shift, capture, bist, jtag | all timed and met | r06 |
| Clock trees | insertion 3.5 ns, skew 0.6 ns per domain | line_clk 3.083 / 0.264 ns, sys_clk 2.495 / 0.190 ns at the slow corner | r06 |
| Scan | 16 chains within 8 flops, lockups at tree crossings | 16 chains of 344 or 345 flops, 7 lockup latches; shift simulated through every chain on the final netlist | r06 |
| BIST and TAP | all seven macros, through the TAP | BIST_STATUS 0x0015 on the final netlist, 0x04bf with stuck cells | r06 |
| Die and core | 95 pads, square core at 52% or the ring's minimum | die 2,610 um, core 1,848 um (the ring's minimum), 43.3% used | r06 |
| Cells | about 31,000 | 33,223 placed (24,527 synthesized) | r06 |
| Throughput | 2,396 Mb/s of payload | 2,396.2 Mb/s | r06 |
| Static IR drop | 1.6% at the workload's power | 0.145% at 104.8 mW | r06 |
| Routing, LVS, antennas | clean | clean | r06 |
| DRC with density | clean | 418 markers in fill near the east edge | r06 |
| Pad loads | 10 pF on every port | tdo: 10.25 pF where its pad's tables end at 10 pF | r06 |

The design is flat, so the requirement of flat timing across a hierarchy does
not apply to it.

## RTL freeze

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
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Python 3, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and can
be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's lock, design, testbench, coverage and mutation checks, synthesis, the flow through global placement, the equivalence of both netlists with the RTL, the floorplan and constraint checks with their failing cases, sign-off's early check on the placed design, and the scan shift, BIST and four-state simulations of the placed netlist |
| `make synth` | synthesis of the full chip |
| `make place` | the layout through placement |
| `make timing` | placed timing reports |
| `make picture` | placement pictures |
| `make check_floorplan` | the floorplan, pad, macro, layer and scan chain targets |
| `make equivalence` | the synthesized and placed netlists against the RTL |
| `make cts grt route finish gds` | clock trees, routing, the ECO and final stage, and the GDS with seal ring and fill |
| `make signoff` | every stage from a clean checkout to the GDS, then the whole sign-off run and the netlist simulations |
| `make netlist_sims` | scan shift, BIST and four-state simulations on a netlist |

## Documents

- `doc/specification.rst`: the chip's specification, with its floorplan and clocking
- `doc/interface.rst`: pins, registers, the ring frame, the packet bus and the test access
- `doc/integration.rst`: notes for board and test integration
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `runs/runs.rst`: the runs and their records
- `tools/README.rst`: the tools, their versions and which one runs each step
