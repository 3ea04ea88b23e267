name,figure,value
ssa_engine,bench_macs_per_cycle,384
ssa_engine,bench_macs_per_cycle_n128_resident,384
ssa_engine,bench_macs_per_cycle_n128_streamed,382.01
ssa_engine,cell_area_um2,10259.9
ssa_engine,core_area_um2,104288
ssa_engine,die_area_um2,105728
ssa_engine,excepted_endpoints,248
ssa_engine,exceptions,10
ssa_engine,hold_slack_ns,0.00626
ssa_engine,max_delays_ns,0.667
ssa_engine,period_ns,0.667
ssa_engine,power_mw,385.331
ssa_engine,setup_slack_ns,0.021927
ssa_engine,synth_cells,46805
ssa_engine,timed_endpoints,71406
ssa_engine,wire_length_um,602843
ssa_tile,bench_macs_per_cycle,384
ssa_tile,bench_macs_per_cycle_n128_resident,384
ssa_tile,bench_macs_per_cycle_n128_streamed,382.01
ssa_tile,cell_area_um2,3795.22
ssa_tile,core_area_um2,4755.18
ssa_tile,die_area_um2,5057.74
ssa_tile,excepted_endpoints,0
ssa_tile,exceptions,2
ssa_tile,hold_slack_ns,0.007507
ssa_tile,period_ns,0.667
ssa_tile,power_mw,16.7207
ssa_tile,setup_slack_ns,0.022658
ssa_tile,synth_cells,20541
ssa_tile,timed_endpoints,19964
ssa_tile,wire_length_um,93328.7
