include = "signoff/pfe_tile.limits.toml"
design = "designs/pfe_tile.json"

[files]
synth = "build/pfe_tile/results/asap7/pfe_tile/base/1_2_yosys.v"
odb = "build/pfe_tile/results/asap7/pfe_tile/base/6_final.odb"
gds = "build/pfe_tile/results/asap7/pfe_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
