#!/bin/sh
# usage: equiv.sh FOLDER TOP "CLOCKS" "BLACKBOXES" "LIBERTY FILES" RTL...
set -u

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so the folder is
# resolved and the netlist lies one folder below it.
folder=$(realpath "$1")
top=$2
clocks=$3
blackboxes=$4
libs=$5
shift 5

if [ ! -s "$folder/in/net.v" ]; then
    echo "equiv $top: FAIL, cannot run: no netlist $folder/in/net.v"
    exit 2
fi

# REFERENCE
# Scan outputs are taken off the reference, as the netlist copy has none.
lib_options=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
box_options=$(for box in $blackboxes; do printf -- '--blackbox %s ' "$box"; done)
if ! gatesyn ref --top "$top" $lib_options $box_options --remove-port scan_out \
        --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1; then
    tail -5 "$folder/ref.log"
    echo "equiv $top: FAIL, cannot run: the reference was not written"
    exit 2
fi

# JOB
quoted() { for word in "$@"; do printf "'%s', " "$word"; done | sed 's/, $//'; }
clock_count=$(echo $clocks | wc -w)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(quoted $libs)]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(quoted $clocks)]"
    echo "constants: {scan_en: 0}"
    # With several clocks the pulse guard cannot run, so glitches and crossings go unchecked here.
    [ "$clock_count" -gt 1 ] && echo "control_rule: off"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "budget_wall_s: 1800"
    echo "threads: 4"
} > "$folder/job.yaml"

# PROOF
cd "$folder" || exit 2
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict:" run.log | sed 's/^.*Verdict: /equiv '"$top"': /' | cut -c1-300
if [ $status -eq 0 ]; then
    echo "equiv $top: PASS"
else
    echo "equiv $top: FAIL (eqcheck exit $status)"
fi
exit $status
