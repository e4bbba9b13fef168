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

# Hardened tile, with views written from its routed layout
[[macro]]
name = "pfe_tile"
lef = "build/pfe_tile/results/asap7/pfe_tile/base/pfe_tile.lef"
gds = "build/pfe_tile/results/asap7/pfe_tile/base/6_final.gds"
lib = { slow = "build/pfe_tile/results/asap7/pfe_tile/base/pfe_tile_slow.lib", typical = "build/pfe_tile/results/asap7/pfe_tile/base/pfe_tile_typical.lib", fast = "build/pfe_tile/results/asap7/pfe_tile/base/pfe_tile_fast.lib" }
report = "build/signoff/pfe_tile/report.json"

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

# Scan enable in shift, against both clocks from the die edge
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0, 40]

# Scan ports: the last chain is on ring_clk, the others on core_clk
[[timing.port]]
name = ["scan_in[126]"]
input_ns = [0, 4.0]

[[timing.port]]
name = ["scan_out[126]"]
output_ns = [0, 4.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 40]

# Reserved lane bits
[[allow]]
what = "unread_input"
names = ["lane_data[127]", "lane_data[255]", "lane_data[383]", "lane_data[511]", "lane_data[639]", "lane_data[767]", "lane_data[895]", "lane_data[1023]"]
reason = "bit 127 of each lane record is reserved and ignored"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset/*", "u_ring_reset/*"]
reason = "each reset is asserted asynchronously and released through the two asynchronous stages of its own reset synchronizer"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/request$*"]
to = ["u_registers/u_request_sync/*"]
reason = "the request level from the ring node, through two flops into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers/acknowledge$*"]
to = ["u_ring_node/u_acknowledge_sync/*"]
reason = "the acknowledge level from the register block, through two flops into the ring clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers/core_ready$*"]
to = ["u_ring_node/u_core_ready_sync/*"]
reason = "the core-ready flag, low while the core domain is in reset, through two flops into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/request_write$*", "u_ring_node/request_address*", "u_ring_node/request_data*"]
reason = "set no later than the edge that raises the request and held until the acknowledge returns, and used only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_registers/response_status*", "u_registers/response_data*"]
reason = "written once as the acknowledge rises and held until the next request, and taken only once the synchronized acknowledge is up"

# Power on the sustained workload
# Take the window from the first lane record to the last end-of-step record
# of the workload run, so that power is that of the pair phase alone.
[power]
workload = "test=workload"
from_ns = "pair_phase_start_ns"
to_ns = "pair_phase_end_ns"

# The top is fed from the chip's bump array on M9. Each rail's bumps stand on
# a 50 um square pitch, customary for flip-chip power bumps, with the VSS
# array offset by half a pitch in both directions. Each bump is moved to the
# nearest M9 strap of its rail and drawn as three points along that strap
# under its 16 um pad, because M9 is thin and one point a bump overstates the
# drop. The points follow the M9 pitch and offsets in flow/quena_pfe/grid.tcl.
sources.VDD = [
  ["M9", 7.08, 27.11], ["M9", 7.08, 33.11], ["M9", 7.08, 39.11],
  ["M9", 7.08, 77.11], ["M9", 7.08, 83.11], ["M9", 7.08, 89.11],
  ["M9", 7.08, 127.11], ["M9", 7.08, 133.11], ["M9", 7.08, 139.11],
  ["M9", 7.08, 177.11], ["M9", 7.08, 183.11], ["M9", 7.08, 189.11],
  ["M9", 7.08, 227.11], ["M9", 7.08, 233.11], ["M9", 7.08, 239.11],
  ["M9", 71.88, 27.11], ["M9", 71.88, 33.11], ["M9", 71.88, 39.11],
  ["M9", 71.88, 77.11], ["M9", 71.88, 83.11], ["M9", 71.88, 89.11],
  ["M9", 71.88, 127.11], ["M9", 71.88, 133.11], ["M9", 71.88, 139.11],
  ["M9", 71.88, 177.11], ["M9", 71.88, 183.11], ["M9", 71.88, 189.11],
  ["M9", 71.88, 227.11], ["M9", 71.88, 233.11], ["M9", 71.88, 239.11],
  ["M9", 115.08, 27.11], ["M9", 115.08, 33.11], ["M9", 115.08, 39.11],
  ["M9", 115.08, 77.11], ["M9", 115.08, 83.11], ["M9", 115.08, 89.11],
  ["M9", 115.08, 127.11], ["M9", 115.08, 133.11], ["M9", 115.08, 139.11],
  ["M9", 115.08, 177.11], ["M9", 115.08, 183.11], ["M9", 115.08, 189.11],
  ["M9", 115.08, 227.11], ["M9", 115.08, 233.11], ["M9", 115.08, 239.11],
  ["M9", 158.28, 27.11], ["M9", 158.28, 33.11], ["M9", 158.28, 39.11],
  ["M9", 158.28, 77.11], ["M9", 158.28, 83.11], ["M9", 158.28, 89.11],
  ["M9", 158.28, 127.11], ["M9", 158.28, 133.11], ["M9", 158.28, 139.11],
  ["M9", 158.28, 177.11], ["M9", 158.28, 183.11], ["M9", 158.28, 189.11],
  ["M9", 158.28, 227.11], ["M9", 158.28, 233.11], ["M9", 158.28, 239.11],
  ["M9", 223.08, 27.11], ["M9", 223.08, 33.11], ["M9", 223.08, 39.11],
  ["M9", 223.08, 77.11], ["M9", 223.08, 83.11], ["M9", 223.08, 89.11],
  ["M9", 223.08, 127.11], ["M9", 223.08, 133.11], ["M9", 223.08, 139.11],
  ["M9", 223.08, 177.11], ["M9", 223.08, 183.11], ["M9", 223.08, 189.11],
  ["M9", 223.08, 227.11], ["M9", 223.08, 233.11], ["M9", 223.08, 239.11],
  ["M9", 266.28, 27.11], ["M9", 266.28, 33.11], ["M9", 266.28, 39.11],
  ["M9", 266.28, 77.11], ["M9", 266.28, 83.11], ["M9", 266.28, 89.11],
  ["M9", 266.28, 127.11], ["M9", 266.28, 133.11], ["M9", 266.28, 139.11],
  ["M9", 266.28, 177.11], ["M9", 266.28, 183.11], ["M9", 266.28, 189.11],
  ["M9", 266.28, 227.11], ["M9", 266.28, 233.11], ["M9", 266.28, 239.11],
  ["M9", 309.48, 27.11], ["M9", 309.48, 33.11], ["M9", 309.48, 39.11],
  ["M9", 309.48, 77.11], ["M9", 309.48, 83.11], ["M9", 309.48, 89.11],
  ["M9", 309.48, 127.11], ["M9", 309.48, 133.11], ["M9", 309.48, 139.11],
  ["M9", 309.48, 177.11], ["M9", 309.48, 183.11], ["M9", 309.48, 189.11],
  ["M9", 309.48, 227.11], ["M9", 309.48, 233.11], ["M9", 309.48, 239.11],
  ["M9", 374.28, 27.11], ["M9", 374.28, 33.11], ["M9", 374.28, 39.11],
  ["M9", 374.28, 77.11], ["M9", 374.28, 83.11], ["M9", 374.28, 89.11],
  ["M9", 374.28, 127.11], ["M9", 374.28, 133.11], ["M9", 374.28, 139.11],
  ["M9", 374.28, 177.11], ["M9", 374.28, 183.11], ["M9", 374.28, 189.11],
  ["M9", 374.28, 227.11], ["M9", 374.28, 233.11], ["M9", 374.28, 239.11],
  ["M9", 417.48, 27.11], ["M9", 417.48, 33.11], ["M9", 417.48, 39.11],
  ["M9", 417.48, 77.11], ["M9", 417.48, 83.11], ["M9", 417.48, 89.11],
  ["M9", 417.48, 127.11], ["M9", 417.48, 133.11], ["M9", 417.48, 139.11],
  ["M9", 417.48, 177.11], ["M9", 417.48, 183.11], ["M9", 417.48, 189.11],
  ["M9", 417.48, 227.11], ["M9", 417.48, 233.11], ["M9", 417.48, 239.11],
  ["M9", 460.68, 27.11], ["M9", 460.68, 33.11], ["M9", 460.68, 39.11],
  ["M9", 460.68, 77.11], ["M9", 460.68, 83.11], ["M9", 460.68, 89.11],
  ["M9", 460.68, 127.11], ["M9", 460.68, 133.11], ["M9", 460.68, 139.11],
  ["M9", 460.68, 177.11], ["M9", 460.68, 183.11], ["M9", 460.68, 189.11],
  ["M9", 460.68, 227.11], ["M9", 460.68, 233.11], ["M9", 460.68, 239.11],
  ["M9", 503.88, 27.11], ["M9", 503.88, 33.11], ["M9", 503.88, 39.11],
  ["M9", 503.88, 77.11], ["M9", 503.88, 83.11], ["M9", 503.88, 89.11],
  ["M9", 503.88, 127.11], ["M9", 503.88, 133.11], ["M9", 503.88, 139.11],
  ["M9", 503.88, 177.11], ["M9", 503.88, 183.11], ["M9", 503.88, 189.11],
  ["M9", 503.88, 227.11], ["M9", 503.88, 233.11], ["M9", 503.88, 239.11],
]
sources.VSS = [
  ["M9", 48.28, 2.11], ["M9", 48.28, 8.11], ["M9", 48.28, 14.11],
  ["M9", 48.28, 52.11], ["M9", 48.28, 58.11], ["M9", 48.28, 64.11],
  ["M9", 48.28, 102.11], ["M9", 48.28, 108.11], ["M9", 48.28, 114.11],
  ["M9", 48.28, 152.11], ["M9", 48.28, 158.11], ["M9", 48.28, 164.11],
  ["M9", 48.28, 202.11], ["M9", 48.28, 208.11], ["M9", 48.28, 214.11],
  ["M9", 48.28, 252.11], ["M9", 48.28, 258.11], ["M9", 48.28, 264.11],
  ["M9", 91.48, 2.11], ["M9", 91.48, 8.11], ["M9", 91.48, 14.11],
  ["M9", 91.48, 52.11], ["M9", 91.48, 58.11], ["M9", 91.48, 64.11],
  ["M9", 91.48, 102.11], ["M9", 91.48, 108.11], ["M9", 91.48, 114.11],
  ["M9", 91.48, 152.11], ["M9", 91.48, 158.11], ["M9", 91.48, 164.11],
  ["M9", 91.48, 202.11], ["M9", 91.48, 208.11], ["M9", 91.48, 214.11],
  ["M9", 91.48, 252.11], ["M9", 91.48, 258.11], ["M9", 91.48, 264.11],
  ["M9", 134.68, 2.11], ["M9", 134.68, 8.11], ["M9", 134.68, 14.11],
  ["M9", 134.68, 52.11], ["M9", 134.68, 58.11], ["M9", 134.68, 64.11],
  ["M9", 134.68, 102.11], ["M9", 134.68, 108.11], ["M9", 134.68, 114.11],
  ["M9", 134.68, 152.11], ["M9", 134.68, 158.11], ["M9", 134.68, 164.11],
  ["M9", 134.68, 202.11], ["M9", 134.68, 208.11], ["M9", 134.68, 214.11],
  ["M9", 134.68, 252.11], ["M9", 134.68, 258.11], ["M9", 134.68, 264.11],
  ["M9", 199.48, 2.11], ["M9", 199.48, 8.11], ["M9", 199.48, 14.11],
  ["M9", 199.48, 52.11], ["M9", 199.48, 58.11], ["M9", 199.48, 64.11],
  ["M9", 199.48, 102.11], ["M9", 199.48, 108.11], ["M9", 199.48, 114.11],
  ["M9", 199.48, 152.11], ["M9", 199.48, 158.11], ["M9", 199.48, 164.11],
  ["M9", 199.48, 202.11], ["M9", 199.48, 208.11], ["M9", 199.48, 214.11],
  ["M9", 199.48, 252.11], ["M9", 199.48, 258.11], ["M9", 199.48, 264.11],
  ["M9", 242.68, 2.11], ["M9", 242.68, 8.11], ["M9", 242.68, 14.11],
  ["M9", 242.68, 52.11], ["M9", 242.68, 58.11], ["M9", 242.68, 64.11],
  ["M9", 242.68, 102.11], ["M9", 242.68, 108.11], ["M9", 242.68, 114.11],
  ["M9", 242.68, 152.11], ["M9", 242.68, 158.11], ["M9", 242.68, 164.11],
  ["M9", 242.68, 202.11], ["M9", 242.68, 208.11], ["M9", 242.68, 214.11],
  ["M9", 242.68, 252.11], ["M9", 242.68, 258.11], ["M9", 242.68, 264.11],
  ["M9", 285.88, 2.11], ["M9", 285.88, 8.11], ["M9", 285.88, 14.11],
  ["M9", 285.88, 52.11], ["M9", 285.88, 58.11], ["M9", 285.88, 64.11],
  ["M9", 285.88, 102.11], ["M9", 285.88, 108.11], ["M9", 285.88, 114.11],
  ["M9", 285.88, 152.11], ["M9", 285.88, 158.11], ["M9", 285.88, 164.11],
  ["M9", 285.88, 202.11], ["M9", 285.88, 208.11], ["M9", 285.88, 214.11],
  ["M9", 285.88, 252.11], ["M9", 285.88, 258.11], ["M9", 285.88, 264.11],
  ["M9", 329.08, 2.11], ["M9", 329.08, 8.11], ["M9", 329.08, 14.11],
  ["M9", 329.08, 52.11], ["M9", 329.08, 58.11], ["M9", 329.08, 64.11],
  ["M9", 329.08, 102.11], ["M9", 329.08, 108.11], ["M9", 329.08, 114.11],
  ["M9", 329.08, 152.11], ["M9", 329.08, 158.11], ["M9", 329.08, 164.11],
  ["M9", 329.08, 202.11], ["M9", 329.08, 208.11], ["M9", 329.08, 214.11],
  ["M9", 329.08, 252.11], ["M9", 329.08, 258.11], ["M9", 329.08, 264.11],
  ["M9", 393.88, 2.11], ["M9", 393.88, 8.11], ["M9", 393.88, 14.11],
  ["M9", 393.88, 52.11], ["M9", 393.88, 58.11], ["M9", 393.88, 64.11],
  ["M9", 393.88, 102.11], ["M9", 393.88, 108.11], ["M9", 393.88, 114.11],
  ["M9", 393.88, 152.11], ["M9", 393.88, 158.11], ["M9", 393.88, 164.11],
  ["M9", 393.88, 202.11], ["M9", 393.88, 208.11], ["M9", 393.88, 214.11],
  ["M9", 393.88, 252.11], ["M9", 393.88, 258.11], ["M9", 393.88, 264.11],
  ["M9", 437.08, 2.11], ["M9", 437.08, 8.11], ["M9", 437.08, 14.11],
  ["M9", 437.08, 52.11], ["M9", 437.08, 58.11], ["M9", 437.08, 64.11],
  ["M9", 437.08, 102.11], ["M9", 437.08, 108.11], ["M9", 437.08, 114.11],
  ["M9", 437.08, 152.11], ["M9", 437.08, 158.11], ["M9", 437.08, 164.11],
  ["M9", 437.08, 202.11], ["M9", 437.08, 208.11], ["M9", 437.08, 214.11],
  ["M9", 437.08, 252.11], ["M9", 437.08, 258.11], ["M9", 437.08, 264.11],
  ["M9", 480.28, 2.11], ["M9", 480.28, 8.11], ["M9", 480.28, 14.11],
  ["M9", 480.28, 52.11], ["M9", 480.28, 58.11], ["M9", 480.28, 64.11],
  ["M9", 480.28, 102.11], ["M9", 480.28, 108.11], ["M9", 480.28, 114.11],
  ["M9", 480.28, 152.11], ["M9", 480.28, 158.11], ["M9", 480.28, 164.11],
  ["M9", 480.28, 202.11], ["M9", 480.28, 208.11], ["M9", 480.28, 214.11],
  ["M9", 480.28, 252.11], ["M9", 480.28, 258.11], ["M9", 480.28, 264.11],
]
