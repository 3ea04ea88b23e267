# POWER RECOVERY
# The top keeps release 1.1's settings. Clock gates from its register enables saved about 9 mW in
# trials, but every trial left delay cells for hold over the 7% of cell area that the top may
# spend, so release 1.2 recovers power in the tiles (runs/power_recovery.rst).

# The pins stand where release 1.1's abstract has them. make names that abstract.
if {[info exists ::env(PIN_START_LEF)]} {
    set pin_start_lef $::env(PIN_START_LEF)
}
