#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh -- build and run the back-end unit testbenches
# ----------------------------------------------------------------------------
# Usage: tests/unit/back/run.sh [bench ...]   (default: every bench)
# RTL_DIR may point at a modified copy of rtl/ to check that a bench fails.

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BENCH_DIR=$ROOT/tests/unit/back
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
OUT_DIR=${OUT_DIR:-$ROOT/build/back/unit}
BENCHES=${*:-"tb_apb tb_arb tb_tx tb_score tb_model"}

if ! command -v verilator > /dev/null; then
    echo "FAIL verilator not found"
    exit 1
fi

sources_tb_apb="asd_sync.sv asd_clock_gate.sv asd_apb_regs.sv asd_config_cdc.sv asd_counters.sv"
sources_tb_arb="asd_buffer_arb.sv asd_sram_sp_256x128.sv"
sources_tb_tx="asd_buffer_arb.sv asd_sram_sp_256x128.sv asd_clock_gate.sv asd_tx.sv"
sources_tb_score="asd_buffer_arb.sv asd_sram_sp_256x128.sv asd_clock_gate.sv asd_gf_mul.sv asd_score_eval.sv asd_score.sv"
sources_tb_model="$sources_tb_score asd_tx.sv"
sources_tb_top=$(cd "$RTL_DIR" && ls *.sv)
TOP_CASE=${TOP_CASE:-backtoback}

status=0
for bench in $BENCHES; do
    eval sources=\$sources_$bench
    files=""
    for name in $sources; do
        files="$files $RTL_DIR/$name"
    done
    work=$OUT_DIR/$bench
    rm -rf "$work"
    mkdir -p "$work"
    if [ -f "$BENCH_DIR/$bench.py" ]; then
        python3 "$BENCH_DIR/$bench.py" "$work" > "$work/vectors.log" 2>&1 || {
            echo "FAIL $bench: vector generation"; status=1; continue; }
    fi
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" -Mdir "$work/obj" \
        $BENCH_DIR/lint.vlt $files $ROOT/models/*.v \
        $BENCH_DIR/$bench.sv > "$work/build.log" 2>&1 || {
        echo "FAIL $bench: build, see $work/build.log"; status=1; continue; }
    (cd "$work" && timeout 600 ./obj/V$bench +vectors="$work" +case="$ROOT/tests/cases/$TOP_CASE" > run.log 2>&1)
    result=$(grep -E "^(PASS|FAIL)" "$work/run.log" | tail -1)
    if [ -z "$result" ]; then
        echo "FAIL $bench: no verdict, see $work/run.log"
        status=1
    else
        echo "$result"
        case $result in PASS*) ;; *) status=1 ;; esac
    fi
done
exit $status
