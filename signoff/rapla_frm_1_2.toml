# Rapla-FRM sign-off configuration, release 1.2

include = "signoff/rapla_frm.limits.toml"
# The RTL and testbench of releases 1.1 and 1.2, as the build takes release 1.3's change
# back out of a copy of rtl/ and tb/ (release_1_2_rtl of the make at 7fb10ec), with their own design.json
design = "$build/release_1.2/design.json"
patience = 3

[vars]
# The release is built at its own commit, in a source tree and build of its own
# (flow/earlier_releases.mk), and signed from this checkout.
build = "build/release_2_0/build"
source = "build/release_2_0/src"

# Release 1.2 adds spare cells to release 1.1's database
# Its function is release 1.1's, so equiv takes the synthesis of release 1.1's RTL.
[files]
synth = "$build/eco/synth/rapla_frm.v"
def = "$build/orfs/results/ihp-sg13g2/rapla_frm/spare/6_final.def"
gds = "$build/orfs/results/ihp-sg13g2/rapla_frm/spare/rapla_frm.gds"

[frozen]
start = "$build/orfs/results/ihp-sg13g2/rapla_frm/eco/6_final.def"
keep = ["placement", "ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
except = ["spare_*", "u_pad_pkt_data_3.u_cell", "u_pad_pkt_data_21.u_cell"]
reason = "spare flops join the clock tree's cell list and the logic's registers, though their clocks, resets and data are tied low and their outputs open, and the other spares are new cells that drive nothing; the two Out30mA pads beside the mirrored IOVss pads are mirrored in their slots to clear rule M2.f, which the kit's extra rules found between the IOVdd and IOVss pads of release 1.1"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Pads and bond pads join the kit's cell views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Timing modes
# The first mode is the main one. Each reads its own case analysis first, because
# clocks.sdc and the port files take the mode's periods and budgets from it.

[[mode]]
name = "func"
sdc = ["$source/flow/constraints/func.sdc", "$source/flow/constraints/clocks.sdc", "$source/flow/constraints/line_port.sdc", "$source/flow/constraints/packet_port.sdc", "$source/flow/constraints/ring_jtag.sdc", "$source/flow/constraints/crossings.sdc", "$source/flow/constraints/scan_chain.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/flow/constraints/shift.sdc", "$source/flow/constraints/clocks.sdc", "$source/flow/constraints/line_port.sdc", "$source/flow/constraints/packet_port.sdc", "$source/flow/constraints/ring_jtag.sdc", "$source/flow/constraints/crossings.sdc", "$source/flow/constraints/scan_chain.sdc"]

[[mode]]
name = "capture"
sdc = ["$source/flow/constraints/capture.sdc", "$source/flow/constraints/clocks.sdc", "$source/flow/constraints/line_port.sdc", "$source/flow/constraints/packet_port.sdc", "$source/flow/constraints/ring_jtag.sdc", "$source/flow/constraints/crossings.sdc", "$source/flow/constraints/scan_chain.sdc"]

[[mode]]
name = "bist"
sdc = ["$source/flow/constraints/bist.sdc", "$source/flow/constraints/clocks.sdc", "$source/flow/constraints/line_port.sdc", "$source/flow/constraints/packet_port.sdc", "$source/flow/constraints/ring_jtag.sdc", "$source/flow/constraints/crossings.sdc", "$source/flow/constraints/scan_chain.sdc"]

[[mode]]
name = "jtag"
sdc = ["$source/flow/constraints/jtag.sdc", "$source/flow/constraints/clocks.sdc", "$source/flow/constraints/line_port.sdc", "$source/flow/constraints/packet_port.sdc", "$source/flow/constraints/ring_jtag.sdc", "$source/flow/constraints/crossings.sdc", "$source/flow/constraints/scan_chain.sdc"]

# Clock-domain crossings
# Test mode bypasses the reset synchronizers and puts the chain ends on pkt_data[15:0], so
# the scan modes have entries of their own, which come first there.

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode routes rst_n past the reset synchronizers to every register, and the tester changes it only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["pkt_data"]
modes = ["capture"]
reason = "in scan mode pkt_data[15:0] show the chain ends, which lie on any clock tree; the tester reads them only in shift, where the clocks run in phase"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "jtag"]
reason = "chip reset pin; each domain's reset_sync asserts it at once through its flops' clears and releases it on its own clock after its synchronizer flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_core.u_es_write.es_wr_gray", "u_es_read.es_rd_gray"]
reason = "Gray-coded elastic store pointers, each bit through its own sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_line_channel.req", "u_ring_if.u_sys_channel.req", "u_line_target.ack", "u_sys_target.ack"]
reason = "request and acknowledge toggles of the register handshakes between the ring and the line and system domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_reset.ready", "u_sys_reset.ready", "u_ring_if.line_soft_request", "u_ring_if.sys_soft_request", "u_line_core.u_line_in.line_heartbeat"]
reason = "domain reset states, soft reset requests held until the domain is seen in reset, and the line heartbeat toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_start", "u_mbist_line.done", "u_mbist_line.fail", "u_mbist_sys.done", "u_mbist_sys.fail"]
reason = "BIST start toggle from the TAP, and BIST done and fail flags that hold until the next start"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_line_channel.bus_write", "u_ring_if.u_line_channel.bus_commit", "u_ring_if.u_line_channel.bus_addr", "u_ring_if.u_line_channel.bus_wdata"]
reason = "command, address and write data held by the ring from its request toggle to the acknowledge; reg_target samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_sys_channel.bus_write", "u_ring_if.u_sys_channel.bus_commit", "u_ring_if.u_sys_channel.bus_addr", "u_ring_if.u_sys_channel.bus_wdata"]
reason = "command, address and write data held by the ring from its request toggle to the acknowledge; reg_target samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_line_target.bus_rdata", "u_sys_target.bus_rdata"]
reason = "read data held by reg_target from its acknowledge toggle to the next request; the ring loads it only after the synchronized acknowledge"

# Board load on the output pads
# The board loads of the specification lie above the Liberty max_capacitance of the output pads
# (2.6 pF for the 30 mA pad at the slow corner) but inside their tables, which reach 30 pF.

[[timing.macro_pin]]
name = ["u_pad_pkt_*/pad", "u_pad_ring_out*/pad", "u_pad_tdo*/pad"]
reason = "the board's load on every output pad (10 pF, 9.5 pF on tdo), inside the pad's delay tables though above its Liberty max_capacitance"

# Scan, added by the layout
[[inserted]]
hold = { "sg13g2_sdfrbpq_1/SCE" = 0 }
ports = ["pkt_data[0]", "pkt_data[1]", "pkt_data[2]", "pkt_data[3]", "pkt_data[4]", "pkt_data[5]", "pkt_data[6]", "pkt_data[7]", "pkt_data[8]", "pkt_data[9]", "pkt_data[10]", "pkt_data[11]", "pkt_data[12]", "pkt_data[13]", "pkt_data[14]", "pkt_data[15]"]
stage = "layout"
reason = "the layout swaps the flops for scan flops and rewires the scan-out stubs of pkt_data[15:0] to the chain ends; functional mode holds every scan enable low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to another"

# Tester views, written by make signoff from the final database
[[rebuilt]]
committed = "doc/pinout.csv"
built = "$build/tester_1_2/pinout.csv"

[[rebuilt]]
committed = "doc/scan_chains.txt"
built = "$build/tester_1_2/scan_chains.txt"

[[rebuilt]]
committed = "doc/spare_cells.csv"
built = "$build/tester_1_2/spare_cells.csv"

# Power from the workload run
[power]
workload = "test=workload"
