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
name = ["scan_in[131]"]
input_ns = [0, 4.0]

[[timing.port]]
name = ["scan_out[131]"]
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
to = ["u_core_reset/*", "u_ring_reset/*", "g_lane_port*u_port_reset/*", "u_export_port_reset/*"]
reason = "each reset is asserted asynchronously and released through the two asynchronous stages of its own reset synchronizer; the lane credit and export ports' enables have synchronizers of their own beside their pins"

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
reason = "set while the request is low or at the edge that raises it, with no reset, so that they hold while the core can still see the request, and used only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_registers/response_status*", "u_registers/response_data*"]
reason = "written only at the edge that raises the acknowledge, which needs the synchronized request up and the acknowledge low, never while the core domain is in reset and not before 24 core cycles after a core reset, when the node can no longer see the acknowledge that the reset cleared; taken only once the synchronized acknowledge is up"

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
  ["M9", 16.280, 39.940], ["M9", 16.280, 43.140], ["M9", 16.280, 46.340], ["M9", 16.280, 49.540], ["M9", 16.280, 52.740],
  ["M9", 23.480, 39.940], ["M9", 23.480, 43.140], ["M9", 23.480, 46.340], ["M9", 23.480, 49.540], ["M9", 23.480, 52.740],
  ["M9", 16.280, 89.940], ["M9", 16.280, 93.140], ["M9", 16.280, 96.340], ["M9", 16.280, 99.540], ["M9", 16.280, 102.740],
  ["M9", 23.480, 89.940], ["M9", 23.480, 93.140], ["M9", 23.480, 96.340], ["M9", 23.480, 99.540], ["M9", 23.480, 102.740],
  ["M9", 16.280, 139.940], ["M9", 16.280, 143.140], ["M9", 16.280, 146.340], ["M9", 16.280, 149.540], ["M9", 16.280, 152.740],
  ["M9", 23.480, 139.940], ["M9", 23.480, 143.140], ["M9", 23.480, 146.340], ["M9", 23.480, 149.540], ["M9", 23.480, 152.740],
  ["M9", 16.280, 189.940], ["M9", 16.280, 193.140], ["M9", 16.280, 196.340], ["M9", 16.280, 199.540], ["M9", 16.280, 202.740],
  ["M9", 23.480, 189.940], ["M9", 23.480, 193.140], ["M9", 23.480, 196.340], ["M9", 23.480, 199.540], ["M9", 23.480, 202.740],
  ["M9", 16.280, 239.940], ["M9", 16.280, 243.140], ["M9", 16.280, 246.340], ["M9", 16.280, 249.540], ["M9", 16.280, 252.740],
  ["M9", 23.480, 239.940], ["M9", 23.480, 243.140], ["M9", 23.480, 246.340], ["M9", 23.480, 249.540], ["M9", 23.480, 252.740],
  ["M9", 66.680, 39.940], ["M9", 66.680, 43.140], ["M9", 66.680, 46.340], ["M9", 66.680, 49.540], ["M9", 66.680, 52.740],
  ["M9", 73.880, 39.940], ["M9", 73.880, 43.140], ["M9", 73.880, 46.340], ["M9", 73.880, 49.540], ["M9", 73.880, 52.740],
  ["M9", 66.680, 89.940], ["M9", 66.680, 93.140], ["M9", 66.680, 96.340], ["M9", 66.680, 99.540], ["M9", 66.680, 102.740],
  ["M9", 73.880, 89.940], ["M9", 73.880, 93.140], ["M9", 73.880, 96.340], ["M9", 73.880, 99.540], ["M9", 73.880, 102.740],
  ["M9", 66.680, 139.940], ["M9", 66.680, 143.140], ["M9", 66.680, 146.340], ["M9", 66.680, 149.540], ["M9", 66.680, 152.740],
  ["M9", 73.880, 139.940], ["M9", 73.880, 143.140], ["M9", 73.880, 146.340], ["M9", 73.880, 149.540], ["M9", 73.880, 152.740],
  ["M9", 66.680, 189.940], ["M9", 66.680, 193.140], ["M9", 66.680, 196.340], ["M9", 66.680, 199.540], ["M9", 66.680, 202.740],
  ["M9", 73.880, 189.940], ["M9", 73.880, 193.140], ["M9", 73.880, 196.340], ["M9", 73.880, 199.540], ["M9", 73.880, 202.740],
  ["M9", 66.680, 239.940], ["M9", 66.680, 243.140], ["M9", 66.680, 246.340], ["M9", 66.680, 249.540], ["M9", 66.680, 252.740],
  ["M9", 73.880, 239.940], ["M9", 73.880, 243.140], ["M9", 73.880, 246.340], ["M9", 73.880, 249.540], ["M9", 73.880, 252.740],
  ["M9", 117.080, 39.940], ["M9", 117.080, 43.140], ["M9", 117.080, 46.340], ["M9", 117.080, 49.540], ["M9", 117.080, 52.740],
  ["M9", 117.080, 89.940], ["M9", 117.080, 93.140], ["M9", 117.080, 96.340], ["M9", 117.080, 99.540], ["M9", 117.080, 102.740],
  ["M9", 117.080, 139.940], ["M9", 117.080, 143.140], ["M9", 117.080, 146.340], ["M9", 117.080, 149.540], ["M9", 117.080, 152.740],
  ["M9", 117.080, 189.940], ["M9", 117.080, 193.140], ["M9", 117.080, 196.340], ["M9", 117.080, 199.540], ["M9", 117.080, 202.740],
  ["M9", 117.080, 239.940], ["M9", 117.080, 243.140], ["M9", 117.080, 246.340], ["M9", 117.080, 249.540], ["M9", 117.080, 252.740],
  ["M9", 160.280, 39.940], ["M9", 160.280, 43.140], ["M9", 160.280, 46.340], ["M9", 160.280, 49.540], ["M9", 160.280, 52.740],
  ["M9", 167.480, 39.940], ["M9", 167.480, 43.140], ["M9", 167.480, 46.340], ["M9", 167.480, 49.540], ["M9", 167.480, 52.740],
  ["M9", 160.280, 89.940], ["M9", 160.280, 93.140], ["M9", 160.280, 96.340], ["M9", 160.280, 99.540], ["M9", 160.280, 102.740],
  ["M9", 167.480, 89.940], ["M9", 167.480, 93.140], ["M9", 167.480, 96.340], ["M9", 167.480, 99.540], ["M9", 167.480, 102.740],
  ["M9", 160.280, 139.940], ["M9", 160.280, 143.140], ["M9", 160.280, 146.340], ["M9", 160.280, 149.540], ["M9", 160.280, 152.740],
  ["M9", 167.480, 139.940], ["M9", 167.480, 143.140], ["M9", 167.480, 146.340], ["M9", 167.480, 149.540], ["M9", 167.480, 152.740],
  ["M9", 160.280, 189.940], ["M9", 160.280, 193.140], ["M9", 160.280, 196.340], ["M9", 160.280, 199.540], ["M9", 160.280, 202.740],
  ["M9", 167.480, 189.940], ["M9", 167.480, 193.140], ["M9", 167.480, 196.340], ["M9", 167.480, 199.540], ["M9", 167.480, 202.740],
  ["M9", 160.280, 239.940], ["M9", 160.280, 243.140], ["M9", 160.280, 246.340], ["M9", 160.280, 249.540], ["M9", 160.280, 252.740],
  ["M9", 167.480, 239.940], ["M9", 167.480, 243.140], ["M9", 167.480, 246.340], ["M9", 167.480, 249.540], ["M9", 167.480, 252.740],
  ["M9", 210.680, 39.940], ["M9", 210.680, 43.140], ["M9", 210.680, 46.340], ["M9", 210.680, 49.540], ["M9", 210.680, 52.740],
  ["M9", 217.880, 39.940], ["M9", 217.880, 43.140], ["M9", 217.880, 46.340], ["M9", 217.880, 49.540], ["M9", 217.880, 52.740],
  ["M9", 210.680, 89.940], ["M9", 210.680, 93.140], ["M9", 210.680, 96.340], ["M9", 210.680, 99.540], ["M9", 210.680, 102.740],
  ["M9", 217.880, 89.940], ["M9", 217.880, 93.140], ["M9", 217.880, 96.340], ["M9", 217.880, 99.540], ["M9", 217.880, 102.740],
  ["M9", 210.680, 139.940], ["M9", 210.680, 143.140], ["M9", 210.680, 146.340], ["M9", 210.680, 149.540], ["M9", 210.680, 152.740],
  ["M9", 217.880, 139.940], ["M9", 217.880, 143.140], ["M9", 217.880, 146.340], ["M9", 217.880, 149.540], ["M9", 217.880, 152.740],
  ["M9", 210.680, 189.940], ["M9", 210.680, 193.140], ["M9", 210.680, 196.340], ["M9", 210.680, 199.540], ["M9", 210.680, 202.740],
  ["M9", 217.880, 189.940], ["M9", 217.880, 193.140], ["M9", 217.880, 196.340], ["M9", 217.880, 199.540], ["M9", 217.880, 202.740],
  ["M9", 210.680, 239.940], ["M9", 210.680, 243.140], ["M9", 210.680, 246.340], ["M9", 210.680, 249.540], ["M9", 210.680, 252.740],
  ["M9", 217.880, 239.940], ["M9", 217.880, 243.140], ["M9", 217.880, 246.340], ["M9", 217.880, 249.540], ["M9", 217.880, 252.740],
  ["M9", 261.080, 39.940], ["M9", 261.080, 43.140], ["M9", 261.080, 46.340], ["M9", 261.080, 49.540], ["M9", 261.080, 52.740],
  ["M9", 268.280, 39.940], ["M9", 268.280, 43.140], ["M9", 268.280, 46.340], ["M9", 268.280, 49.540], ["M9", 268.280, 52.740],
  ["M9", 261.080, 89.940], ["M9", 261.080, 93.140], ["M9", 261.080, 96.340], ["M9", 261.080, 99.540], ["M9", 261.080, 102.740],
  ["M9", 268.280, 89.940], ["M9", 268.280, 93.140], ["M9", 268.280, 96.340], ["M9", 268.280, 99.540], ["M9", 268.280, 102.740],
  ["M9", 261.080, 139.940], ["M9", 261.080, 143.140], ["M9", 261.080, 146.340], ["M9", 261.080, 149.540], ["M9", 261.080, 152.740],
  ["M9", 268.280, 139.940], ["M9", 268.280, 143.140], ["M9", 268.280, 146.340], ["M9", 268.280, 149.540], ["M9", 268.280, 152.740],
  ["M9", 261.080, 189.940], ["M9", 261.080, 193.140], ["M9", 261.080, 196.340], ["M9", 261.080, 199.540], ["M9", 261.080, 202.740],
  ["M9", 268.280, 189.940], ["M9", 268.280, 193.140], ["M9", 268.280, 196.340], ["M9", 268.280, 199.540], ["M9", 268.280, 202.740],
  ["M9", 261.080, 239.940], ["M9", 261.080, 243.140], ["M9", 261.080, 246.340], ["M9", 261.080, 249.540], ["M9", 261.080, 252.740],
  ["M9", 268.280, 239.940], ["M9", 268.280, 243.140], ["M9", 268.280, 246.340], ["M9", 268.280, 249.540], ["M9", 268.280, 252.740],
  ["M9", 311.480, 39.940], ["M9", 311.480, 43.140], ["M9", 311.480, 46.340], ["M9", 311.480, 49.540], ["M9", 311.480, 52.740],
  ["M9", 318.680, 39.940], ["M9", 318.680, 43.140], ["M9", 318.680, 46.340], ["M9", 318.680, 49.540], ["M9", 318.680, 52.740],
  ["M9", 311.480, 89.940], ["M9", 311.480, 93.140], ["M9", 311.480, 96.340], ["M9", 311.480, 99.540], ["M9", 311.480, 102.740],
  ["M9", 318.680, 89.940], ["M9", 318.680, 93.140], ["M9", 318.680, 96.340], ["M9", 318.680, 99.540], ["M9", 318.680, 102.740],
  ["M9", 311.480, 139.940], ["M9", 311.480, 143.140], ["M9", 311.480, 146.340], ["M9", 311.480, 149.540], ["M9", 311.480, 152.740],
  ["M9", 318.680, 139.940], ["M9", 318.680, 143.140], ["M9", 318.680, 146.340], ["M9", 318.680, 149.540], ["M9", 318.680, 152.740],
  ["M9", 311.480, 189.940], ["M9", 311.480, 193.140], ["M9", 311.480, 196.340], ["M9", 311.480, 199.540], ["M9", 311.480, 202.740],
  ["M9", 318.680, 189.940], ["M9", 318.680, 193.140], ["M9", 318.680, 196.340], ["M9", 318.680, 199.540], ["M9", 318.680, 202.740],
  ["M9", 311.480, 239.940], ["M9", 311.480, 243.140], ["M9", 311.480, 246.340], ["M9", 311.480, 249.540], ["M9", 311.480, 252.740],
  ["M9", 318.680, 239.940], ["M9", 318.680, 243.140], ["M9", 318.680, 246.340], ["M9", 318.680, 249.540], ["M9", 318.680, 252.740],
  ["M9", 361.880, 39.940], ["M9", 361.880, 43.140], ["M9", 361.880, 46.340], ["M9", 361.880, 49.540], ["M9", 361.880, 52.740],
  ["M9", 369.080, 39.940], ["M9", 369.080, 43.140], ["M9", 369.080, 46.340], ["M9", 369.080, 49.540], ["M9", 369.080, 52.740],
  ["M9", 361.880, 89.940], ["M9", 361.880, 93.140], ["M9", 361.880, 96.340], ["M9", 361.880, 99.540], ["M9", 361.880, 102.740],
  ["M9", 369.080, 89.940], ["M9", 369.080, 93.140], ["M9", 369.080, 96.340], ["M9", 369.080, 99.540], ["M9", 369.080, 102.740],
  ["M9", 361.880, 139.940], ["M9", 361.880, 143.140], ["M9", 361.880, 146.340], ["M9", 361.880, 149.540], ["M9", 361.880, 152.740],
  ["M9", 369.080, 139.940], ["M9", 369.080, 143.140], ["M9", 369.080, 146.340], ["M9", 369.080, 149.540], ["M9", 369.080, 152.740],
  ["M9", 361.880, 189.940], ["M9", 361.880, 193.140], ["M9", 361.880, 196.340], ["M9", 361.880, 199.540], ["M9", 361.880, 202.740],
  ["M9", 369.080, 189.940], ["M9", 369.080, 193.140], ["M9", 369.080, 196.340], ["M9", 369.080, 199.540], ["M9", 369.080, 202.740],
  ["M9", 361.880, 239.940], ["M9", 361.880, 243.140], ["M9", 361.880, 246.340], ["M9", 361.880, 249.540], ["M9", 361.880, 252.740],
  ["M9", 369.080, 239.940], ["M9", 369.080, 243.140], ["M9", 369.080, 246.340], ["M9", 369.080, 249.540], ["M9", 369.080, 252.740],
  ["M9", 412.280, 39.940], ["M9", 412.280, 43.140], ["M9", 412.280, 46.340], ["M9", 412.280, 49.540], ["M9", 412.280, 52.740],
  ["M9", 419.480, 39.940], ["M9", 419.480, 43.140], ["M9", 419.480, 46.340], ["M9", 419.480, 49.540], ["M9", 419.480, 52.740],
  ["M9", 412.280, 89.940], ["M9", 412.280, 93.140], ["M9", 412.280, 96.340], ["M9", 412.280, 99.540], ["M9", 412.280, 102.740],
  ["M9", 419.480, 89.940], ["M9", 419.480, 93.140], ["M9", 419.480, 96.340], ["M9", 419.480, 99.540], ["M9", 419.480, 102.740],
  ["M9", 412.280, 139.940], ["M9", 412.280, 143.140], ["M9", 412.280, 146.340], ["M9", 412.280, 149.540], ["M9", 412.280, 152.740],
  ["M9", 419.480, 139.940], ["M9", 419.480, 143.140], ["M9", 419.480, 146.340], ["M9", 419.480, 149.540], ["M9", 419.480, 152.740],
  ["M9", 412.280, 189.940], ["M9", 412.280, 193.140], ["M9", 412.280, 196.340], ["M9", 412.280, 199.540], ["M9", 412.280, 202.740],
  ["M9", 419.480, 189.940], ["M9", 419.480, 193.140], ["M9", 419.480, 196.340], ["M9", 419.480, 199.540], ["M9", 419.480, 202.740],
  ["M9", 412.280, 239.940], ["M9", 412.280, 243.140], ["M9", 412.280, 246.340], ["M9", 412.280, 249.540], ["M9", 412.280, 252.740],
  ["M9", 419.480, 239.940], ["M9", 419.480, 243.140], ["M9", 419.480, 246.340], ["M9", 419.480, 249.540], ["M9", 419.480, 252.740],
  ["M9", 462.680, 39.940], ["M9", 462.680, 43.140], ["M9", 462.680, 46.340], ["M9", 462.680, 49.540], ["M9", 462.680, 52.740],
  ["M9", 469.880, 39.940], ["M9", 469.880, 43.140], ["M9", 469.880, 46.340], ["M9", 469.880, 49.540], ["M9", 469.880, 52.740],
  ["M9", 462.680, 89.940], ["M9", 462.680, 93.140], ["M9", 462.680, 96.340], ["M9", 462.680, 99.540], ["M9", 462.680, 102.740],
  ["M9", 469.880, 89.940], ["M9", 469.880, 93.140], ["M9", 469.880, 96.340], ["M9", 469.880, 99.540], ["M9", 469.880, 102.740],
  ["M9", 462.680, 139.940], ["M9", 462.680, 143.140], ["M9", 462.680, 146.340], ["M9", 462.680, 149.540], ["M9", 462.680, 152.740],
  ["M9", 469.880, 139.940], ["M9", 469.880, 143.140], ["M9", 469.880, 146.340], ["M9", 469.880, 149.540], ["M9", 469.880, 152.740],
  ["M9", 462.680, 189.940], ["M9", 462.680, 193.140], ["M9", 462.680, 196.340], ["M9", 462.680, 199.540], ["M9", 462.680, 202.740],
  ["M9", 469.880, 189.940], ["M9", 469.880, 193.140], ["M9", 469.880, 196.340], ["M9", 469.880, 199.540], ["M9", 469.880, 202.740],
  ["M9", 462.680, 239.940], ["M9", 462.680, 243.140], ["M9", 462.680, 246.340], ["M9", 462.680, 249.540], ["M9", 462.680, 252.740],
  ["M9", 469.880, 239.940], ["M9", 469.880, 243.140], ["M9", 469.880, 246.340], ["M9", 469.880, 249.540], ["M9", 469.880, 252.740],
  ["M9", 513.080, 39.940], ["M9", 513.080, 43.140], ["M9", 513.080, 46.340], ["M9", 513.080, 49.540], ["M9", 513.080, 52.740],
  ["M9", 520.280, 39.940], ["M9", 520.280, 43.140], ["M9", 520.280, 46.340], ["M9", 520.280, 49.540], ["M9", 520.280, 52.740],
  ["M9", 513.080, 89.940], ["M9", 513.080, 93.140], ["M9", 513.080, 96.340], ["M9", 513.080, 99.540], ["M9", 513.080, 102.740],
  ["M9", 520.280, 89.940], ["M9", 520.280, 93.140], ["M9", 520.280, 96.340], ["M9", 520.280, 99.540], ["M9", 520.280, 102.740],
  ["M9", 513.080, 139.940], ["M9", 513.080, 143.140], ["M9", 513.080, 146.340], ["M9", 513.080, 149.540], ["M9", 513.080, 152.740],
  ["M9", 520.280, 139.940], ["M9", 520.280, 143.140], ["M9", 520.280, 146.340], ["M9", 520.280, 149.540], ["M9", 520.280, 152.740],
  ["M9", 513.080, 189.940], ["M9", 513.080, 193.140], ["M9", 513.080, 196.340], ["M9", 513.080, 199.540], ["M9", 513.080, 202.740],
  ["M9", 520.280, 189.940], ["M9", 520.280, 193.140], ["M9", 520.280, 196.340], ["M9", 520.280, 199.540], ["M9", 520.280, 202.740],
  ["M9", 513.080, 239.940], ["M9", 513.080, 243.140], ["M9", 513.080, 246.340], ["M9", 513.080, 249.540], ["M9", 513.080, 252.740],
  ["M9", 520.280, 239.940], ["M9", 520.280, 243.140], ["M9", 520.280, 246.340], ["M9", 520.280, 249.540], ["M9", 520.280, 252.740],
]
sources.VSS = [
  ["M9", 42.080, 14.940], ["M9", 42.080, 18.140], ["M9", 42.080, 21.340], ["M9", 42.080, 24.540], ["M9", 42.080, 27.740],
  ["M9", 42.080, 64.940], ["M9", 42.080, 68.140], ["M9", 42.080, 71.340], ["M9", 42.080, 74.540], ["M9", 42.080, 77.740],
  ["M9", 42.080, 114.940], ["M9", 42.080, 118.140], ["M9", 42.080, 121.340], ["M9", 42.080, 124.540], ["M9", 42.080, 127.740],
  ["M9", 42.080, 164.940], ["M9", 42.080, 168.140], ["M9", 42.080, 171.340], ["M9", 42.080, 174.540], ["M9", 42.080, 177.740],
  ["M9", 42.080, 214.940], ["M9", 42.080, 218.140], ["M9", 42.080, 221.340], ["M9", 42.080, 224.540], ["M9", 42.080, 227.740],
  ["M9", 42.080, 264.940], ["M9", 42.080, 268.140], ["M9", 42.080, 271.340], ["M9", 42.080, 274.540], ["M9", 42.080, 277.740],
  ["M9", 85.280, 14.940], ["M9", 85.280, 18.140], ["M9", 85.280, 21.340], ["M9", 85.280, 24.540], ["M9", 85.280, 27.740],
  ["M9", 92.480, 14.940], ["M9", 92.480, 18.140], ["M9", 92.480, 21.340], ["M9", 92.480, 24.540], ["M9", 92.480, 27.740],
  ["M9", 85.280, 64.940], ["M9", 85.280, 68.140], ["M9", 85.280, 71.340], ["M9", 85.280, 74.540], ["M9", 85.280, 77.740],
  ["M9", 92.480, 64.940], ["M9", 92.480, 68.140], ["M9", 92.480, 71.340], ["M9", 92.480, 74.540], ["M9", 92.480, 77.740],
  ["M9", 85.280, 114.940], ["M9", 85.280, 118.140], ["M9", 85.280, 121.340], ["M9", 85.280, 124.540], ["M9", 85.280, 127.740],
  ["M9", 92.480, 114.940], ["M9", 92.480, 118.140], ["M9", 92.480, 121.340], ["M9", 92.480, 124.540], ["M9", 92.480, 127.740],
  ["M9", 85.280, 164.940], ["M9", 85.280, 168.140], ["M9", 85.280, 171.340], ["M9", 85.280, 174.540], ["M9", 85.280, 177.740],
  ["M9", 92.480, 164.940], ["M9", 92.480, 168.140], ["M9", 92.480, 171.340], ["M9", 92.480, 174.540], ["M9", 92.480, 177.740],
  ["M9", 85.280, 214.940], ["M9", 85.280, 218.140], ["M9", 85.280, 221.340], ["M9", 85.280, 224.540], ["M9", 85.280, 227.740],
  ["M9", 92.480, 214.940], ["M9", 92.480, 218.140], ["M9", 92.480, 221.340], ["M9", 92.480, 224.540], ["M9", 92.480, 227.740],
  ["M9", 85.280, 264.940], ["M9", 85.280, 268.140], ["M9", 85.280, 271.340], ["M9", 85.280, 274.540], ["M9", 85.280, 277.740],
  ["M9", 92.480, 264.940], ["M9", 92.480, 268.140], ["M9", 92.480, 271.340], ["M9", 92.480, 274.540], ["M9", 92.480, 277.740],
  ["M9", 135.680, 14.940], ["M9", 135.680, 18.140], ["M9", 135.680, 21.340], ["M9", 135.680, 24.540], ["M9", 135.680, 27.740],
  ["M9", 142.880, 14.940], ["M9", 142.880, 18.140], ["M9", 142.880, 21.340], ["M9", 142.880, 24.540], ["M9", 142.880, 27.740],
  ["M9", 135.680, 64.940], ["M9", 135.680, 68.140], ["M9", 135.680, 71.340], ["M9", 135.680, 74.540], ["M9", 135.680, 77.740],
  ["M9", 142.880, 64.940], ["M9", 142.880, 68.140], ["M9", 142.880, 71.340], ["M9", 142.880, 74.540], ["M9", 142.880, 77.740],
  ["M9", 135.680, 114.940], ["M9", 135.680, 118.140], ["M9", 135.680, 121.340], ["M9", 135.680, 124.540], ["M9", 135.680, 127.740],
  ["M9", 142.880, 114.940], ["M9", 142.880, 118.140], ["M9", 142.880, 121.340], ["M9", 142.880, 124.540], ["M9", 142.880, 127.740],
  ["M9", 135.680, 164.940], ["M9", 135.680, 168.140], ["M9", 135.680, 171.340], ["M9", 135.680, 174.540], ["M9", 135.680, 177.740],
  ["M9", 142.880, 164.940], ["M9", 142.880, 168.140], ["M9", 142.880, 171.340], ["M9", 142.880, 174.540], ["M9", 142.880, 177.740],
  ["M9", 135.680, 214.940], ["M9", 135.680, 218.140], ["M9", 135.680, 221.340], ["M9", 135.680, 224.540], ["M9", 135.680, 227.740],
  ["M9", 142.880, 214.940], ["M9", 142.880, 218.140], ["M9", 142.880, 221.340], ["M9", 142.880, 224.540], ["M9", 142.880, 227.740],
  ["M9", 135.680, 264.940], ["M9", 135.680, 268.140], ["M9", 135.680, 271.340], ["M9", 135.680, 274.540], ["M9", 135.680, 277.740],
  ["M9", 142.880, 264.940], ["M9", 142.880, 268.140], ["M9", 142.880, 271.340], ["M9", 142.880, 274.540], ["M9", 142.880, 277.740],
  ["M9", 186.080, 14.940], ["M9", 186.080, 18.140], ["M9", 186.080, 21.340], ["M9", 186.080, 24.540], ["M9", 186.080, 27.740],
  ["M9", 193.280, 14.940], ["M9", 193.280, 18.140], ["M9", 193.280, 21.340], ["M9", 193.280, 24.540], ["M9", 193.280, 27.740],
  ["M9", 186.080, 64.940], ["M9", 186.080, 68.140], ["M9", 186.080, 71.340], ["M9", 186.080, 74.540], ["M9", 186.080, 77.740],
  ["M9", 193.280, 64.940], ["M9", 193.280, 68.140], ["M9", 193.280, 71.340], ["M9", 193.280, 74.540], ["M9", 193.280, 77.740],
  ["M9", 186.080, 114.940], ["M9", 186.080, 118.140], ["M9", 186.080, 121.340], ["M9", 186.080, 124.540], ["M9", 186.080, 127.740],
  ["M9", 193.280, 114.940], ["M9", 193.280, 118.140], ["M9", 193.280, 121.340], ["M9", 193.280, 124.540], ["M9", 193.280, 127.740],
  ["M9", 186.080, 164.940], ["M9", 186.080, 168.140], ["M9", 186.080, 171.340], ["M9", 186.080, 174.540], ["M9", 186.080, 177.740],
  ["M9", 193.280, 164.940], ["M9", 193.280, 168.140], ["M9", 193.280, 171.340], ["M9", 193.280, 174.540], ["M9", 193.280, 177.740],
  ["M9", 186.080, 214.940], ["M9", 186.080, 218.140], ["M9", 186.080, 221.340], ["M9", 186.080, 224.540], ["M9", 186.080, 227.740],
  ["M9", 193.280, 214.940], ["M9", 193.280, 218.140], ["M9", 193.280, 221.340], ["M9", 193.280, 224.540], ["M9", 193.280, 227.740],
  ["M9", 186.080, 264.940], ["M9", 186.080, 268.140], ["M9", 186.080, 271.340], ["M9", 186.080, 274.540], ["M9", 186.080, 277.740],
  ["M9", 193.280, 264.940], ["M9", 193.280, 268.140], ["M9", 193.280, 271.340], ["M9", 193.280, 274.540], ["M9", 193.280, 277.740],
  ["M9", 236.480, 14.940], ["M9", 236.480, 18.140], ["M9", 236.480, 21.340], ["M9", 236.480, 24.540], ["M9", 236.480, 27.740],
  ["M9", 243.680, 14.940], ["M9", 243.680, 18.140], ["M9", 243.680, 21.340], ["M9", 243.680, 24.540], ["M9", 243.680, 27.740],
  ["M9", 236.480, 64.940], ["M9", 236.480, 68.140], ["M9", 236.480, 71.340], ["M9", 236.480, 74.540], ["M9", 236.480, 77.740],
  ["M9", 243.680, 64.940], ["M9", 243.680, 68.140], ["M9", 243.680, 71.340], ["M9", 243.680, 74.540], ["M9", 243.680, 77.740],
  ["M9", 236.480, 114.940], ["M9", 236.480, 118.140], ["M9", 236.480, 121.340], ["M9", 236.480, 124.540], ["M9", 236.480, 127.740],
  ["M9", 243.680, 114.940], ["M9", 243.680, 118.140], ["M9", 243.680, 121.340], ["M9", 243.680, 124.540], ["M9", 243.680, 127.740],
  ["M9", 236.480, 164.940], ["M9", 236.480, 168.140], ["M9", 236.480, 171.340], ["M9", 236.480, 174.540], ["M9", 236.480, 177.740],
  ["M9", 243.680, 164.940], ["M9", 243.680, 168.140], ["M9", 243.680, 171.340], ["M9", 243.680, 174.540], ["M9", 243.680, 177.740],
  ["M9", 236.480, 214.940], ["M9", 236.480, 218.140], ["M9", 236.480, 221.340], ["M9", 236.480, 224.540], ["M9", 236.480, 227.740],
  ["M9", 243.680, 214.940], ["M9", 243.680, 218.140], ["M9", 243.680, 221.340], ["M9", 243.680, 224.540], ["M9", 243.680, 227.740],
  ["M9", 236.480, 264.940], ["M9", 236.480, 268.140], ["M9", 236.480, 271.340], ["M9", 236.480, 274.540], ["M9", 236.480, 277.740],
  ["M9", 243.680, 264.940], ["M9", 243.680, 268.140], ["M9", 243.680, 271.340], ["M9", 243.680, 274.540], ["M9", 243.680, 277.740],
  ["M9", 286.880, 14.940], ["M9", 286.880, 18.140], ["M9", 286.880, 21.340], ["M9", 286.880, 24.540], ["M9", 286.880, 27.740],
  ["M9", 294.080, 14.940], ["M9", 294.080, 18.140], ["M9", 294.080, 21.340], ["M9", 294.080, 24.540], ["M9", 294.080, 27.740],
  ["M9", 286.880, 64.940], ["M9", 286.880, 68.140], ["M9", 286.880, 71.340], ["M9", 286.880, 74.540], ["M9", 286.880, 77.740],
  ["M9", 294.080, 64.940], ["M9", 294.080, 68.140], ["M9", 294.080, 71.340], ["M9", 294.080, 74.540], ["M9", 294.080, 77.740],
  ["M9", 286.880, 114.940], ["M9", 286.880, 118.140], ["M9", 286.880, 121.340], ["M9", 286.880, 124.540], ["M9", 286.880, 127.740],
  ["M9", 294.080, 114.940], ["M9", 294.080, 118.140], ["M9", 294.080, 121.340], ["M9", 294.080, 124.540], ["M9", 294.080, 127.740],
  ["M9", 286.880, 164.940], ["M9", 286.880, 168.140], ["M9", 286.880, 171.340], ["M9", 286.880, 174.540], ["M9", 286.880, 177.740],
  ["M9", 294.080, 164.940], ["M9", 294.080, 168.140], ["M9", 294.080, 171.340], ["M9", 294.080, 174.540], ["M9", 294.080, 177.740],
  ["M9", 286.880, 214.940], ["M9", 286.880, 218.140], ["M9", 286.880, 221.340], ["M9", 286.880, 224.540], ["M9", 286.880, 227.740],
  ["M9", 294.080, 214.940], ["M9", 294.080, 218.140], ["M9", 294.080, 221.340], ["M9", 294.080, 224.540], ["M9", 294.080, 227.740],
  ["M9", 286.880, 264.940], ["M9", 286.880, 268.140], ["M9", 286.880, 271.340], ["M9", 286.880, 274.540], ["M9", 286.880, 277.740],
  ["M9", 294.080, 264.940], ["M9", 294.080, 268.140], ["M9", 294.080, 271.340], ["M9", 294.080, 274.540], ["M9", 294.080, 277.740],
  ["M9", 337.280, 14.940], ["M9", 337.280, 18.140], ["M9", 337.280, 21.340], ["M9", 337.280, 24.540], ["M9", 337.280, 27.740],
  ["M9", 344.480, 14.940], ["M9", 344.480, 18.140], ["M9", 344.480, 21.340], ["M9", 344.480, 24.540], ["M9", 344.480, 27.740],
  ["M9", 337.280, 64.940], ["M9", 337.280, 68.140], ["M9", 337.280, 71.340], ["M9", 337.280, 74.540], ["M9", 337.280, 77.740],
  ["M9", 344.480, 64.940], ["M9", 344.480, 68.140], ["M9", 344.480, 71.340], ["M9", 344.480, 74.540], ["M9", 344.480, 77.740],
  ["M9", 337.280, 114.940], ["M9", 337.280, 118.140], ["M9", 337.280, 121.340], ["M9", 337.280, 124.540], ["M9", 337.280, 127.740],
  ["M9", 344.480, 114.940], ["M9", 344.480, 118.140], ["M9", 344.480, 121.340], ["M9", 344.480, 124.540], ["M9", 344.480, 127.740],
  ["M9", 337.280, 164.940], ["M9", 337.280, 168.140], ["M9", 337.280, 171.340], ["M9", 337.280, 174.540], ["M9", 337.280, 177.740],
  ["M9", 344.480, 164.940], ["M9", 344.480, 168.140], ["M9", 344.480, 171.340], ["M9", 344.480, 174.540], ["M9", 344.480, 177.740],
  ["M9", 337.280, 214.940], ["M9", 337.280, 218.140], ["M9", 337.280, 221.340], ["M9", 337.280, 224.540], ["M9", 337.280, 227.740],
  ["M9", 344.480, 214.940], ["M9", 344.480, 218.140], ["M9", 344.480, 221.340], ["M9", 344.480, 224.540], ["M9", 344.480, 227.740],
  ["M9", 337.280, 264.940], ["M9", 337.280, 268.140], ["M9", 337.280, 271.340], ["M9", 337.280, 274.540], ["M9", 337.280, 277.740],
  ["M9", 344.480, 264.940], ["M9", 344.480, 268.140], ["M9", 344.480, 271.340], ["M9", 344.480, 274.540], ["M9", 344.480, 277.740],
  ["M9", 387.680, 14.940], ["M9", 387.680, 18.140], ["M9", 387.680, 21.340], ["M9", 387.680, 24.540], ["M9", 387.680, 27.740],
  ["M9", 394.880, 14.940], ["M9", 394.880, 18.140], ["M9", 394.880, 21.340], ["M9", 394.880, 24.540], ["M9", 394.880, 27.740],
  ["M9", 387.680, 64.940], ["M9", 387.680, 68.140], ["M9", 387.680, 71.340], ["M9", 387.680, 74.540], ["M9", 387.680, 77.740],
  ["M9", 394.880, 64.940], ["M9", 394.880, 68.140], ["M9", 394.880, 71.340], ["M9", 394.880, 74.540], ["M9", 394.880, 77.740],
  ["M9", 387.680, 114.940], ["M9", 387.680, 118.140], ["M9", 387.680, 121.340], ["M9", 387.680, 124.540], ["M9", 387.680, 127.740],
  ["M9", 394.880, 114.940], ["M9", 394.880, 118.140], ["M9", 394.880, 121.340], ["M9", 394.880, 124.540], ["M9", 394.880, 127.740],
  ["M9", 387.680, 164.940], ["M9", 387.680, 168.140], ["M9", 387.680, 171.340], ["M9", 387.680, 174.540], ["M9", 387.680, 177.740],
  ["M9", 394.880, 164.940], ["M9", 394.880, 168.140], ["M9", 394.880, 171.340], ["M9", 394.880, 174.540], ["M9", 394.880, 177.740],
  ["M9", 387.680, 214.940], ["M9", 387.680, 218.140], ["M9", 387.680, 221.340], ["M9", 387.680, 224.540], ["M9", 387.680, 227.740],
  ["M9", 394.880, 214.940], ["M9", 394.880, 218.140], ["M9", 394.880, 221.340], ["M9", 394.880, 224.540], ["M9", 394.880, 227.740],
  ["M9", 387.680, 264.940], ["M9", 387.680, 268.140], ["M9", 387.680, 271.340], ["M9", 387.680, 274.540], ["M9", 387.680, 277.740],
  ["M9", 394.880, 264.940], ["M9", 394.880, 268.140], ["M9", 394.880, 271.340], ["M9", 394.880, 274.540], ["M9", 394.880, 277.740],
  ["M9", 438.080, 14.940], ["M9", 438.080, 18.140], ["M9", 438.080, 21.340], ["M9", 438.080, 24.540], ["M9", 438.080, 27.740],
  ["M9", 445.280, 14.940], ["M9", 445.280, 18.140], ["M9", 445.280, 21.340], ["M9", 445.280, 24.540], ["M9", 445.280, 27.740],
  ["M9", 438.080, 64.940], ["M9", 438.080, 68.140], ["M9", 438.080, 71.340], ["M9", 438.080, 74.540], ["M9", 438.080, 77.740],
  ["M9", 445.280, 64.940], ["M9", 445.280, 68.140], ["M9", 445.280, 71.340], ["M9", 445.280, 74.540], ["M9", 445.280, 77.740],
  ["M9", 438.080, 114.940], ["M9", 438.080, 118.140], ["M9", 438.080, 121.340], ["M9", 438.080, 124.540], ["M9", 438.080, 127.740],
  ["M9", 445.280, 114.940], ["M9", 445.280, 118.140], ["M9", 445.280, 121.340], ["M9", 445.280, 124.540], ["M9", 445.280, 127.740],
  ["M9", 438.080, 164.940], ["M9", 438.080, 168.140], ["M9", 438.080, 171.340], ["M9", 438.080, 174.540], ["M9", 438.080, 177.740],
  ["M9", 445.280, 164.940], ["M9", 445.280, 168.140], ["M9", 445.280, 171.340], ["M9", 445.280, 174.540], ["M9", 445.280, 177.740],
  ["M9", 438.080, 214.940], ["M9", 438.080, 218.140], ["M9", 438.080, 221.340], ["M9", 438.080, 224.540], ["M9", 438.080, 227.740],
  ["M9", 445.280, 214.940], ["M9", 445.280, 218.140], ["M9", 445.280, 221.340], ["M9", 445.280, 224.540], ["M9", 445.280, 227.740],
  ["M9", 438.080, 264.940], ["M9", 438.080, 268.140], ["M9", 438.080, 271.340], ["M9", 438.080, 274.540], ["M9", 438.080, 277.740],
  ["M9", 445.280, 264.940], ["M9", 445.280, 268.140], ["M9", 445.280, 271.340], ["M9", 445.280, 274.540], ["M9", 445.280, 277.740],
  ["M9", 488.480, 14.940], ["M9", 488.480, 18.140], ["M9", 488.480, 21.340], ["M9", 488.480, 24.540], ["M9", 488.480, 27.740],
  ["M9", 495.680, 14.940], ["M9", 495.680, 18.140], ["M9", 495.680, 21.340], ["M9", 495.680, 24.540], ["M9", 495.680, 27.740],
  ["M9", 488.480, 64.940], ["M9", 488.480, 68.140], ["M9", 488.480, 71.340], ["M9", 488.480, 74.540], ["M9", 488.480, 77.740],
  ["M9", 495.680, 64.940], ["M9", 495.680, 68.140], ["M9", 495.680, 71.340], ["M9", 495.680, 74.540], ["M9", 495.680, 77.740],
  ["M9", 488.480, 114.940], ["M9", 488.480, 118.140], ["M9", 488.480, 121.340], ["M9", 488.480, 124.540], ["M9", 488.480, 127.740],
  ["M9", 495.680, 114.940], ["M9", 495.680, 118.140], ["M9", 495.680, 121.340], ["M9", 495.680, 124.540], ["M9", 495.680, 127.740],
  ["M9", 488.480, 164.940], ["M9", 488.480, 168.140], ["M9", 488.480, 171.340], ["M9", 488.480, 174.540], ["M9", 488.480, 177.740],
  ["M9", 495.680, 164.940], ["M9", 495.680, 168.140], ["M9", 495.680, 171.340], ["M9", 495.680, 174.540], ["M9", 495.680, 177.740],
  ["M9", 488.480, 214.940], ["M9", 488.480, 218.140], ["M9", 488.480, 221.340], ["M9", 488.480, 224.540], ["M9", 488.480, 227.740],
  ["M9", 495.680, 214.940], ["M9", 495.680, 218.140], ["M9", 495.680, 221.340], ["M9", 495.680, 224.540], ["M9", 495.680, 227.740],
  ["M9", 488.480, 264.940], ["M9", 488.480, 268.140], ["M9", 488.480, 271.340], ["M9", 488.480, 274.540], ["M9", 488.480, 277.740],
  ["M9", 495.680, 264.940], ["M9", 495.680, 268.140], ["M9", 495.680, 271.340], ["M9", 495.680, 274.540], ["M9", 495.680, 277.740],
]
# END sources
