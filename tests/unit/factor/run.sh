#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh -- build and run the factor unit testbench in Verilator
# ----------------------------------------------------------------------------
# usage: run.sh [LANES ...]   (default 16 12 18); RTL=dir overrides rtl/
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/factor/unit}
status=0
for lanes in ${*:-16 12 18}; do
  dir=$BUILD/lanes$lanes
  mkdir -p "$dir"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    -GLANES=$lanes --top-module tb_factor -Mdir "$dir/obj" \
    -y "$RTL" -y "$ROOT/models" -y "$HERE" "$HERE/tb_factor.sv" > "$dir/build.log" 2>&1 \
    || { echo "lanes $lanes: build failed, see $dir/build.log"; status=1; continue; }
  for run in "0 0 1" "30 40 7"; do
    set -- $run
    log=$dir/run_gap$1_stall$2.log
    if "$dir/obj/Vtb_factor" +in="$HERE/vectors/lanes${lanes}_in.txt" +out="$dir/beats_gap$1_stall$2.txt" \
         +gap=$1 +stall=$2 +seed=$3 > "$log" 2>&1; then :; else
      echo "lanes $lanes gap $1 stall $2: simulation failed, see $log"; status=1; continue
    fi
    if python3 "$HERE/check.py" "$HERE/vectors/lanes${lanes}_out.txt" "$dir/beats_gap$1_stall$2.txt" > "$dir/check_gap$1_stall$2.log"; then
      echo "lanes $lanes gap $1 stall $2: $(tail -1 "$dir/check_gap$1_stall$2.log"), $(grep largest "$dir/check_gap$1_stall$2.log")"
    else
      echo "lanes $lanes gap $1 stall $2: $(tail -1 "$dir/check_gap$1_stall$2.log"), see $dir/check_gap$1_stall$2.log"; status=1
    fi
  done
done
exit $status
