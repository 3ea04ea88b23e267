# Worst late path of each failing register, in ps and um
proc hook_report {stage} {
    report_failing_paths -format tsv -max_count 50 -file $::build/reports/${stage}_failing.tsv
}

# An outline given in rows and sites needs the kit's tracks moved into step with the rows.
proc hook_tracks {} {
    align_tracks
}
