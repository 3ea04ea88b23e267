source [file dirname [info script]]/layout_common.tcl

set block [open_design $::env(CHECK_DB)]

part utilization {
    lassign [utilization $block] share cells area unplaced
    lassign $utilization_band low high
    set placed [expr {$unplaced == 0}]
    verdict utilization [expr {$placed && $share >= $low && $share <= $high}] [format "%s %s %.1f%% (%.1f um2 of cells in a %.1f um2 core), band %.0f to %.0f%%%s" \
        $level [file tail $::env(CHECK_DB)] [expr {100 * $share}] $cells $area [expr {100 * $low}] [expr {100 * $high}] \
        [expr {$placed ? "" : ", $unplaced cells not placed"}]]
}

finish
