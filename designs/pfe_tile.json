{
 "top": "pfe_tile",
 "files": [
  "rtl/pfe_pkg.sv",
  "rtl/pfe_math_pkg.sv",
  "rtl/pfe_clock_gate.sv",
  "rtl/pfe_tile_table_rom.sv",
  "rtl/pfe_tile_input.sv",
  "rtl/pfe_tile_square_rows.sv",
  "rtl/pfe_tile_geometry.sv",
  "rtl/pfe_tile_table.sv",
  "rtl/pfe_tile_interp_round.sv",
  "rtl/pfe_tile_interp_rows.sv",
  "rtl/pfe_tile_interp.sv",
  "rtl/pfe_tile_scale_rows.sv",
  "rtl/pfe_tile_scale.sv",
  "rtl/pfe_tile_vector.sv",
  "rtl/pfe_tile_slots.sv",
  "rtl/pfe_tile_control.sv",
  "rtl/pfe_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "pfe_tile_tb",
  "files": [
   "tb/pfe_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=stream",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=extreme +seed=3",
   "+test=reset +seed=4"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/pfe_arith.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/pfe_tile/config.mk",
  "sdc": [
   "constraints/pfe_tile.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}