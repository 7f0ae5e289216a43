{
 "top": "helvetios_rq",
 "files": [
  "rtl/helvetios_rq_pkg.sv",
  "rtl/axi_master.sv",
  "rtl/axi_send_register.sv",
  "rtl/bit_synchronizer.sv",
  "rtl/carry_save_multiplier.sv",
  "rtl/clock_gate.sv",
  "rtl/drift_coefficient_store.sv",
  "rtl/error_coefficient_store.sv",
  "rtl/error_writeback.sv",
  "rtl/forward_dct.sv",
  "rtl/handshake_crossing.sv",
  "rtl/helvetios_rq.sv",
  "rtl/inverse_dct.sv",
  "rtl/level_input.sv",
  "rtl/level_output.sv",
  "rtl/macroblock_sequencer.sv",
  "rtl/matrix_store.sv",
  "rtl/motion_compensation.sv",
  "rtl/prediction_lane.sv",
  "rtl/reciprocal.sv",
  "rtl/register_ring.sv",
  "rtl/requantizer.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/ring_node.sv",
  "rtl/scan_order.sv",
  "rtl/serial_multiplier.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_512x64.sv",
  "rtl/transform_engine.sv",
  "rtl/transform_multiplier.sv",
  "rtl/transpose_store.sv",
  "rtl/vector_window_check.sv",
  "rtl/window_fill.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.51,
   "target_ns": 8.51
  },
  {
   "port": "ring_clk",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "rst_n",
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
  "top": "helvetios_rq_tb",
  "files": [
   "tb/input_link_driver.sv",
   "tb/output_link_monitor.sv",
   "tb/axi_memory_model.sv",
   "tb/ring_controller.sv",
   "tb/port_protocol_checker.sv",
   "tb/helvetios_rq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=matrix_programs +seed=8",
   "+test=alternate_scan",
   "+test=ready_drops +seed=1",
   "+test=field_picture +seed=2",
   "+test=core_reset +seed=3",
   "+test=ring_reset +seed=4",
   "+test=matrices +seed=5",
   "+test=edges +seed=6",
   "+test=slverr +seed=7",
   "+test=backpressure +seed=9",
   "+test=format_error +seed=10"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/helvetios_rq.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mb_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Microwatt FPU integer division commit",
   "qfp32 divider source"
  ]
 }
}