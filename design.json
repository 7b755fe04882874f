{
 "top": "lmm",
 "files": [
  "rtl/lmm.v",
  "rtl/lmm_assembler.v",
  "rtl/lmm_async_fifo.v",
  "rtl/lmm_clock_gate.v",
  "rtl/lmm_factor_store.v",
  "rtl/lmm_interp.v",
  "rtl/lmm_lane.v",
  "rtl/lmm_lane_routing.v",
  "rtl/lmm_lane_schedule.v",
  "rtl/lmm_lanes.v",
  "rtl/lmm_recip.v",
  "rtl/lmm_refactor.v",
  "rtl/lmm_refactor_schedule.v",
  "rtl/lmm_refactor_seed.v",
  "rtl/lmm_regs.v",
  "rtl/lmm_reset_sync.v",
  "rtl/lmm_ring.v",
  "rtl/lmm_ring_exec.v",
  "rtl/lmm_ring_link.v",
  "rtl/lmm_ring_outstanding.v",
  "rtl/lmm_ring_parser.v",
  "rtl/lmm_ring_responder.v",
  "rtl/lmm_sram_256x32.v",
  "rtl/lmm_sram_512x32.v",
  "rtl/lmm_step_sequencer.v",
  "rtl/lmm_sync.v",
  "rtl/lmm_tracker.v",
  "rtl/lmm_write_arbiter.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.0,
   "target_ns": 12.0
  },
  {
   "port": "ring_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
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
  "top": "lmm_tb",
  "files": [
   "model/lmm_model.sv",
   "tb/lmm_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=closed_loop",
   "+test=handoff +then=late_inputs",
   "+test=table_miss +then=handoff_chain",
   "+test=ring_collide",
   "+test=pivots",
   "+test=backpressure",
   "+test=forward +then=reset_restart",
   "+test=reset_engine +then=reset_access",
   "+test=reset_ring",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
   "+test=track_ends +then=handoff_wait"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/lmm_model.sv",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/lmm.sdc"
  ]
 },
 "goal": {
  "figure": "bench_step_cycles",
  "claimed": 75
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}