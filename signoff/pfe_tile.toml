include = "signoff/pfe_tile.limits.toml"
design = "designs/pfe_tile.json"

[files]
synth = "build/pfe_tile/results/asap7/pfe_tile/base/1_2_yosys.v"
odb = "build/pfe_tile/results/asap7/pfe_tile/base/6_final.odb"
gds = "build/pfe_tile/results/asap7/pfe_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfe_tile.sdc", "constraints/pfe_tile_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_tile.sdc", "constraints/pfe_tile_scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Port budgets, derived from the top's registers around the tile (see the tile's SDC)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["in_valid", "in_record*", "in_coeff*"]
input_pct = [0, 60]

[[timing.port]]
name = ["box_*", "rst_n"]
input_pct = [0, 50]

[[timing.port]]
name = ["out_ready"]
input_pct = [0, 30]

[[timing.port]]
name = ["in_ready", "idle", "out_*"]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_en"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

[[coverage.exclude]]
module = "pfe_tile_scale"
text = ["if (delta_quotient > 25'sd8388607) begin"]
reason = "the restraint term's upper clamp: the largest delta, 16 * (2^22 - 1) + 4, divided by 8 is 2^23 - 2, below the clamp, so no input reaches it"
