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
