#!/bin/bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh -- four-state reset check of asd_top in Poppy
# ----------------------------------------------------------------------------
#
# tools/reset_xcheck.sh OUT_DIR [DESIGN_FILE ...]
# Without design files the RTL of design.json and the macro models are used.

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 1 ]; then
  echo "FAIL  reset_x: no output folder given"
  exit 1
fi
OUT=$1
shift
mkdir -p "$OUT"
KIT_CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Design files
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$OUT/files.f"
else
  python3 - > "$OUT/files.f" <<'PY' || { echo "FAIL  reset_x: design.json cannot be read"; exit 1; }
import glob, json
design = json.load(open("design.json"))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
for path in sorted(glob.glob("models/*.v")):
    print(path)
PY
fi
echo tests/reset_x/reset_x_tb.sv >> "$OUT/files.f"
while read -r path; do
  if [ ! -s "$path" ]; then
    echo "FAIL  reset_x: no file $path"
    exit 1
  fi
done < "$OUT/files.f"

# Four-state run from X
# No register is initialized, so every flop starts unknown. The kit's cell
# models give the clock gates.
timeout 1200 poppy sim -f "$OUT/files.f" -v "$KIT_CELLS" --top reset_x_tb --timescale 1ns/1ps \
  --threads "${THREADS:-2}" --seed 1 > "$OUT/sim.log" 2>&1
code=$?
grep -E '^reset_x: ' "$OUT/sim.log"
verdict=$(grep -E '^(PASS|FAIL)  reset_x' "$OUT/sim.log")
if [ -z "$verdict" ]; then
  grep -m5 -iE 'error' "$OUT/sim.log"
  echo "FAIL  reset_x: the simulation gave no verdict (exit $code, $OUT/sim.log)"
  exit 1
fi
echo "$verdict"
[[ $verdict == PASS* ]] && [ $code -eq 0 ]
