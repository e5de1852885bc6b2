#!/bin/sh
# Builds and runs the interpolator's unit tests in Verilator; exits non-zero when any of them fails.
# Usage: tests/unit/interp_run.sh [seed]

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/interp
seed=${1:-1}
rtl="$root/rtl/clock_gate.v $root/rtl/alignment_amount.v $root/rtl/leading_zero_count.v"
rtl="$rtl $root/rtl/interp_ctrl.v $root/rtl/interp_lane.v $root/rtl/out_buffer.v"

mkdir -p "$build"
python3 "$root/tests/unit/interp_vectors.py" "$build/vectors" --seed "$seed"

status=0
for bench in interp_lane_tb interp_ctrl_tb interp_out_buffer_tb; do
  verilator --binary --timing --timescale 1ns/1ps -j 4 \
    --top "$bench" -Mdir "$build/$bench" $rtl "$root/tests/unit/interp_models.v" "$root/tests/unit/$bench.sv" \
    > "$build/$bench.build.log" 2>&1 || { echo "$bench: build failed, see $build/$bench.build.log"; exit 1; }
  if "$build/$bench/V$bench" "+vectors=$build/vectors" "+seed=$seed" > "$build/$bench.log" 2>&1; then
    echo "$bench: $(grep -E 'passed, .* failed' "$build/$bench.log")"
  else
    echo "$bench: FAILED, see $build/$bench.log"
    grep -E 'FAIL|passed, .* failed' "$build/$bench.log" | head -5
    status=1
  fi
done
exit $status
