# POWER RECOVERY
# Synthesis keeps release 1.0.2's netlist. Placement and repair price the power of the
# workload, whose VCD holds the tile's ports, and after the tree every cell whose pins keep
# enough setup slack moves from SLVT to LVT, in steps from the most slack down. RVT is left out,
# because its implant layers would join the abstract's blockages.
set power_test {build/power/workload.vcd ssa_engine_tb/dut/gen_row[0]/gen_side[0]/u_tile}
set vt_recovery_steps {120 80 50 30 20}
