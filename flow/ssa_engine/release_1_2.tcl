# POWER RECOVERY
# Synthesis prices power on the workload's activity, which turns register enables into clock
# gates, each for 16 to 64 register bits. Placement and repair price the same power, and after
# the tree every cell whose pins keep enough setup slack moves from SLVT to LVT, in steps from
# the most slack down. RVT is left out, because its implant layers would join the abstract's
# blockages.
set synth_power 1
set synth_activity {build/power/workload.vcd ssa_engine_tb/dut}
set clock_gating {-min_bits 16 -max_bits 64}
set power_test {build/power/workload.vcd ssa_engine_tb/dut}
set vt_recovery_steps {120 80 50 30 20}

# The pins stand where release 1.1's abstract has them. make names that abstract.
if {[info exists ::env(PIN_START_LEF)]} {
    set pin_start_lef $::env(PIN_START_LEF)
}
