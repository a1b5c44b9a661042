{
 "top": "pbd",
 "files": [
  "build/eco/l2_bubble/rtl/pbd.sv",
  "build/eco/l2_bubble/rtl/pbd_beat_planner.sv",
  "build/eco/l2_bubble/rtl/pbd_carry_save_tree.sv",
  "build/eco/l2_bubble/rtl/pbd_cdc_receive.sv",
  "build/eco/l2_bubble/rtl/pbd_cdc_send.sv",
  "build/eco/l2_bubble/rtl/pbd_clock_gate.sv",
  "build/eco/l2_bubble/rtl/pbd_core_ctrl.sv",
  "build/eco/l2_bubble/rtl/pbd_decode_back.sv",
  "build/eco/l2_bubble/rtl/pbd_decode_front.sv",
  "build/eco/l2_bubble/rtl/pbd_fetch.sv",
  "build/eco/l2_bubble/rtl/pbd_fetcher.sv",
  "build/eco/l2_bubble/rtl/pbd_header_parser.sv",
  "build/eco/l2_bubble/rtl/pbd_l2_bubble.sv",
  "build/eco/l2_bubble/rtl/pbd_leading_zeros.sv",
  "build/eco/l2_bubble/rtl/pbd_normalize.sv",
  "build/eco/l2_bubble/rtl/pbd_predict.sv",
  "build/eco/l2_bubble/rtl/pbd_prefix_adder.sv",
  "build/eco/l2_bubble/rtl/pbd_prefix_sum.sv",
  "build/eco/l2_bubble/rtl/pbd_regs.sv",
  "build/eco/l2_bubble/rtl/pbd_reset_sync.sv",
  "build/eco/l2_bubble/rtl/pbd_stage_ram.sv",
  "build/eco/l2_bubble/rtl/pbd_staging.sv",
  "build/eco/l2_bubble/rtl/pbd_store.sv",
  "build/eco/l2_bubble/rtl/pbd_store_ram.sv",
  "build/eco/l2_bubble/rtl/pbd_sync.sv",
  "build/eco/l2_bubble/rtl/pbd_tag_array.sv",
  "build/eco/l2_bubble/rtl/pbd_transpose.sv",
  "build/eco/l2_bubble/rtl/pbd_unpacker.sv",
  "build/eco/l2_bubble/rtl/pbd_vertex_queue.sv"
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