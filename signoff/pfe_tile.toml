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

# Record fields that the tile leaves unread
[[allow]]
what = "unread_input"
names = ["in_record[48]", "in_record[49]", "in_record[50]", "in_record[51]", "in_record[52]", "in_record[53]", "in_record[103]", "in_record[104]", "in_record[105]", "in_record[106]", "in_record[107]", "in_record[108]"]
reason = "the bead types only select the coefficient entry, which the top reads and sends beside the record"

[[allow]]
what = "unread_input"
names = ["in_record[123]", "in_record[124]"]
reason = "the upper slot bits, since the top drops every record whose slot is not below the tile's 4 slots"

[[allow]]
what = "unread_input"
names = ["in_record[126]", "in_record[127]"]
reason = "the upper op bit and the reserved bit, since only pair and flush records reach a tile"

# Power on the stream run, which presents a record in every cycle
[power]
workload = "test=stream"

# The top feeds the tile where its M7 straps cross the M6 pins, every 10.8 um
# along each pin, so the supplies enter at those vias and not along the whole
# pin. The points are those of the west column of tiles. The other columns
# see the same pattern shifted along the pins.
sources.VDD = [
  ["M6", 7.208, 1.977], ["M6", 18.008, 1.977], ["M6", 28.808, 1.977], ["M6", 39.608, 1.977], ["M6", 50.408, 1.977], ["M6", 61.208, 1.977], ["M6", 72.008, 1.977], ["M6", 82.808, 1.977], ["M6", 93.608, 1.977],
  ["M6", 7.208, 12.777], ["M6", 18.008, 12.777], ["M6", 28.808, 12.777], ["M6", 39.608, 12.777], ["M6", 50.408, 12.777], ["M6", 61.208, 12.777], ["M6", 72.008, 12.777], ["M6", 82.808, 12.777], ["M6", 93.608, 12.777],
  ["M6", 7.208, 23.577], ["M6", 18.008, 23.577], ["M6", 28.808, 23.577], ["M6", 39.608, 23.577], ["M6", 50.408, 23.577], ["M6", 61.208, 23.577], ["M6", 72.008, 23.577], ["M6", 82.808, 23.577], ["M6", 93.608, 23.577],
  ["M6", 7.208, 34.377], ["M6", 18.008, 34.377], ["M6", 28.808, 34.377], ["M6", 39.608, 34.377], ["M6", 50.408, 34.377], ["M6", 61.208, 34.377], ["M6", 72.008, 34.377], ["M6", 82.808, 34.377], ["M6", 93.608, 34.377],
  ["M6", 7.208, 45.177], ["M6", 18.008, 45.177], ["M6", 28.808, 45.177], ["M6", 39.608, 45.177], ["M6", 50.408, 45.177], ["M6", 61.208, 45.177], ["M6", 72.008, 45.177], ["M6", 82.808, 45.177], ["M6", 93.608, 45.177],
  ["M6", 7.208, 55.977], ["M6", 18.008, 55.977], ["M6", 28.808, 55.977], ["M6", 39.608, 55.977], ["M6", 50.408, 55.977], ["M6", 61.208, 55.977], ["M6", 72.008, 55.977], ["M6", 82.808, 55.977], ["M6", 93.608, 55.977],
  ["M6", 7.208, 66.777], ["M6", 18.008, 66.777], ["M6", 28.808, 66.777], ["M6", 39.608, 66.777], ["M6", 50.408, 66.777], ["M6", 61.208, 66.777], ["M6", 72.008, 66.777], ["M6", 82.808, 66.777], ["M6", 93.608, 66.777],
  ["M6", 7.208, 77.577], ["M6", 18.008, 77.577], ["M6", 28.808, 77.577], ["M6", 39.608, 77.577], ["M6", 50.408, 77.577], ["M6", 61.208, 77.577], ["M6", 72.008, 77.577], ["M6", 82.808, 77.577], ["M6", 93.608, 77.577],
  ["M6", 7.208, 88.377], ["M6", 18.008, 88.377], ["M6", 28.808, 88.377], ["M6", 39.608, 88.377], ["M6", 50.408, 88.377], ["M6", 61.208, 88.377], ["M6", 72.008, 88.377], ["M6", 82.808, 88.377], ["M6", 93.608, 88.377],
  ["M6", 7.208, 99.177], ["M6", 18.008, 99.177], ["M6", 28.808, 99.177], ["M6", 39.608, 99.177], ["M6", 50.408, 99.177], ["M6", 61.208, 99.177], ["M6", 72.008, 99.177], ["M6", 82.808, 99.177], ["M6", 93.608, 99.177],
]
sources.VSS = [
  ["M6", 6.536, 1.593], ["M6", 17.336, 1.593], ["M6", 28.136, 1.593], ["M6", 38.936, 1.593], ["M6", 49.736, 1.593], ["M6", 60.536, 1.593], ["M6", 71.336, 1.593], ["M6", 82.136, 1.593], ["M6", 92.936, 1.593],
  ["M6", 6.536, 12.393], ["M6", 17.336, 12.393], ["M6", 28.136, 12.393], ["M6", 38.936, 12.393], ["M6", 49.736, 12.393], ["M6", 60.536, 12.393], ["M6", 71.336, 12.393], ["M6", 82.136, 12.393], ["M6", 92.936, 12.393],
  ["M6", 6.536, 23.193], ["M6", 17.336, 23.193], ["M6", 28.136, 23.193], ["M6", 38.936, 23.193], ["M6", 49.736, 23.193], ["M6", 60.536, 23.193], ["M6", 71.336, 23.193], ["M6", 82.136, 23.193], ["M6", 92.936, 23.193],
  ["M6", 6.536, 33.993], ["M6", 17.336, 33.993], ["M6", 28.136, 33.993], ["M6", 38.936, 33.993], ["M6", 49.736, 33.993], ["M6", 60.536, 33.993], ["M6", 71.336, 33.993], ["M6", 82.136, 33.993], ["M6", 92.936, 33.993],
  ["M6", 6.536, 44.793], ["M6", 17.336, 44.793], ["M6", 28.136, 44.793], ["M6", 38.936, 44.793], ["M6", 49.736, 44.793], ["M6", 60.536, 44.793], ["M6", 71.336, 44.793], ["M6", 82.136, 44.793], ["M6", 92.936, 44.793],
  ["M6", 6.536, 55.593], ["M6", 17.336, 55.593], ["M6", 28.136, 55.593], ["M6", 38.936, 55.593], ["M6", 49.736, 55.593], ["M6", 60.536, 55.593], ["M6", 71.336, 55.593], ["M6", 82.136, 55.593], ["M6", 92.936, 55.593],
  ["M6", 6.536, 66.393], ["M6", 17.336, 66.393], ["M6", 28.136, 66.393], ["M6", 38.936, 66.393], ["M6", 49.736, 66.393], ["M6", 60.536, 66.393], ["M6", 71.336, 66.393], ["M6", 82.136, 66.393], ["M6", 92.936, 66.393],
  ["M6", 6.536, 77.193], ["M6", 17.336, 77.193], ["M6", 28.136, 77.193], ["M6", 38.936, 77.193], ["M6", 49.736, 77.193], ["M6", 60.536, 77.193], ["M6", 71.336, 77.193], ["M6", 82.136, 77.193], ["M6", 92.936, 77.193],
  ["M6", 6.536, 87.993], ["M6", 17.336, 87.993], ["M6", 28.136, 87.993], ["M6", 38.936, 87.993], ["M6", 49.736, 87.993], ["M6", 60.536, 87.993], ["M6", 71.336, 87.993], ["M6", 82.136, 87.993], ["M6", 92.936, 87.993],
  ["M6", 6.536, 98.793], ["M6", 17.336, 98.793], ["M6", 28.136, 98.793], ["M6", 38.936, 98.793], ["M6", 49.736, 98.793], ["M6", 60.536, 98.793], ["M6", 71.336, 98.793], ["M6", 82.136, 98.793], ["M6", 92.936, 98.793],
]
