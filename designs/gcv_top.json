{
 "top": "gcv_top",
 "files": [
  "rtl/gcv_pkg.sv",
  "rtl/gcv_top.sv",
  "rtl/gcv_front.sv",
  "rtl/gcv_tap.sv",
  "rtl/gcv_repeater.sv",
  "rtl/gcv_order.sv",
  "rtl/gcv_merge.sv",
  "rtl/gcv_fetch.sv",
  "rtl/gcv_notice.sv",
  "rtl/gcv_reset_pipe.sv",
  "rtl/gcv_reset_sync.sv",
  "rtl/gcv_sram_order.sv",
  "rtl/gcv_top_regs.sv",
  "rtl/gcv_bank.sv",
  "rtl/gcv_queue.sv",
  "rtl/gcv_lane.sv",
  "rtl/gcv_tags.sv",
  "rtl/gcv_pending.sv",
  "rtl/gcv_fill.sv",
  "rtl/gcv_sram_arb.sv",
  "rtl/gcv_rob.sv",
  "rtl/gcv_ecc_enc.sv",
  "rtl/gcv_ecc_dec.sv",
  "rtl/gcv_bank_regs.sv",
  "rtl/gcv_ring_node.sv",
  "rtl/gcv_sram_map.sv",
  "rtl/gcv_clock_gate.sv",
  "rtl/gcv_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "spec": "doc/spec.rst",
 "model": "tb/gcv_ref_model.sv",
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": []
 },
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
  "top": "gcv_tb",
  "files": [
   "tb/gcv_tb_pkg.sv",
   "tb/gcv_summary_source.sv",
   "tb/gcv_notice_source.sv",
   "tb/gcv_map_memory.sv",
   "tb/gcv_reloc_sink.sv",
   "tb/gcv_ring_master.sv",
   "tb/gcv_ref_model.sv",
   "tb/gcv_sequencer.sv",
   "tb/gcv_tb.sv"
  ],
  "inc": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random +seed=2",
   "+test=misses +seed=3",
   "+test=victim_ends +seed=4",
   "+test=notices +seed=5",
   "+test=errors +seed=6",
   "+test=backpressure +seed=7",
   "+test=ring +seed=8",
   "+test=reset_core +seed=9",
   "+test=reset_ring +seed=10",
   "+test=reset_both +seed=11 +verilator+rand+reset+2",
   "+test=reset_sweep +seed=12"
  ]
 },
 "macros": [
  "fakeregfile_128x64",
  "fakeram_256x128",
  "gcv_bank"
 ],
 "flow": {
  "config": "flow/gcv_top/config.mk",
  "sdc": [
   "constraints/gcv_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_beats_per_kcycle",
  "claimed": null
 }
}
