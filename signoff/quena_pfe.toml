include = "signoff/quena_pfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/quena_pfe/results/asap7/quena_pfe/base/1_2_yosys.v"
odb = "build/quena_pfe/results/asap7/quena_pfe/base/6_final.odb"
gds = "build/quena_pfe/results/asap7/quena_pfe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quena_pfe.sdc", "constraints/quena_pfe_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quena_pfe.sdc", "constraints/quena_pfe_scan.sdc"]

[[macro]]
name = "fakeram7_256x34"

# The hardened tile; its views are added once the routed tile writes them
[[macro]]
name = "pfe_tile"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[coverage.exclude]]
module = "pfe_tile_scale"
text = ["if (delta_quotient > 25'sd8388607) begin"]
reason = "the restraint term's upper clamp: the largest delta, 16 * (2^22 - 1) + 4, divided by 8 is 2^23 - 2, below the clamp, so no input reaches it"

# Drivers and loads of every port, as the SDC sets them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the functional budgets, scaled to its 10 ns clocks
[[timing.port]]
name = ["lane_*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["export_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

# Scan ports: the last chain is on ring_clk, the others on core_clk
[[timing.port]]
name = ["scan_en"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_in[123]"]
input_ns = [0, 4.0]

[[timing.port]]
name = ["scan_out[123]"]
output_ns = [0, 4.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]
