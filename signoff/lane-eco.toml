# Lane ECO revision sign-off
include = "signoff/lane.limits.toml"
name = "lane-eco"
design = "designs/lane-eco.json"

# The patched RTL's synthesis, and the routed base with the patch on it
[files]
synth = "build/lane-eco/synth.v"
odb = "build/lane-eco/final.odb"
gds = "build/lane-eco/final.gds"

# Only the patch may differ from the routed base. The new flop joins an
# existing clock leaf, so it is the one sink that the clock tree gains. M6 is
# held to the base's shapes because the top blocks M6 only at the base lane's
# own M6 and routes its wires across the lane between them. The lane has no
# wire above M6.
[frozen]
start = "build/lane/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6"]
except = ["u_blanker.b3_in_string*"]
reason = "the in-string flop of B3 is the ECO's one new register, on a leaf of the existing tree; M6 stays the base's because the top routes its own M6 between the base lane's M6 shapes"

# Patch size on the routed base
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The lane redacts on action[0] alone; the policy stores and returns the other bits (specification, Blanking)
[[allow]]
what = "unread_input"
names = ["lkr_action[1]", "lkr_action[2]", "lkr_action[3]", "lkr_action[4]", "lkr_action[5]", "lkr_action[6]"]
reason = "action[6:1] are stored in the rule table and returned, and the lane ignores them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in placement order"

# Ports on a combinational path through the partition keep 320 ps on each side
[[timing.port]]
name = ["rst_n", "cfg_enable", "scan_*", "s_axis_tready", "lkr_ready"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# Budgets from the placed top's channel paths; registered outputs leave 41% inside
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "lkq_*", "lkr_*", "cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# Scan shift at 10 ns, 40% outside
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "lkq_*", "lkr_*", "cfg_*", "sts_*", "rst_n", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# Clock port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Macro power for the drop: 2 mW for each SRAM other than a 256x128 bank
[power]
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# The lane's share of the engine's 125 mW on the sustained workload, a goal of
# release 1.1 (release 1.0: 18.3 mW)
[[goal]]
figure = "power_mw"
max = 15.0
