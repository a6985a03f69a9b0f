# Rapla-FRM

Rapla-FRM is an OC-48/STM-16 packet-over-SONET receive framer, built as a chip
of its own in IHP SG13G2. It takes a bit-unaligned 32-bit line bus at
77.76 MHz, finds the frame, follows one STS-48c path, delineates the HDLC
packets of its payload, stores each packet whole in 16 KB of SRAM and pushes
the good ones out on a 32-bit packet bus at 100 MHz. A 25 MHz register ring
configures it and reads its statistics. Full scan, BIST on all seven SRAMs and
an IEEE 1149.1 TAP make it testable. The design is laid out flat as one level,
`rapla_frm`, in a ring of 95 pads.

![Trial placement](doc/placement.png)

The design is **not signed off**. The RTL is not frozen yet, and the layout has
been taken through global placement only. What is still open stands in
`signoff/pending` and in the table below.

## Targets and results

Figures name the run record in `runs/` and the commit that made them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| System clock | 100 MHz at 1.08 V, 125 C | +0.060 ns WNS placed, ideal clocks | r02, 373c451 |
| Line clock | 77.76 MHz | +3.009 ns WNS placed, ideal clocks | r02, 373c451 |
| Ring and TCK | 25 MHz | +16.685 and +15.755 ns placed | r02, 373c451 |
| Packet bus output | 4.5 ns to `pkt_clk` into 10 pF | -0.505 ns placed; the forwarded clock's pad is not yet counted | r02, 373c451 |
| Line input window | 5.8 ns max, 1.0 ns min | budgets pass the early check; hold needs the clock tree | r02, 373c451 |
| Hold | 50 ps, slow and fast corners | not run (no clock tree yet) | |
| Modes | func, shift, capture, bist, jtag | constraints pass the early check in all five | r02, 373c451 |
| Clock trees | insertion 3.5 ns, skew 0.6 ns | not built yet | |
| Scan | 16 chains within 8 flops, lockups at tree crossings | 16 chains of 344 or 345 flops, 9 lockup latches | r02, 373c451 |
| Die and core | 95 pads, square core at 52% or the ring's minimum | die 2,610 um, core 1,848 um (ring's minimum), 41% used | r02, 373c451 |
| Cells | about 31,000 | 24,470 synthesized with 32 counters | r01, c50fe16 |
| Throughput | 2,396 Mb/s of payload | testbench workload run; see `signoff/pending` | |
| Static IR drop | 1.6% at the workload's power | not run | |
| DRC, LVS, antennas | clean | not run (no routed layout yet) | |

The design is flat, so the requirement of flat timing across a hierarchy does
not apply to it.

## Building and testing

You need the installed tools named in `tools/README.rst` (synthesis, place and
route, simulation and equivalence), OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, Verilator, KLayout, Python 3, and the `signoff`
command, which is the project's sign-off. `build/` holds every result and can
be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: sign-off's lock, design and testbench checks, synthesis, the flow through global placement, the equivalence of both netlists with the RTL, the floorplan and constraint checks with their failing cases, and sign-off's early check on the placed design |
| `make synth` | synthesis of the full chip |
| `make place` | the layout through placement |
| `make timing` | placed timing reports |
| `make picture` | placement pictures |
| `make check_floorplan` | the floorplan, pad, macro, layer and scan chain targets |
| `make equivalence` | the synthesized and placed netlists against the RTL |

## Documents

- `doc/specification.rst`: the chip's specification, with its floorplan and clocking
- `doc/interface.rst`: pins, registers, the ring frame, the packet bus and the test access
- `doc/integration.rst`: notes for board and test integration
- `doc/design_review.rst`: the review of the plan and where each case is covered
- `runs/runs.rst`: the runs and their records
- `tools/README.rst`: the tools, their versions and which one runs each step
