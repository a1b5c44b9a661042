{
 "top": "pbd",
 "files": [
  "rtl/pbd.sv",
  "rtl/pbd_beat_planner.sv",
  "rtl/pbd_carry_save_tree.sv",
  "rtl/pbd_cdc_receive.sv",
  "rtl/pbd_cdc_send.sv",
  "rtl/pbd_clock_gate.sv",
  "rtl/pbd_core_ctrl.sv",
  "rtl/pbd_decode_back.sv",
  "rtl/pbd_decode_front.sv",
  "rtl/pbd_fetch.sv",
  "rtl/pbd_fetcher.sv",
  "rtl/pbd_header_parser.sv",
  "rtl/pbd_leading_zeros.sv",
  "rtl/pbd_normalize.sv",
  "rtl/pbd_predict.sv",
  "rtl/pbd_prefix_adder.sv",
  "rtl/pbd_prefix_sum.sv",
  "rtl/pbd_regs.sv",
  "rtl/pbd_reset_sync.sv",
  "rtl/pbd_stage_ram.sv",
  "rtl/pbd_staging.sv",
  "rtl/pbd_store.sv",
  "rtl/pbd_store_ram.sv",
  "rtl/pbd_sync.sv",
  "rtl/pbd_tag_array.sv",
  "rtl/pbd_transpose.sv",
  "rtl/pbd_unpacker.sv",
  "rtl/pbd_vertex_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "pbd_tb",
  "files": [
   "tb/pbd_model_pkg.sv",
   "tb/pbd_scoreboard_pkg.sv",
   "tb/pbd_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=wide",
   "+test=header",
   "+test=slots",
   "+test=redecode,redecode_stalled",
   "+test=flush",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=stop",
   "+test=backpressure"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "tb/pbd_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pbd_func.sdc",
   "constraints/pbd_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_decode_vertices_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}