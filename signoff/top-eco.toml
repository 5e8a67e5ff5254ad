# Engine top on the ECO lane
include = ["signoff/top.limits.toml", "signoff/top.power.toml"]
name = "top-eco"
design = "designs/top-eco.json"

# The base top's routed database, with the ECO lane merged into its GDS
[files]
synth = "build/top/synth.v"
odb = "build/top-lane-eco/final.odb"
gds = "build/top-lane-eco/final.gds"

# The lane ECO keeps the lane's pins, outline and clock tree, so the top's
# own cells, routes and clock tree must be those of the base top. The final
# database is a copy of the base's, which frozen refuses as its own start, so
# the start is the base's DEF, written with that database.
[frozen]
start = "build/top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the ECO top reuses the base top's routed database, and only the lane's views and GDS change"

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]

# Hardened partitions
[[macro]]
name = "jre_lane"
lef = "build/lane-eco/views/jre_lane.lef"
gds = "build/lane-eco/final.gds"
lib = { slow = "build/lane-eco/views/jre_lane_SS.lib", typical = "build/lane-eco/views/jre_lane_TT.lib", fast = "build/lane-eco/views/jre_lane_FF.lib" }

[[macro]]
name = "jre_policy"
lef = "build/policy/views/jre_policy.lef"
gds = "build/policy/final.gds"
lib = { slow = "build/policy/views/jre_policy_SS.lib", typical = "build/policy/views/jre_policy_TT.lib", fast = "build/policy/views/jre_policy_FF.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# APB registers are 32-bit words (interface, Register map)
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "apb_paddr is a byte address and every register is a 32-bit word, so bits 1:0 are ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the top's own chains are stitched in placement order"

# APB scan chain in functional mode, 40% of the APB period
[[timing.port]]
name = ["scan_in[24]", "scan_out[24]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Core scan chains in functional mode, 40% of the core period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.426]
output_ns = [0.0, 0.426]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is sampled by its own two-flop synchronizer, which times assertion and release"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "the APB reset pin is sampled by its own two-flop synchronizer in every mode, since test_mode bypasses only the core's"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer so that the tester drives the core reset directly"

# APB to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req"]
reason = "four-phase request, synchronized into clk by u_core_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_addr", "u_apb_slave.req_wdata", "u_apb_slave.req_write", "u_apb_slave.rule_data*"]
reason = "held from the request until the acknowledge, and read only after the synchronized request rises"

# Core to APB handshake and interrupt sources
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.ack", "u_core_regs.busy", "u_core_regs.core_in_reset", "u_core_regs.error_flags"]
reason = "acknowledge, busy flag, core reset state and sticky interrupt sources, synchronized into apb_pclk by u_apb_slave.u_core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata", "u_core_regs.ack_err"]
reason = "held from the acknowledge until the request falls, and read only after the synchronized acknowledge rises"

# The engine's power on the sustained workload at the signed-off period, a
# goal of release 1.1 (release 1.0: 147.2 mW)
[[goal]]
figure = "power_mw"
max = 125.0
