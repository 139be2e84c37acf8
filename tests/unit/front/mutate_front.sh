#!/bin/sh
# ----------------------------------------------------------------------------
# mutate_front.sh -- broken RTL copies that the front bench must reject
# ----------------------------------------------------------------------------

# Each copy goes to build/front/mutant/NAME and is run through run_front.py.
# A mutant that passes is reported as SURVIVED and makes the script fail.

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=$ROOT/build/front/mutant
SURVIVED=0

run() {
  NAME=$1
  FILE=$2
  rm -rf "$WORK/$NAME"
  mkdir -p "$WORK/$NAME/rtl"
  cp "$ROOT"/rtl/*.sv "$WORK/$NAME/rtl/"
  if ! python3 - "$WORK/$NAME/rtl/$FILE" "$3" "$4" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit("mutation site not found once in " + path)
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "ERROR    $NAME mutation could not be applied"
    SURVIVED=$((SURVIVED + 1))
    return
  fi
  if python3 "$ROOT/tests/unit/front/run_front.py" --frames 3 --rtl "$WORK/$NAME/rtl" \
       --work "$WORK/$NAME/work" > "$WORK/$NAME/result.txt" 2>&1; then
    echo "SURVIVED $NAME"
    SURVIVED=$((SURVIVED + 1))
  else
    echo "KILLED   $NAME $(grep -m1 '^FAIL' "$WORK/$NAME/result.txt" | cut -c1-90)"
  fi
}

run lrp_tie        asd_lrp_select.sv     "precedes[a][b] = symbol_rel[a] <= symbol_rel[b];" \
    "precedes[a][b] = symbol_rel[a] < symbol_rel[b];"
run lrp_old_new    asd_lrp_select.sv     "(list_rel[i] <= sorted_rel[t])" \
    "(list_rel[i] < sorted_rel[t])"
run syndrome_step  asd_syndrome.sv       "localparam logic [9:0] STEP4 = alpha_power(4 * j);" \
    "localparam logic [9:0] STEP4 = alpha_power(4 * j + 1);"
run mult_order     asd_mult_assign.sv    "composite[q] = {head_valid[q], head_key[q], ~head_rank[q], q < 3};" \
    "composite[q] = {head_valid[q], head_key[q], head_rank[q], q < 3};"
run mult_cap       asd_mult_assign.sv    "visit_increment < cap &&" \
    "visit_increment <= cap &&"
run mult_weight    asd_mult_assign.sv    "return second ? 7'd64 - {1'b0, rel} : {1'b1, rel};" \
    "return second ? 7'd63 - {1'b0, rel} : {1'b1, rel};"
run second_choice  asd_reencode.sv       "(record_hard ^ record_second)" \
    "(record_second)"
run factor_first   asd_reencode_lane.sv  "(factor_in_first ? 10'h000 : previous)" \
    "(previous)"
run rx_short       asd_rx.sv             "assign close_good = sym_last && beat_count == LAST_BEAT;" \
    "assign close_good = sym_last;"
run rx_drop        asd_rx.sv             "assign dropping_next = close_now ? close_long" \
    "assign dropping_next = close_now ? 1'b0"
run rx_hold        asd_rx.sv             "(holding && !prepare_release)" \
    "(1'b0)"
run rx_config      asd_rx.sv             "ready <= config_seen && !holding_next &&" \
    "ready <= !holding_next &&"
run rx_clamp       asd_rx.sv             "config_budget <= 8'd160;" \
    "config_budget <= config_word[7:0];"
run seq_order      asd_sequencer.sv      "(own_is_older || !other_present || other > running)" \
    "(1'b1)"

if [ "$SURVIVED" -ne 0 ]; then
  echo "RESULT FAIL ($SURVIVED mutants survived or could not be applied)"
  exit 1
fi
echo "RESULT PASS"
