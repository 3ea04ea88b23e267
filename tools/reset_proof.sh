#!/bin/sh
# usage: reset_proof.sh FOLDER NAME "RTL FILES" "BOX FILES" "BOX MODULES" MUTANT_FILE PATCH [MITER OPTIONS]
# Every register is exposed, so the harness can compare the sides' registers. With PROOF_DEPTH
# set the proof is a k-induction of that depth, else PDR.
# Proves a mutant equal to the design under the specified resets. Each side is flattened with
# its boxes turned into ports, the harness runs both from a start of zeros, and the proof must
# close for all time. Only a closed proof passes.
set -u

folder=$1
name=$2
rtl=$3
boxes=$4
box_modules=$5
mutant_file=$6
patch_file=$7
shift 7

mkdir -p "$folder/mutant" || exit 2
folder=$(realpath "$folder")

# MUTANT COPY
if ! patch -s -o "$folder/mutant/$(basename "$mutant_file")" "$mutant_file" "$patch_file"; then
    echo "proof $name: FAIL, cannot run: the patch does not apply"
    exit 2
fi
mutant_rtl=$(for file in $rtl; do
    if [ "$file" = "$mutant_file" ]; then echo "$folder/mutant/$(basename "$file")"; else echo "$file"; fi
done)

# FLAT SIDES
evert=$(for box in $box_modules; do printf 'ssa_engine/t:%s ' "$box"; done)
for side in design mutant; do
    if [ $side = design ]; then files=$rtl; else files=$mutant_rtl; fi
    yosys -q -l "$folder/$side.log" -p "read_verilog -sv $(echo $files); read_verilog -lib $(echo $boxes); \
        hierarchy -top ssa_engine; proc; flatten; memory_map; opt_clean; expose -evert $evert; \
        rename ssa_engine $side; select -module $side; write_json $folder/${side}_boxes.json; \
        expose -dff; opt_clean; \
        write_json $folder/$side.json; write_verilog -noattr -selected $folder/$side.v" > /dev/null 2>&1
    if [ ! -s "$folder/$side.v" ]; then
        tail -5 "$folder/$side.log"
        echo "proof $name: FAIL, cannot run: the $side side was not written"
        exit 2
    fi

    # Every register starts at zero on both sides, as in the sign-off mutant check's proofs.
    sed -i -E 's/^(  reg (\[[0-9]+:[0-9]+\] )?(\\[^ ]+ |[A-Za-z_][A-Za-z0-9_$]*));$/\1 = 0;/' "$folder/$side.v"
done

# HARNESS
if ! python3 checks/proofs/reset_miter.py --design "$folder/design.json" --mutant "$folder/mutant.json" \
        --state "$folder/design_boxes.json" --output "$folder/reset_miter.sv" "$@"; then
    echo "proof $name: FAIL, cannot run: no harness"
    exit 2
fi

# PROOF
cat > "$folder/$name.sby" <<JOB
[options]
mode prove
timeout ${PROOF_TIMEOUT:-1800}

$(if [ -n "${PROOF_DEPTH:-}" ]; then echo "depth $PROOF_DEPTH"; fi)

[engines]
$(if [ -n "${PROOF_DEPTH:-}" ]; then echo "smtbmc z3"; else echo "abc pdr"; fi)

[script]
read_verilog -sv design.v mutant.v reset_miter.sv
prep -top reset_miter

[files]
$folder/design.v
$folder/mutant.v
$folder/reset_miter.sv
JOB
cd "$folder" || exit 2
sby -f "$name.sby" > prove.log 2>&1
code=$?
result=$(grep -h -o 'DONE ([A-Z]*' prove.log | tail -1 | sed 's/DONE (//')
echo "proof $name: ${result:-no result} (exit $code)"
if [ $code -ne 0 ] || [ "$result" != PASS ]; then
    grep -h -m 3 -e 'Assert failed' -e 'ERROR' prove.log
    echo "proof $name: FAIL"
    exit 1
fi
echo "proof $name: PASS"
