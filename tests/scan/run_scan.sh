#!/bin/bash
# ----------------------------------------------------------------------------
# run_scan.sh -- scan shift simulation of a placed netlist
# ----------------------------------------------------------------------------
#
# tests/scan/run_scan.sh LEVEL OUT_DIR NETLIST [PARTITION_NETLIST ...]

set -u
cd "$(dirname "$0")/../.."

if [ $# -lt 3 ]; then
  echo "FAIL  scan: usage LEVEL OUT_DIR NETLIST [PARTITION_NETLIST ...]"
  exit 1
fi
LEVEL=$1
OUT=$2
shift 2
NETLISTS=("$@")
KIT_MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for netlist in "${NETLISTS[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL  scan $LEVEL: no netlist $netlist"
    exit 1
  fi
done
rm -rf "$OUT"
mkdir -p "$OUT"
OUT=$(realpath "$OUT")

# Cell models
# The kit's flops and clock gates race in Verilator, so the bench's own
# models of them come first and the kit's sequential file is left out.
MODELS=(tests/scan/scan_cells.v
        "$KIT_MODELS"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
        "$KIT_MODELS"/empty.v)

# Chains from the netlist
python3 tests/scan/chains.py "$LEVEL" "${NETLISTS[@]}" --out "$OUT" --models "${MODELS[@]}" | tee "$OUT/chains.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  exit 1
fi

# Bench on the netlist, with the cell and macro models
verilator --binary --timing --top-module scan_tb -j 4 --Mdir "$OUT/obj" \
  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD -CFLAGS -O1 -I"$OUT" \
  tests/scan/scan_tb.sv "${NETLISTS[@]}" "$OUT/cells_vt.v" "${MODELS[@]}" models/*.v \
  > "$OUT/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$OUT/obj/Vscan_tb" ]; then
  grep -m5 '%Error' "$OUT/build.log"
  echo "FAIL  scan $LEVEL: the bench did not build ($OUT/build.log)"
  exit 1
fi

timeout 600 "$OUT/obj/Vscan_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$OUT/sim.log" 2>&1
grep -E '^chain ' "$OUT/sim.log"
verdict=$(grep -E '^(PASS|FAIL)  scan' "$OUT/sim.log")
if [ -z "$verdict" ]; then
  echo "FAIL  scan $LEVEL: the simulation gave no verdict ($OUT/sim.log)"
  exit 1
fi
echo "$verdict"
[[ $verdict == PASS* ]]
