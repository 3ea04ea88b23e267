name,figure,value
ssa_tile,bench_macs_per_cycle,384
ssa_tile,cell_area_um2,3727.41
ssa_tile,core_area_um2,4755.18
ssa_tile,die_area_um2,5057.74
ssa_tile,excepted_endpoints,0
ssa_tile,exceptions,2
ssa_tile,hold_slack_ns,0.008015
ssa_tile,period_ns,0.709
ssa_tile,power_mw,15.8317
ssa_tile,setup_slack_ns,0.012201
ssa_tile,synth_cells,19868
ssa_tile,timed_endpoints,19964
ssa_tile,wire_length_um,93481.7
