#!/bin/bash
# ----------------------------------------------------------------------------
# poppy_bench.sh -- top-level testbench runs in Poppy, four-state
# ----------------------------------------------------------------------------
#
# tools/poppy_bench.sh                     every run of the bench in design.json
# tools/poppy_bench.sh +test=rst_core ...  one run with these plusargs
# BENCH_DESIGN and BENCH_OUT name another design description and folder.

set -u
cd "$(dirname "$0")/.."

OUT=${BENCH_OUT:-build/bench/poppy}
DESIGN=${BENCH_DESIGN:-design.json}
mkdir -p "$OUT"

KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
THREADS=${THREADS:-2}
SEED=${SEED:-1}

# File list and runs from the design description
DESIGN="$DESIGN" python3 - > "$OUT/files.f" <<'EOF'
import glob, json, os
design = json.load(open(os.environ["DESIGN"]))
for pattern in design["files"] + design["bench"]["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
for path in sorted(glob.glob("models/*.v")):
    print(path)
EOF
PERIOD=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$DESIGN")

if [ $# -gt 0 ]; then
  RUNS=("$*")
else
  mapfile -t RUNS < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")
fi

# Record times come from Verilator, the sign-off's bench simulator, and Poppy
# is held to them too: both end every record on the same cycle (README.rst,
# section 7).
status=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$OUT/$name.log"
  # shellcheck disable=SC2086
  poppy sim -f "$OUT/files.f" -v "$KIT_CELLS" --top asd_tb --timescale 1ns/1ps \
        --threads "$THREADS" --seed "$SEED" $run "+period_ns=$PERIOD" > "$log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$log" | grep -v 'warning:' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^ERROR' "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name  ($last)"
    status=1
  fi
done
exit $status
