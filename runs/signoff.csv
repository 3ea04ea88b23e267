name,figure,value
ssa_engine,bench_macs_per_cycle,384
ssa_engine,bench_macs_per_cycle_n128_resident,384
ssa_engine,bench_macs_per_cycle_n128_streamed,383
ssa_engine,cell_area_um2,10097.1
ssa_engine,core_area_um2,104288
ssa_engine,die_area_um2,105728
ssa_engine,excepted_endpoints,248
ssa_engine,exceptions,10
ssa_engine,hold_slack_ns,0.001827
ssa_engine,max_delays_ns,0.709
ssa_engine,period_ns,0.709
ssa_engine,power_mw,366.492
ssa_engine,setup_slack_ns,0.041843
ssa_engine,synth_cells,46853
ssa_engine,timed_endpoints,71406
ssa_engine,wire_length_um,606791
ssa_tile,bench_macs_per_cycle,384
ssa_tile,bench_macs_per_cycle_n128_resident,384
ssa_tile,bench_macs_per_cycle_n128_streamed,383
ssa_tile,cell_area_um2,3732.47
ssa_tile,core_area_um2,4755.18
ssa_tile,die_area_um2,5057.74
ssa_tile,excepted_endpoints,0
ssa_tile,exceptions,2
ssa_tile,hold_slack_ns,0.007761
ssa_tile,period_ns,0.709
ssa_tile,power_mw,15.5017
ssa_tile,setup_slack_ns,0.021414
ssa_tile,synth_cells,19868
ssa_tile,timed_endpoints,19964
ssa_tile,wire_length_um,92687.3
