#!/usr/bin/env bash
# Unit tests of the setup pipeline and its FP32 units, run in the simulator.
# Usage: tests/unit/setup_run.sh [units|pipe|rate|all]   (default all)

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
what=${1:-all}
simulator=${FOURSTATE_SIM:?the four-state simulator command, set by tools/tools.mk}

units_files="rtl/fp32_add.v rtl/fp32_mul.v rtl/two_term_product.v rtl/clock_gate.v tests/unit/coef_models.v"
pipe_files="rtl/setup_pipe.v $units_files"
runs_passed=0
runs_failed=0

# One simulation: folder, top, sources, then plusargs
simulate() {
    local folder=$1 top=$2 sources=$3
    shift 3
    local log="$folder/$top.log"
    local paths=""
    for file in $sources; do
        paths="$paths $root/$file"
    done
    if (cd "$folder" && $simulator $paths --top "$top" "$@") > "$log" 2>&1 \
        && grep -q "^[0-9]* passed, 0 failed" "$log"; then
        runs_passed=$((runs_passed + 1))
        echo "pass: $top $* ($(grep -h 'setup_cycles_per_plane\| passed,' "$log" | tr '\n' ' '))"
    else
        runs_failed=$((runs_failed + 1))
        echo "FAIL: $top $* (log $log)"
        tail -5 "$log"
    fi
}

if [ "$what" = units ] || [ "$what" = all ]; then
    folder=build/unit/setup_units
    mkdir -p "$folder"
    python3 tests/unit/setup_unit_vectors.py --out "$folder" --seed 1 --count 20000
    simulate "$folder" setup_units_tb "tests/unit/setup_units_tb.sv $units_files" +vectors=. +seed=1
fi

if [ "$what" = pipe ] || [ "$what" = all ]; then
    folder=build/unit/setup_pipe
    mkdir -p "$folder"
    for seed in 1 2 3; do
        python3 tests/unit/setup_pipe_vectors.py --out "$folder/random_$seed.hex" --seed "$seed" --blocks 40
        simulate "$folder" setup_pipe_tb "tests/unit/setup_pipe_tb.sv $pipe_files" \
            +script=random_$seed.hex +seed=$seed +release=$((seed % 2))
    done
    for seed in 4 5 6 7; do
        python3 tests/unit/setup_pipe_vectors.py --out "$folder/abort_$seed.hex" --seed "$seed" --blocks 40 \
            --aborts 0.3
        simulate "$folder" setup_pipe_tb "tests/unit/setup_pipe_tb.sv $pipe_files" \
            +script=abort_$seed.hex +seed=$seed +release=$((seed % 2)) +vertex_ready=70
    done
    for seed in 8 9; do
        python3 tests/unit/setup_pipe_vectors.py --out "$folder/reset_$seed.hex" --seed "$seed" --blocks 30 \
            --aborts 0.2
        simulate "$folder" setup_pipe_tb "tests/unit/setup_pipe_tb.sv $pipe_files" \
            +script=reset_$seed.hex +seed=$seed +release=$((seed % 2)) +reset_at=$((seed * 150))
    done
fi

# Within a block, with every ready high: one plane every two cycles where the design claims it
if [ "$what" = rate ] || [ "$what" = all ]; then
    folder=build/unit/setup_pipe
    mkdir -p "$folder"
    for case in "16 16 random" "15 16 list" "8 32 list" "4 64 list" "3 42 random" "2 128 random" \
                "1 128 strip" "1 128 fan"; do
        set -- $case
        name=rate_$1_$3
        python3 tests/unit/setup_pipe_vectors.py --out "$folder/$name.hex" --seed 5 --blocks 1 --mode rate \
            --components "$1" --triangles "$2" --indices "$3"
        simulate "$folder" setup_pipe_tb "tests/unit/setup_pipe_tb.sv $pipe_files" \
            +script=$name.hex +rate=1 +release=1 +vertex_ready=100 +record_ready=100 +plane_ready=100 \
            +max_rate=201
    done
fi

echo "$runs_passed passed, $runs_failed failed"
[ "$runs_failed" -eq 0 ]
