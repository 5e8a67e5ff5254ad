# Policy partition sign-off
include = "signoff/policy.limits.toml"
name = "policy-$variant"
design = "designs/policy.json"

[vars]
variant = "base"

[files]
synth = "build/policy/synth.v"
odb = "build/policy/final.odb"
gds = "build/policy/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/policy.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policy.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched in placement order"

# The reset comes from the top's distribution flop beside the pin
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# Ports on a combinational path through the partition keep 320 ps on each side
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# Budgets from the placed top's channel paths; registered outputs leave 41% inside
[[timing.port]]
name = ["lkq*", "lkr*", "rule_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
against = "mean"

# Scan shift at 10 ns, 40% outside
[[timing.port]]
name = ["lkq*", "lkr*", "rule_*", "rst_n", "scan_*"]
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

# Macro power for the drop: 4 mW for each 256x128 bank
[power]
macro_mw.fakeram_256x128 = 4.0

# The policy's share of the engine's 125 mW on the sustained workload, a goal
# of release 1.1 (release 1.0: 60.2 mW)
[[goal]]
figure = "power_mw"
max = 47.0
