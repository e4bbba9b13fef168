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
# a 50 um square pitch, the VDD array centred on the die and the VSS array
# offset by half a pitch in x and y, and only bumps whose 16 um pad lies inside
# the core count. M9 is thin, so one point a bump overstates the drop: each bump
# is drawn as five points 3.2 um apart along every M9 strap of its rail that
# lies wholly under its pad. scripts/power_sources.py writes the lists below
# from the outline in flow/quena_pfe/config.mk and the bump and M9 dimensions in
# flow/quena_pfe/grid.tcl. Run it again after either changes.
# BEGIN sources, generated by scripts/power_sources.py: do not edit
sources.VDD = [
  ["M9", 9.080, 38.590], ["M9", 9.080, 41.790], ["M9", 9.080, 44.990], ["M9", 9.080, 48.190], ["M9", 9.080, 51.390],
  ["M9", 16.280, 38.590], ["M9", 16.280, 41.790], ["M9", 16.280, 44.990], ["M9", 16.280, 48.190], ["M9", 16.280, 51.390],
  ["M9", 9.080, 88.590], ["M9", 9.080, 91.790], ["M9", 9.080, 94.990], ["M9", 9.080, 98.190], ["M9", 9.080, 101.390],
  ["M9", 16.280, 88.590], ["M9", 16.280, 91.790], ["M9", 16.280, 94.990], ["M9", 16.280, 98.190], ["M9", 16.280, 101.390],
  ["M9", 9.080, 138.590], ["M9", 9.080, 141.790], ["M9", 9.080, 144.990], ["M9", 9.080, 148.190], ["M9", 9.080, 151.390],
  ["M9", 16.280, 138.590], ["M9", 16.280, 141.790], ["M9", 16.280, 144.990], ["M9", 16.280, 148.190], ["M9", 16.280, 151.390],
  ["M9", 9.080, 188.590], ["M9", 9.080, 191.790], ["M9", 9.080, 194.990], ["M9", 9.080, 198.190], ["M9", 9.080, 201.390],
  ["M9", 16.280, 188.590], ["M9", 16.280, 191.790], ["M9", 16.280, 194.990], ["M9", 16.280, 198.190], ["M9", 16.280, 201.390],
  ["M9", 9.080, 238.590], ["M9", 9.080, 241.790], ["M9", 9.080, 244.990], ["M9", 9.080, 248.190], ["M9", 9.080, 251.390],
  ["M9", 16.280, 238.590], ["M9", 16.280, 241.790], ["M9", 16.280, 244.990], ["M9", 16.280, 248.190], ["M9", 16.280, 251.390],
  ["M9", 59.480, 38.590], ["M9", 59.480, 41.790], ["M9", 59.480, 44.990], ["M9", 59.480, 48.190], ["M9", 59.480, 51.390],
  ["M9", 66.680, 38.590], ["M9", 66.680, 41.790], ["M9", 66.680, 44.990], ["M9", 66.680, 48.190], ["M9", 66.680, 51.390],
  ["M9", 59.480, 88.590], ["M9", 59.480, 91.790], ["M9", 59.480, 94.990], ["M9", 59.480, 98.190], ["M9", 59.480, 101.390],
  ["M9", 66.680, 88.590], ["M9", 66.680, 91.790], ["M9", 66.680, 94.990], ["M9", 66.680, 98.190], ["M9", 66.680, 101.390],
  ["M9", 59.480, 138.590], ["M9", 59.480, 141.790], ["M9", 59.480, 144.990], ["M9", 59.480, 148.190], ["M9", 59.480, 151.390],
  ["M9", 66.680, 138.590], ["M9", 66.680, 141.790], ["M9", 66.680, 144.990], ["M9", 66.680, 148.190], ["M9", 66.680, 151.390],
  ["M9", 59.480, 188.590], ["M9", 59.480, 191.790], ["M9", 59.480, 194.990], ["M9", 59.480, 198.190], ["M9", 59.480, 201.390],
  ["M9", 66.680, 188.590], ["M9", 66.680, 191.790], ["M9", 66.680, 194.990], ["M9", 66.680, 198.190], ["M9", 66.680, 201.390],
  ["M9", 59.480, 238.590], ["M9", 59.480, 241.790], ["M9", 59.480, 244.990], ["M9", 59.480, 248.190], ["M9", 59.480, 251.390],
  ["M9", 66.680, 238.590], ["M9", 66.680, 241.790], ["M9", 66.680, 244.990], ["M9", 66.680, 248.190], ["M9", 66.680, 251.390],
  ["M9", 109.880, 38.590], ["M9", 109.880, 41.790], ["M9", 109.880, 44.990], ["M9", 109.880, 48.190], ["M9", 109.880, 51.390],
  ["M9", 117.080, 38.590], ["M9", 117.080, 41.790], ["M9", 117.080, 44.990], ["M9", 117.080, 48.190], ["M9", 117.080, 51.390],
  ["M9", 109.880, 88.590], ["M9", 109.880, 91.790], ["M9", 109.880, 94.990], ["M9", 109.880, 98.190], ["M9", 109.880, 101.390],
  ["M9", 117.080, 88.590], ["M9", 117.080, 91.790], ["M9", 117.080, 94.990], ["M9", 117.080, 98.190], ["M9", 117.080, 101.390],
  ["M9", 109.880, 138.590], ["M9", 109.880, 141.790], ["M9", 109.880, 144.990], ["M9", 109.880, 148.190], ["M9", 109.880, 151.390],
  ["M9", 117.080, 138.590], ["M9", 117.080, 141.790], ["M9", 117.080, 144.990], ["M9", 117.080, 148.190], ["M9", 117.080, 151.390],
  ["M9", 109.880, 188.590], ["M9", 109.880, 191.790], ["M9", 109.880, 194.990], ["M9", 109.880, 198.190], ["M9", 109.880, 201.390],
  ["M9", 117.080, 188.590], ["M9", 117.080, 191.790], ["M9", 117.080, 194.990], ["M9", 117.080, 198.190], ["M9", 117.080, 201.390],
  ["M9", 109.880, 238.590], ["M9", 109.880, 241.790], ["M9", 109.880, 244.990], ["M9", 109.880, 248.190], ["M9", 109.880, 251.390],
  ["M9", 117.080, 238.590], ["M9", 117.080, 241.790], ["M9", 117.080, 244.990], ["M9", 117.080, 248.190], ["M9", 117.080, 251.390],
  ["M9", 160.280, 38.590], ["M9", 160.280, 41.790], ["M9", 160.280, 44.990], ["M9", 160.280, 48.190], ["M9", 160.280, 51.390],
  ["M9", 167.480, 38.590], ["M9", 167.480, 41.790], ["M9", 167.480, 44.990], ["M9", 167.480, 48.190], ["M9", 167.480, 51.390],
  ["M9", 160.280, 88.590], ["M9", 160.280, 91.790], ["M9", 160.280, 94.990], ["M9", 160.280, 98.190], ["M9", 160.280, 101.390],
  ["M9", 167.480, 88.590], ["M9", 167.480, 91.790], ["M9", 167.480, 94.990], ["M9", 167.480, 98.190], ["M9", 167.480, 101.390],
  ["M9", 160.280, 138.590], ["M9", 160.280, 141.790], ["M9", 160.280, 144.990], ["M9", 160.280, 148.190], ["M9", 160.280, 151.390],
  ["M9", 167.480, 138.590], ["M9", 167.480, 141.790], ["M9", 167.480, 144.990], ["M9", 167.480, 148.190], ["M9", 167.480, 151.390],
  ["M9", 160.280, 188.590], ["M9", 160.280, 191.790], ["M9", 160.280, 194.990], ["M9", 160.280, 198.190], ["M9", 160.280, 201.390],
  ["M9", 167.480, 188.590], ["M9", 167.480, 191.790], ["M9", 167.480, 194.990], ["M9", 167.480, 198.190], ["M9", 167.480, 201.390],
  ["M9", 160.280, 238.590], ["M9", 160.280, 241.790], ["M9", 160.280, 244.990], ["M9", 160.280, 248.190], ["M9", 160.280, 251.390],
  ["M9", 167.480, 238.590], ["M9", 167.480, 241.790], ["M9", 167.480, 244.990], ["M9", 167.480, 248.190], ["M9", 167.480, 251.390],
  ["M9", 210.680, 38.590], ["M9", 210.680, 41.790], ["M9", 210.680, 44.990], ["M9", 210.680, 48.190], ["M9", 210.680, 51.390],
  ["M9", 217.880, 38.590], ["M9", 217.880, 41.790], ["M9", 217.880, 44.990], ["M9", 217.880, 48.190], ["M9", 217.880, 51.390],
  ["M9", 210.680, 88.590], ["M9", 210.680, 91.790], ["M9", 210.680, 94.990], ["M9", 210.680, 98.190], ["M9", 210.680, 101.390],
  ["M9", 217.880, 88.590], ["M9", 217.880, 91.790], ["M9", 217.880, 94.990], ["M9", 217.880, 98.190], ["M9", 217.880, 101.390],
  ["M9", 210.680, 138.590], ["M9", 210.680, 141.790], ["M9", 210.680, 144.990], ["M9", 210.680, 148.190], ["M9", 210.680, 151.390],
  ["M9", 217.880, 138.590], ["M9", 217.880, 141.790], ["M9", 217.880, 144.990], ["M9", 217.880, 148.190], ["M9", 217.880, 151.390],
  ["M9", 210.680, 188.590], ["M9", 210.680, 191.790], ["M9", 210.680, 194.990], ["M9", 210.680, 198.190], ["M9", 210.680, 201.390],
  ["M9", 217.880, 188.590], ["M9", 217.880, 191.790], ["M9", 217.880, 194.990], ["M9", 217.880, 198.190], ["M9", 217.880, 201.390],
  ["M9", 210.680, 238.590], ["M9", 210.680, 241.790], ["M9", 210.680, 244.990], ["M9", 210.680, 248.190], ["M9", 210.680, 251.390],
  ["M9", 217.880, 238.590], ["M9", 217.880, 241.790], ["M9", 217.880, 244.990], ["M9", 217.880, 248.190], ["M9", 217.880, 251.390],
  ["M9", 261.080, 38.590], ["M9", 261.080, 41.790], ["M9", 261.080, 44.990], ["M9", 261.080, 48.190], ["M9", 261.080, 51.390],
  ["M9", 268.280, 38.590], ["M9", 268.280, 41.790], ["M9", 268.280, 44.990], ["M9", 268.280, 48.190], ["M9", 268.280, 51.390],
  ["M9", 261.080, 88.590], ["M9", 261.080, 91.790], ["M9", 261.080, 94.990], ["M9", 261.080, 98.190], ["M9", 261.080, 101.390],
  ["M9", 268.280, 88.590], ["M9", 268.280, 91.790], ["M9", 268.280, 94.990], ["M9", 268.280, 98.190], ["M9", 268.280, 101.390],
  ["M9", 261.080, 138.590], ["M9", 261.080, 141.790], ["M9", 261.080, 144.990], ["M9", 261.080, 148.190], ["M9", 261.080, 151.390],
  ["M9", 268.280, 138.590], ["M9", 268.280, 141.790], ["M9", 268.280, 144.990], ["M9", 268.280, 148.190], ["M9", 268.280, 151.390],
  ["M9", 261.080, 188.590], ["M9", 261.080, 191.790], ["M9", 261.080, 194.990], ["M9", 261.080, 198.190], ["M9", 261.080, 201.390],
  ["M9", 268.280, 188.590], ["M9", 268.280, 191.790], ["M9", 268.280, 194.990], ["M9", 268.280, 198.190], ["M9", 268.280, 201.390],
  ["M9", 261.080, 238.590], ["M9", 261.080, 241.790], ["M9", 261.080, 244.990], ["M9", 261.080, 248.190], ["M9", 261.080, 251.390],
  ["M9", 268.280, 238.590], ["M9", 268.280, 241.790], ["M9", 268.280, 244.990], ["M9", 268.280, 248.190], ["M9", 268.280, 251.390],
  ["M9", 311.480, 38.590], ["M9", 311.480, 41.790], ["M9", 311.480, 44.990], ["M9", 311.480, 48.190], ["M9", 311.480, 51.390],
  ["M9", 318.680, 38.590], ["M9", 318.680, 41.790], ["M9", 318.680, 44.990], ["M9", 318.680, 48.190], ["M9", 318.680, 51.390],
  ["M9", 311.480, 88.590], ["M9", 311.480, 91.790], ["M9", 311.480, 94.990], ["M9", 311.480, 98.190], ["M9", 311.480, 101.390],
  ["M9", 318.680, 88.590], ["M9", 318.680, 91.790], ["M9", 318.680, 94.990], ["M9", 318.680, 98.190], ["M9", 318.680, 101.390],
  ["M9", 311.480, 138.590], ["M9", 311.480, 141.790], ["M9", 311.480, 144.990], ["M9", 311.480, 148.190], ["M9", 311.480, 151.390],
  ["M9", 318.680, 138.590], ["M9", 318.680, 141.790], ["M9", 318.680, 144.990], ["M9", 318.680, 148.190], ["M9", 318.680, 151.390],
  ["M9", 311.480, 188.590], ["M9", 311.480, 191.790], ["M9", 311.480, 194.990], ["M9", 311.480, 198.190], ["M9", 311.480, 201.390],
  ["M9", 318.680, 188.590], ["M9", 318.680, 191.790], ["M9", 318.680, 194.990], ["M9", 318.680, 198.190], ["M9", 318.680, 201.390],
  ["M9", 311.480, 238.590], ["M9", 311.480, 241.790], ["M9", 311.480, 244.990], ["M9", 311.480, 248.190], ["M9", 311.480, 251.390],
  ["M9", 318.680, 238.590], ["M9", 318.680, 241.790], ["M9", 318.680, 244.990], ["M9", 318.680, 248.190], ["M9", 318.680, 251.390],
  ["M9", 361.880, 38.590], ["M9", 361.880, 41.790], ["M9", 361.880, 44.990], ["M9", 361.880, 48.190], ["M9", 361.880, 51.390],
  ["M9", 369.080, 38.590], ["M9", 369.080, 41.790], ["M9", 369.080, 44.990], ["M9", 369.080, 48.190], ["M9", 369.080, 51.390],
  ["M9", 361.880, 88.590], ["M9", 361.880, 91.790], ["M9", 361.880, 94.990], ["M9", 361.880, 98.190], ["M9", 361.880, 101.390],
  ["M9", 369.080, 88.590], ["M9", 369.080, 91.790], ["M9", 369.080, 94.990], ["M9", 369.080, 98.190], ["M9", 369.080, 101.390],
  ["M9", 361.880, 138.590], ["M9", 361.880, 141.790], ["M9", 361.880, 144.990], ["M9", 361.880, 148.190], ["M9", 361.880, 151.390],
  ["M9", 369.080, 138.590], ["M9", 369.080, 141.790], ["M9", 369.080, 144.990], ["M9", 369.080, 148.190], ["M9", 369.080, 151.390],
  ["M9", 361.880, 188.590], ["M9", 361.880, 191.790], ["M9", 361.880, 194.990], ["M9", 361.880, 198.190], ["M9", 361.880, 201.390],
  ["M9", 369.080, 188.590], ["M9", 369.080, 191.790], ["M9", 369.080, 194.990], ["M9", 369.080, 198.190], ["M9", 369.080, 201.390],
  ["M9", 361.880, 238.590], ["M9", 361.880, 241.790], ["M9", 361.880, 244.990], ["M9", 361.880, 248.190], ["M9", 361.880, 251.390],
  ["M9", 369.080, 238.590], ["M9", 369.080, 241.790], ["M9", 369.080, 244.990], ["M9", 369.080, 248.190], ["M9", 369.080, 251.390],
  ["M9", 412.280, 38.590], ["M9", 412.280, 41.790], ["M9", 412.280, 44.990], ["M9", 412.280, 48.190], ["M9", 412.280, 51.390],
  ["M9", 419.480, 38.590], ["M9", 419.480, 41.790], ["M9", 419.480, 44.990], ["M9", 419.480, 48.190], ["M9", 419.480, 51.390],
  ["M9", 412.280, 88.590], ["M9", 412.280, 91.790], ["M9", 412.280, 94.990], ["M9", 412.280, 98.190], ["M9", 412.280, 101.390],
  ["M9", 419.480, 88.590], ["M9", 419.480, 91.790], ["M9", 419.480, 94.990], ["M9", 419.480, 98.190], ["M9", 419.480, 101.390],
  ["M9", 412.280, 138.590], ["M9", 412.280, 141.790], ["M9", 412.280, 144.990], ["M9", 412.280, 148.190], ["M9", 412.280, 151.390],
  ["M9", 419.480, 138.590], ["M9", 419.480, 141.790], ["M9", 419.480, 144.990], ["M9", 419.480, 148.190], ["M9", 419.480, 151.390],
  ["M9", 412.280, 188.590], ["M9", 412.280, 191.790], ["M9", 412.280, 194.990], ["M9", 412.280, 198.190], ["M9", 412.280, 201.390],
  ["M9", 419.480, 188.590], ["M9", 419.480, 191.790], ["M9", 419.480, 194.990], ["M9", 419.480, 198.190], ["M9", 419.480, 201.390],
  ["M9", 412.280, 238.590], ["M9", 412.280, 241.790], ["M9", 412.280, 244.990], ["M9", 412.280, 248.190], ["M9", 412.280, 251.390],
  ["M9", 419.480, 238.590], ["M9", 419.480, 241.790], ["M9", 419.480, 244.990], ["M9", 419.480, 248.190], ["M9", 419.480, 251.390],
  ["M9", 462.680, 38.590], ["M9", 462.680, 41.790], ["M9", 462.680, 44.990], ["M9", 462.680, 48.190], ["M9", 462.680, 51.390],
  ["M9", 469.880, 38.590], ["M9", 469.880, 41.790], ["M9", 469.880, 44.990], ["M9", 469.880, 48.190], ["M9", 469.880, 51.390],
  ["M9", 462.680, 88.590], ["M9", 462.680, 91.790], ["M9", 462.680, 94.990], ["M9", 462.680, 98.190], ["M9", 462.680, 101.390],
  ["M9", 469.880, 88.590], ["M9", 469.880, 91.790], ["M9", 469.880, 94.990], ["M9", 469.880, 98.190], ["M9", 469.880, 101.390],
  ["M9", 462.680, 138.590], ["M9", 462.680, 141.790], ["M9", 462.680, 144.990], ["M9", 462.680, 148.190], ["M9", 462.680, 151.390],
  ["M9", 469.880, 138.590], ["M9", 469.880, 141.790], ["M9", 469.880, 144.990], ["M9", 469.880, 148.190], ["M9", 469.880, 151.390],
  ["M9", 462.680, 188.590], ["M9", 462.680, 191.790], ["M9", 462.680, 194.990], ["M9", 462.680, 198.190], ["M9", 462.680, 201.390],
  ["M9", 469.880, 188.590], ["M9", 469.880, 191.790], ["M9", 469.880, 194.990], ["M9", 469.880, 198.190], ["M9", 469.880, 201.390],
  ["M9", 462.680, 238.590], ["M9", 462.680, 241.790], ["M9", 462.680, 244.990], ["M9", 462.680, 248.190], ["M9", 462.680, 251.390],
  ["M9", 469.880, 238.590], ["M9", 469.880, 241.790], ["M9", 469.880, 244.990], ["M9", 469.880, 248.190], ["M9", 469.880, 251.390],
  ["M9", 513.080, 38.590], ["M9", 513.080, 41.790], ["M9", 513.080, 44.990], ["M9", 513.080, 48.190], ["M9", 513.080, 51.390],
  ["M9", 520.280, 38.590], ["M9", 520.280, 41.790], ["M9", 520.280, 44.990], ["M9", 520.280, 48.190], ["M9", 520.280, 51.390],
  ["M9", 513.080, 88.590], ["M9", 513.080, 91.790], ["M9", 513.080, 94.990], ["M9", 513.080, 98.190], ["M9", 513.080, 101.390],
  ["M9", 520.280, 88.590], ["M9", 520.280, 91.790], ["M9", 520.280, 94.990], ["M9", 520.280, 98.190], ["M9", 520.280, 101.390],
  ["M9", 513.080, 138.590], ["M9", 513.080, 141.790], ["M9", 513.080, 144.990], ["M9", 513.080, 148.190], ["M9", 513.080, 151.390],
  ["M9", 520.280, 138.590], ["M9", 520.280, 141.790], ["M9", 520.280, 144.990], ["M9", 520.280, 148.190], ["M9", 520.280, 151.390],
  ["M9", 513.080, 188.590], ["M9", 513.080, 191.790], ["M9", 513.080, 194.990], ["M9", 513.080, 198.190], ["M9", 513.080, 201.390],
  ["M9", 520.280, 188.590], ["M9", 520.280, 191.790], ["M9", 520.280, 194.990], ["M9", 520.280, 198.190], ["M9", 520.280, 201.390],
  ["M9", 513.080, 238.590], ["M9", 513.080, 241.790], ["M9", 513.080, 244.990], ["M9", 513.080, 248.190], ["M9", 513.080, 251.390],
  ["M9", 520.280, 238.590], ["M9", 520.280, 241.790], ["M9", 520.280, 244.990], ["M9", 520.280, 248.190], ["M9", 520.280, 251.390],
]
sources.VSS = [
  ["M9", 34.880, 13.590], ["M9", 34.880, 16.790], ["M9", 34.880, 19.990], ["M9", 34.880, 23.190], ["M9", 34.880, 26.390],
  ["M9", 42.080, 13.590], ["M9", 42.080, 16.790], ["M9", 42.080, 19.990], ["M9", 42.080, 23.190], ["M9", 42.080, 26.390],
  ["M9", 34.880, 63.590], ["M9", 34.880, 66.790], ["M9", 34.880, 69.990], ["M9", 34.880, 73.190], ["M9", 34.880, 76.390],
  ["M9", 42.080, 63.590], ["M9", 42.080, 66.790], ["M9", 42.080, 69.990], ["M9", 42.080, 73.190], ["M9", 42.080, 76.390],
  ["M9", 34.880, 113.590], ["M9", 34.880, 116.790], ["M9", 34.880, 119.990], ["M9", 34.880, 123.190], ["M9", 34.880, 126.390],
  ["M9", 42.080, 113.590], ["M9", 42.080, 116.790], ["M9", 42.080, 119.990], ["M9", 42.080, 123.190], ["M9", 42.080, 126.390],
  ["M9", 34.880, 163.590], ["M9", 34.880, 166.790], ["M9", 34.880, 169.990], ["M9", 34.880, 173.190], ["M9", 34.880, 176.390],
  ["M9", 42.080, 163.590], ["M9", 42.080, 166.790], ["M9", 42.080, 169.990], ["M9", 42.080, 173.190], ["M9", 42.080, 176.390],
  ["M9", 34.880, 213.590], ["M9", 34.880, 216.790], ["M9", 34.880, 219.990], ["M9", 34.880, 223.190], ["M9", 34.880, 226.390],
  ["M9", 42.080, 213.590], ["M9", 42.080, 216.790], ["M9", 42.080, 219.990], ["M9", 42.080, 223.190], ["M9", 42.080, 226.390],
  ["M9", 34.880, 263.590], ["M9", 34.880, 266.790], ["M9", 34.880, 269.990], ["M9", 34.880, 273.190], ["M9", 34.880, 276.390],
  ["M9", 42.080, 263.590], ["M9", 42.080, 266.790], ["M9", 42.080, 269.990], ["M9", 42.080, 273.190], ["M9", 42.080, 276.390],
  ["M9", 85.280, 13.590], ["M9", 85.280, 16.790], ["M9", 85.280, 19.990], ["M9", 85.280, 23.190], ["M9", 85.280, 26.390],
  ["M9", 92.480, 13.590], ["M9", 92.480, 16.790], ["M9", 92.480, 19.990], ["M9", 92.480, 23.190], ["M9", 92.480, 26.390],
  ["M9", 85.280, 63.590], ["M9", 85.280, 66.790], ["M9", 85.280, 69.990], ["M9", 85.280, 73.190], ["M9", 85.280, 76.390],
  ["M9", 92.480, 63.590], ["M9", 92.480, 66.790], ["M9", 92.480, 69.990], ["M9", 92.480, 73.190], ["M9", 92.480, 76.390],
  ["M9", 85.280, 113.590], ["M9", 85.280, 116.790], ["M9", 85.280, 119.990], ["M9", 85.280, 123.190], ["M9", 85.280, 126.390],
  ["M9", 92.480, 113.590], ["M9", 92.480, 116.790], ["M9", 92.480, 119.990], ["M9", 92.480, 123.190], ["M9", 92.480, 126.390],
  ["M9", 85.280, 163.590], ["M9", 85.280, 166.790], ["M9", 85.280, 169.990], ["M9", 85.280, 173.190], ["M9", 85.280, 176.390],
  ["M9", 92.480, 163.590], ["M9", 92.480, 166.790], ["M9", 92.480, 169.990], ["M9", 92.480, 173.190], ["M9", 92.480, 176.390],
  ["M9", 85.280, 213.590], ["M9", 85.280, 216.790], ["M9", 85.280, 219.990], ["M9", 85.280, 223.190], ["M9", 85.280, 226.390],
  ["M9", 92.480, 213.590], ["M9", 92.480, 216.790], ["M9", 92.480, 219.990], ["M9", 92.480, 223.190], ["M9", 92.480, 226.390],
  ["M9", 85.280, 263.590], ["M9", 85.280, 266.790], ["M9", 85.280, 269.990], ["M9", 85.280, 273.190], ["M9", 85.280, 276.390],
  ["M9", 92.480, 263.590], ["M9", 92.480, 266.790], ["M9", 92.480, 269.990], ["M9", 92.480, 273.190], ["M9", 92.480, 276.390],
  ["M9", 135.680, 13.590], ["M9", 135.680, 16.790], ["M9", 135.680, 19.990], ["M9", 135.680, 23.190], ["M9", 135.680, 26.390],
  ["M9", 142.880, 13.590], ["M9", 142.880, 16.790], ["M9", 142.880, 19.990], ["M9", 142.880, 23.190], ["M9", 142.880, 26.390],
  ["M9", 135.680, 63.590], ["M9", 135.680, 66.790], ["M9", 135.680, 69.990], ["M9", 135.680, 73.190], ["M9", 135.680, 76.390],
  ["M9", 142.880, 63.590], ["M9", 142.880, 66.790], ["M9", 142.880, 69.990], ["M9", 142.880, 73.190], ["M9", 142.880, 76.390],
  ["M9", 135.680, 113.590], ["M9", 135.680, 116.790], ["M9", 135.680, 119.990], ["M9", 135.680, 123.190], ["M9", 135.680, 126.390],
  ["M9", 142.880, 113.590], ["M9", 142.880, 116.790], ["M9", 142.880, 119.990], ["M9", 142.880, 123.190], ["M9", 142.880, 126.390],
  ["M9", 135.680, 163.590], ["M9", 135.680, 166.790], ["M9", 135.680, 169.990], ["M9", 135.680, 173.190], ["M9", 135.680, 176.390],
  ["M9", 142.880, 163.590], ["M9", 142.880, 166.790], ["M9", 142.880, 169.990], ["M9", 142.880, 173.190], ["M9", 142.880, 176.390],
  ["M9", 135.680, 213.590], ["M9", 135.680, 216.790], ["M9", 135.680, 219.990], ["M9", 135.680, 223.190], ["M9", 135.680, 226.390],
  ["M9", 142.880, 213.590], ["M9", 142.880, 216.790], ["M9", 142.880, 219.990], ["M9", 142.880, 223.190], ["M9", 142.880, 226.390],
  ["M9", 135.680, 263.590], ["M9", 135.680, 266.790], ["M9", 135.680, 269.990], ["M9", 135.680, 273.190], ["M9", 135.680, 276.390],
  ["M9", 142.880, 263.590], ["M9", 142.880, 266.790], ["M9", 142.880, 269.990], ["M9", 142.880, 273.190], ["M9", 142.880, 276.390],
  ["M9", 186.080, 13.590], ["M9", 186.080, 16.790], ["M9", 186.080, 19.990], ["M9", 186.080, 23.190], ["M9", 186.080, 26.390],
  ["M9", 193.280, 13.590], ["M9", 193.280, 16.790], ["M9", 193.280, 19.990], ["M9", 193.280, 23.190], ["M9", 193.280, 26.390],
  ["M9", 186.080, 63.590], ["M9", 186.080, 66.790], ["M9", 186.080, 69.990], ["M9", 186.080, 73.190], ["M9", 186.080, 76.390],
  ["M9", 193.280, 63.590], ["M9", 193.280, 66.790], ["M9", 193.280, 69.990], ["M9", 193.280, 73.190], ["M9", 193.280, 76.390],
  ["M9", 186.080, 113.590], ["M9", 186.080, 116.790], ["M9", 186.080, 119.990], ["M9", 186.080, 123.190], ["M9", 186.080, 126.390],
  ["M9", 193.280, 113.590], ["M9", 193.280, 116.790], ["M9", 193.280, 119.990], ["M9", 193.280, 123.190], ["M9", 193.280, 126.390],
  ["M9", 186.080, 163.590], ["M9", 186.080, 166.790], ["M9", 186.080, 169.990], ["M9", 186.080, 173.190], ["M9", 186.080, 176.390],
  ["M9", 193.280, 163.590], ["M9", 193.280, 166.790], ["M9", 193.280, 169.990], ["M9", 193.280, 173.190], ["M9", 193.280, 176.390],
  ["M9", 186.080, 213.590], ["M9", 186.080, 216.790], ["M9", 186.080, 219.990], ["M9", 186.080, 223.190], ["M9", 186.080, 226.390],
  ["M9", 193.280, 213.590], ["M9", 193.280, 216.790], ["M9", 193.280, 219.990], ["M9", 193.280, 223.190], ["M9", 193.280, 226.390],
  ["M9", 186.080, 263.590], ["M9", 186.080, 266.790], ["M9", 186.080, 269.990], ["M9", 186.080, 273.190], ["M9", 186.080, 276.390],
  ["M9", 193.280, 263.590], ["M9", 193.280, 266.790], ["M9", 193.280, 269.990], ["M9", 193.280, 273.190], ["M9", 193.280, 276.390],
  ["M9", 236.480, 13.590], ["M9", 236.480, 16.790], ["M9", 236.480, 19.990], ["M9", 236.480, 23.190], ["M9", 236.480, 26.390],
  ["M9", 243.680, 13.590], ["M9", 243.680, 16.790], ["M9", 243.680, 19.990], ["M9", 243.680, 23.190], ["M9", 243.680, 26.390],
  ["M9", 236.480, 63.590], ["M9", 236.480, 66.790], ["M9", 236.480, 69.990], ["M9", 236.480, 73.190], ["M9", 236.480, 76.390],
  ["M9", 243.680, 63.590], ["M9", 243.680, 66.790], ["M9", 243.680, 69.990], ["M9", 243.680, 73.190], ["M9", 243.680, 76.390],
  ["M9", 236.480, 113.590], ["M9", 236.480, 116.790], ["M9", 236.480, 119.990], ["M9", 236.480, 123.190], ["M9", 236.480, 126.390],
  ["M9", 243.680, 113.590], ["M9", 243.680, 116.790], ["M9", 243.680, 119.990], ["M9", 243.680, 123.190], ["M9", 243.680, 126.390],
  ["M9", 236.480, 163.590], ["M9", 236.480, 166.790], ["M9", 236.480, 169.990], ["M9", 236.480, 173.190], ["M9", 236.480, 176.390],
  ["M9", 243.680, 163.590], ["M9", 243.680, 166.790], ["M9", 243.680, 169.990], ["M9", 243.680, 173.190], ["M9", 243.680, 176.390],
  ["M9", 236.480, 213.590], ["M9", 236.480, 216.790], ["M9", 236.480, 219.990], ["M9", 236.480, 223.190], ["M9", 236.480, 226.390],
  ["M9", 243.680, 213.590], ["M9", 243.680, 216.790], ["M9", 243.680, 219.990], ["M9", 243.680, 223.190], ["M9", 243.680, 226.390],
  ["M9", 236.480, 263.590], ["M9", 236.480, 266.790], ["M9", 236.480, 269.990], ["M9", 236.480, 273.190], ["M9", 236.480, 276.390],
  ["M9", 243.680, 263.590], ["M9", 243.680, 266.790], ["M9", 243.680, 269.990], ["M9", 243.680, 273.190], ["M9", 243.680, 276.390],
  ["M9", 286.880, 13.590], ["M9", 286.880, 16.790], ["M9", 286.880, 19.990], ["M9", 286.880, 23.190], ["M9", 286.880, 26.390],
  ["M9", 294.080, 13.590], ["M9", 294.080, 16.790], ["M9", 294.080, 19.990], ["M9", 294.080, 23.190], ["M9", 294.080, 26.390],
  ["M9", 286.880, 63.590], ["M9", 286.880, 66.790], ["M9", 286.880, 69.990], ["M9", 286.880, 73.190], ["M9", 286.880, 76.390],
  ["M9", 294.080, 63.590], ["M9", 294.080, 66.790], ["M9", 294.080, 69.990], ["M9", 294.080, 73.190], ["M9", 294.080, 76.390],
  ["M9", 286.880, 113.590], ["M9", 286.880, 116.790], ["M9", 286.880, 119.990], ["M9", 286.880, 123.190], ["M9", 286.880, 126.390],
  ["M9", 294.080, 113.590], ["M9", 294.080, 116.790], ["M9", 294.080, 119.990], ["M9", 294.080, 123.190], ["M9", 294.080, 126.390],
  ["M9", 286.880, 163.590], ["M9", 286.880, 166.790], ["M9", 286.880, 169.990], ["M9", 286.880, 173.190], ["M9", 286.880, 176.390],
  ["M9", 294.080, 163.590], ["M9", 294.080, 166.790], ["M9", 294.080, 169.990], ["M9", 294.080, 173.190], ["M9", 294.080, 176.390],
  ["M9", 286.880, 213.590], ["M9", 286.880, 216.790], ["M9", 286.880, 219.990], ["M9", 286.880, 223.190], ["M9", 286.880, 226.390],
  ["M9", 294.080, 213.590], ["M9", 294.080, 216.790], ["M9", 294.080, 219.990], ["M9", 294.080, 223.190], ["M9", 294.080, 226.390],
  ["M9", 286.880, 263.590], ["M9", 286.880, 266.790], ["M9", 286.880, 269.990], ["M9", 286.880, 273.190], ["M9", 286.880, 276.390],
  ["M9", 294.080, 263.590], ["M9", 294.080, 266.790], ["M9", 294.080, 269.990], ["M9", 294.080, 273.190], ["M9", 294.080, 276.390],
  ["M9", 337.280, 13.590], ["M9", 337.280, 16.790], ["M9", 337.280, 19.990], ["M9", 337.280, 23.190], ["M9", 337.280, 26.390],
  ["M9", 344.480, 13.590], ["M9", 344.480, 16.790], ["M9", 344.480, 19.990], ["M9", 344.480, 23.190], ["M9", 344.480, 26.390],
  ["M9", 337.280, 63.590], ["M9", 337.280, 66.790], ["M9", 337.280, 69.990], ["M9", 337.280, 73.190], ["M9", 337.280, 76.390],
  ["M9", 344.480, 63.590], ["M9", 344.480, 66.790], ["M9", 344.480, 69.990], ["M9", 344.480, 73.190], ["M9", 344.480, 76.390],
  ["M9", 337.280, 113.590], ["M9", 337.280, 116.790], ["M9", 337.280, 119.990], ["M9", 337.280, 123.190], ["M9", 337.280, 126.390],
  ["M9", 344.480, 113.590], ["M9", 344.480, 116.790], ["M9", 344.480, 119.990], ["M9", 344.480, 123.190], ["M9", 344.480, 126.390],
  ["M9", 337.280, 163.590], ["M9", 337.280, 166.790], ["M9", 337.280, 169.990], ["M9", 337.280, 173.190], ["M9", 337.280, 176.390],
  ["M9", 344.480, 163.590], ["M9", 344.480, 166.790], ["M9", 344.480, 169.990], ["M9", 344.480, 173.190], ["M9", 344.480, 176.390],
  ["M9", 337.280, 213.590], ["M9", 337.280, 216.790], ["M9", 337.280, 219.990], ["M9", 337.280, 223.190], ["M9", 337.280, 226.390],
  ["M9", 344.480, 213.590], ["M9", 344.480, 216.790], ["M9", 344.480, 219.990], ["M9", 344.480, 223.190], ["M9", 344.480, 226.390],
  ["M9", 337.280, 263.590], ["M9", 337.280, 266.790], ["M9", 337.280, 269.990], ["M9", 337.280, 273.190], ["M9", 337.280, 276.390],
  ["M9", 344.480, 263.590], ["M9", 344.480, 266.790], ["M9", 344.480, 269.990], ["M9", 344.480, 273.190], ["M9", 344.480, 276.390],
  ["M9", 387.680, 13.590], ["M9", 387.680, 16.790], ["M9", 387.680, 19.990], ["M9", 387.680, 23.190], ["M9", 387.680, 26.390],
  ["M9", 394.880, 13.590], ["M9", 394.880, 16.790], ["M9", 394.880, 19.990], ["M9", 394.880, 23.190], ["M9", 394.880, 26.390],
  ["M9", 387.680, 63.590], ["M9", 387.680, 66.790], ["M9", 387.680, 69.990], ["M9", 387.680, 73.190], ["M9", 387.680, 76.390],
  ["M9", 394.880, 63.590], ["M9", 394.880, 66.790], ["M9", 394.880, 69.990], ["M9", 394.880, 73.190], ["M9", 394.880, 76.390],
  ["M9", 387.680, 113.590], ["M9", 387.680, 116.790], ["M9", 387.680, 119.990], ["M9", 387.680, 123.190], ["M9", 387.680, 126.390],
  ["M9", 394.880, 113.590], ["M9", 394.880, 116.790], ["M9", 394.880, 119.990], ["M9", 394.880, 123.190], ["M9", 394.880, 126.390],
  ["M9", 387.680, 163.590], ["M9", 387.680, 166.790], ["M9", 387.680, 169.990], ["M9", 387.680, 173.190], ["M9", 387.680, 176.390],
  ["M9", 394.880, 163.590], ["M9", 394.880, 166.790], ["M9", 394.880, 169.990], ["M9", 394.880, 173.190], ["M9", 394.880, 176.390],
  ["M9", 387.680, 213.590], ["M9", 387.680, 216.790], ["M9", 387.680, 219.990], ["M9", 387.680, 223.190], ["M9", 387.680, 226.390],
  ["M9", 394.880, 213.590], ["M9", 394.880, 216.790], ["M9", 394.880, 219.990], ["M9", 394.880, 223.190], ["M9", 394.880, 226.390],
  ["M9", 387.680, 263.590], ["M9", 387.680, 266.790], ["M9", 387.680, 269.990], ["M9", 387.680, 273.190], ["M9", 387.680, 276.390],
  ["M9", 394.880, 263.590], ["M9", 394.880, 266.790], ["M9", 394.880, 269.990], ["M9", 394.880, 273.190], ["M9", 394.880, 276.390],
  ["M9", 438.080, 13.590], ["M9", 438.080, 16.790], ["M9", 438.080, 19.990], ["M9", 438.080, 23.190], ["M9", 438.080, 26.390],
  ["M9", 445.280, 13.590], ["M9", 445.280, 16.790], ["M9", 445.280, 19.990], ["M9", 445.280, 23.190], ["M9", 445.280, 26.390],
  ["M9", 438.080, 63.590], ["M9", 438.080, 66.790], ["M9", 438.080, 69.990], ["M9", 438.080, 73.190], ["M9", 438.080, 76.390],
  ["M9", 445.280, 63.590], ["M9", 445.280, 66.790], ["M9", 445.280, 69.990], ["M9", 445.280, 73.190], ["M9", 445.280, 76.390],
  ["M9", 438.080, 113.590], ["M9", 438.080, 116.790], ["M9", 438.080, 119.990], ["M9", 438.080, 123.190], ["M9", 438.080, 126.390],
  ["M9", 445.280, 113.590], ["M9", 445.280, 116.790], ["M9", 445.280, 119.990], ["M9", 445.280, 123.190], ["M9", 445.280, 126.390],
  ["M9", 438.080, 163.590], ["M9", 438.080, 166.790], ["M9", 438.080, 169.990], ["M9", 438.080, 173.190], ["M9", 438.080, 176.390],
  ["M9", 445.280, 163.590], ["M9", 445.280, 166.790], ["M9", 445.280, 169.990], ["M9", 445.280, 173.190], ["M9", 445.280, 176.390],
  ["M9", 438.080, 213.590], ["M9", 438.080, 216.790], ["M9", 438.080, 219.990], ["M9", 438.080, 223.190], ["M9", 438.080, 226.390],
  ["M9", 445.280, 213.590], ["M9", 445.280, 216.790], ["M9", 445.280, 219.990], ["M9", 445.280, 223.190], ["M9", 445.280, 226.390],
  ["M9", 438.080, 263.590], ["M9", 438.080, 266.790], ["M9", 438.080, 269.990], ["M9", 438.080, 273.190], ["M9", 438.080, 276.390],
  ["M9", 445.280, 263.590], ["M9", 445.280, 266.790], ["M9", 445.280, 269.990], ["M9", 445.280, 273.190], ["M9", 445.280, 276.390],
  ["M9", 488.480, 13.590], ["M9", 488.480, 16.790], ["M9", 488.480, 19.990], ["M9", 488.480, 23.190], ["M9", 488.480, 26.390],
  ["M9", 495.680, 13.590], ["M9", 495.680, 16.790], ["M9", 495.680, 19.990], ["M9", 495.680, 23.190], ["M9", 495.680, 26.390],
  ["M9", 488.480, 63.590], ["M9", 488.480, 66.790], ["M9", 488.480, 69.990], ["M9", 488.480, 73.190], ["M9", 488.480, 76.390],
  ["M9", 495.680, 63.590], ["M9", 495.680, 66.790], ["M9", 495.680, 69.990], ["M9", 495.680, 73.190], ["M9", 495.680, 76.390],
  ["M9", 488.480, 113.590], ["M9", 488.480, 116.790], ["M9", 488.480, 119.990], ["M9", 488.480, 123.190], ["M9", 488.480, 126.390],
  ["M9", 495.680, 113.590], ["M9", 495.680, 116.790], ["M9", 495.680, 119.990], ["M9", 495.680, 123.190], ["M9", 495.680, 126.390],
  ["M9", 488.480, 163.590], ["M9", 488.480, 166.790], ["M9", 488.480, 169.990], ["M9", 488.480, 173.190], ["M9", 488.480, 176.390],
  ["M9", 495.680, 163.590], ["M9", 495.680, 166.790], ["M9", 495.680, 169.990], ["M9", 495.680, 173.190], ["M9", 495.680, 176.390],
  ["M9", 488.480, 213.590], ["M9", 488.480, 216.790], ["M9", 488.480, 219.990], ["M9", 488.480, 223.190], ["M9", 488.480, 226.390],
  ["M9", 495.680, 213.590], ["M9", 495.680, 216.790], ["M9", 495.680, 219.990], ["M9", 495.680, 223.190], ["M9", 495.680, 226.390],
  ["M9", 488.480, 263.590], ["M9", 488.480, 266.790], ["M9", 488.480, 269.990], ["M9", 488.480, 273.190], ["M9", 488.480, 276.390],
  ["M9", 495.680, 263.590], ["M9", 495.680, 266.790], ["M9", 495.680, 269.990], ["M9", 495.680, 273.190], ["M9", 495.680, 276.390],
]
# END sources
