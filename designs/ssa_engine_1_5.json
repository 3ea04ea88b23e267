{
 "top": "ssa_engine",
 "files": [
  "build/release_1_5/rtl/ssa_tile.v",
  "build/release_1_5/rtl/ssa_pe.v",
  "build/release_1_5/rtl/booth_encode.v",
  "build/release_1_5/rtl/clock_gate.v",
  "build/release_1_5/rtl/sync_2ff.v",
  "build/release_1_5/rtl/ring_shifter.v",
  "build/release_1_5/rtl/ring_core_port.v",
  "build/release_1_5/rtl/ssa_ring.v",
  "build/release_1_5/rtl/result_fifo.v",
  "build/release_1_5/rtl/sram_acc.v",
  "build/release_1_5/rtl/ssa_accum.v",
  "build/release_1_5/rtl/sram_act.v",
  "build/release_1_5/rtl/sram_wgt.v",
  "build/release_1_5/rtl/stream_skid.v",
  "build/release_1_5/rtl/feeder_band.v",
  "build/release_1_5/rtl/ssa_feeder.v",
  "build/release_1_5/rtl/ssa_loader.v",
  "build/release_1_5/rtl/tag_delay.v",
  "build/release_1_5/rtl/ssa_sequencer.v",
  "build/release_1_5/rtl/ssa_engine.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.667,
   "target_ns": 0.667
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ssa_engine_tb",
  "files": [
   "build/release_1_5/model/ssa_model_pkg.sv",
   "build/release_1_5/tb/ssa_stimulus_pkg.sv",
   "build/release_1_5/tb/ssa_backdoor_pkg.sv",
   "build/release_1_5/tb/ssa_engine_tb.sv"
  ],
  "inc": [
   "build/release_1_5/tb"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=boundaries",
   "+test=saturate",
   "+test=framing",
   "+test=drain",
   "+test=stalls",
   "+test=resets",
   "+test=transfer",
   "+test=config",
   "+test=throughput",
   "+test=acc_sat",
   "+test=clear"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "build/release_1_5/model/ssa_model_pkg.sv",
 "macros": [
  "ssa_tile",
  "fakeram7_256x256",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/release_1_5/ssa_engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_macs_per_cycle",
  "claimed": 384
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
