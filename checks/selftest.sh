#!/bin/sh
cases=tests/cases/checks
status=0

# $1 level, $2 database, $3 script, $4 macro LEFs (optional)
layout() {
    env LEVEL=$1 BUILD_DIR=build/$1 CHECK_DB=$2 ${4:+CHECK_LEFS=$4} $PNR -no_init -no_splash -threads $THREADS -exit checks/$3
}

# $1 check, $2 pass or fail, $3 line that a failure must print, then the command
expect() {
    name=$1
    outcome=$2
    pattern=$3
    shift 3
    output=$("$@" 2>&1)
    code=$?
    if [ "$outcome" = fail ] && [ $code -ne 0 ] && printf '%s\n' "$output" | grep -q -e "$pattern"; then
        echo "PASS $name fails on its bad case: $(printf '%s\n' "$output" | grep -m 1 -e "$pattern")"
    elif [ "$outcome" = pass ] && [ $code -eq 0 ]; then
        echo "PASS $name passes on its clean case"
    else
        printf '%s\n' "$output" | tail -n 8
        echo "FAIL $name did not $outcome as it must"
        status=1
    fi
}

# FLOORPLAN AND SCAN
expect targets pass "" layout ssa_tile $cases/tile_good.def targets.tcl
expect targets fail "^FAIL pins" layout ssa_tile $cases/tile_pin_side.def targets.tcl
expect targets fail "^FAIL scan " layout ssa_tile $cases/tile_open_chain.def targets.tcl
expect targets fail "cannot run" layout ssa_tile $cases/missing.odb targets.tcl
# $1 flow variant (empty for the sized core), $2 build folder with the floorplan figures
start() {
    env -u FLOW_VARIANT ${1:+FLOW_VARIANT=$1} LEVEL=ssa_tile BUILD_DIR=$2 CHECK_DB= $PNR -no_init -no_splash -threads $THREADS -exit checks/start.tcl
}

expect start pass "" start "" $cases/start_over
expect start pass "" start release_1_5 $cases/start_under
expect start fail "^FAIL start .* 73.0% of it" start release_1_5 $cases/start_over
expect start fail "cannot run: no utilization line" start release_1_5 $cases/start_no_figure
expect start fail "cannot run: no floorplan figures" start release_1_5 build/selftest/start_none
expect utilization pass "" layout ssa_tile $cases/tile_good.def utilization.tcl
expect utilization fail "^FAIL utilization" layout ssa_tile $cases/tile_sparse.def utilization.tcl
expect channels pass "" layout ssa_engine $cases/engine_channels.def channels.tcl $cases/ssa_tile_block.lef
expect channels fail "^FAIL channels" layout ssa_engine $cases/engine_wide_channel.def channels.tcl $cases/ssa_tile_block.lef

# CELLS
expect slvt_share pass "" python3 checks/slvt_share.py $cases/tile_hold.v $cases/engine_small.v
expect slvt_share fail "^FAIL ssa_tile" python3 checks/slvt_share.py $cases/tile_slvt.v $cases/engine_small.v
expect hold_buffers pass "" python3 checks/hold_buffers.py $cases/tile_slvt.v $cases/engine_small.v
expect hold_buffers fail "^FAIL ssa_tile" python3 checks/hold_buffers.py $cases/tile_hold.v $cases/engine_small.v

# IR DROP
expect lef_same pass "" python3 checks/lef_same.py $cases/lef_start.lef $cases/lef_start.lef
expect lef_same fail "^lef_same: FAIL, line 25 differs" python3 checks/lef_same.py $cases/lef_start.lef $cases/lef_moved_pin.lef
expect lef_same fail "cannot run" python3 checks/lef_same.py $cases/missing.lef $cases/lef_start.lef

expect ir_sum pass "" python3 checks/ir_sum.py $cases/ir_tile.json $cases/ir_engine_ok.json
expect ir_sum fail "^FAIL VDD" python3 checks/ir_sum.py $cases/ir_tile.json $cases/ir_engine_high.json
expect ir_sum fail "cannot run" python3 checks/ir_sum.py $cases/ir_tile.json $cases/ir_engine_no_figure.json
expect ir_sum fail "supply voltage is unknown" python3 checks/ir_sum.py $cases/ir_tile.json $cases/ir_engine_no_mv.json

# FEED PITCH
expect ir_feed fail "cannot run: no file $cases/missing_power.tsv" make --no-print-directory ir-feed \
    IR_FEED_LAYOUT=$cases/engine_channels.def IR_FEED_POWER=$cases/missing_power.tsv \
    IR_FEED_ENGINE_REPORT=$cases/ir_engine_ok.json IR_FEED_TILE_REPORT=$cases/ir_tile.json IR_FEED_OUT=build/selftest/ir_feed

if [ $status -ne 0 ]; then
    echo "check-selftest: FAIL"
    exit 1
fi
echo "check-selftest: PASS, every check fails on its bad case"
