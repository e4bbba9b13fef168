{
 "top": "quena_pfe",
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
  "rtl/pfe_tile.sv",
  "rtl/pfe_sync.sv",
  "rtl/pfe_reset_sync.sv",
  "rtl/pfe_coeff_ram.sv",
  "rtl/pfe_sum_ram.sv",
  "rtl/pfe_lane_queue.sv",
  "rtl/pfe_dispatch.sv",
  "rtl/pfe_gather_mask.sv",
  "rtl/pfe_gather_pair.sv",
  "rtl/pfe_gather_lane.sv",
  "rtl/pfe_gather.sv",
  "rtl/pfe_scatter.sv",
  "rtl/pfe_owner_bank.sv",
  "rtl/pfe_export.sv",
  "rtl/pfe_registers.sv",
  "rtl/pfe_box_stage.sv",
  "rtl/pfe_ring_node.sv",
  "rtl/quena_pfe.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9375,
   "target_ns": 0.9375
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "quena_pfe_tb",
  "files": [
   "tb/quena_pfe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=restraint",
   "+test=slots",
   "+test=ring +seed=3",
   "+test=owner_row",
   "+test=scatter",
   "+test=core_reset +seed=4",
   "+test=ring_reset +seed=5",
   "+test=reset_min +seed=6",
   "+test=load_stopped"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/pfe_arith.py",
 "macros": [
  "fakeram7_256x34",
  "fakeregfile_128x64",
  "pfe_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/quena_pfe/config.mk",
  "sdc": [
   "constraints/quena_pfe.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sustained_pairs_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
