{
 "top": "ssa_tile",
 "files": [
  "rtl/ssa_tile.v",
  "rtl/ssa_pe.v",
  "rtl/booth_encode.v",
  "rtl/clock_gate.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  }
 ],
 "reset": null,
 "bench": {
  "top": "ssa_engine_tb",
  "files": [
   "rtl/sync_2ff.v",
   "rtl/ring_shifter.v",
   "rtl/ring_core_port.v",
   "rtl/ssa_ring.v",
   "rtl/result_fifo.v",
   "rtl/sram_acc.v",
   "rtl/ssa_accum.v",
   "rtl/sram_act.v",
   "rtl/sram_wgt.v",
   "rtl/stream_skid.v",
   "rtl/feeder_band.v",
   "rtl/ssa_feeder.v",
   "rtl/ssa_loader.v",
   "rtl/tag_delay.v",
   "rtl/ssa_sequencer.v",
   "rtl/ssa_engine.v",
   "model/ssa_model_pkg.sv",
   "tb/ssa_stimulus_pkg.sv",
   "tb/ssa_backdoor_pkg.sv",
   "tb/ssa_engine_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "seconds": 40,
  "instance": "dut.gen_row[0].gen_side[0].u_tile",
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
   "+test=throughput"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/ssa_model_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ssa_tile_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
