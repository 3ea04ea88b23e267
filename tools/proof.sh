#!/bin/sh
# usage: proof.sh FOLDER NAME TOP FILES...
# Proves every assertion of TOP for all time and reaches every cover statement. Only a closed
# proof and a reached cover pass; a time-out or an undecided engine fails.
set -u

folder=$1
name=$2
top=$3
shift 3

mkdir -p "$folder" || exit 2
folder=$(realpath "$folder")
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "proof $name: FAIL, cannot run: no file $file"
        exit 2
    fi
done

# JOB
{
    echo "[tasks]"
    echo "prove"
    echo "cover"
    echo
    echo "[options]"
    echo "prove: mode prove"
    echo "cover: mode cover"
    echo "cover: depth 100"
    echo "timeout 900"
    echo
    echo "[engines]"
    echo "prove: abc pdr"
    echo "cover: smtbmc z3"
    echo
    echo "[script]"
    echo "read_verilog -sv -formal $(for file in "$@"; do printf '%s ' "$(basename "$file")"; done)"
    echo "prep -top $top"
    echo
    echo "[files]"
    for file in "$@"; do realpath "$file"; done
} > "$folder/$name.sby"

# RUNS
cd "$folder" || exit 2
status=0
for task in prove cover; do
    sby -f "$name.sby" $task > "$task.log" 2>&1
    code=$?
    result=$(grep -h -o 'DONE ([A-Z]*' "$task.log" | tail -1 | sed 's/DONE (//')
    echo "proof $name $task: ${result:-no result} (exit $code)"
    if [ $code -ne 0 ] || [ "$result" != PASS ]; then
        grep -h -m 3 -e 'Assert failed' -e 'Unreached cover' -e 'ERROR' "$task.log"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "proof $name: PASS"
else
    echo "proof $name: FAIL"
fi
exit $status
