#!/bin/sh
# ----------------------------------------------------------------------------
# mutants.sh -- each unit bench must fail on a broken copy of rtl/
# ----------------------------------------------------------------------------
# Every line below is: bench, file, sed expression. The expression must
# change the file, and the bench must then report FAIL.

set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=$ROOT/build/back/mutants
rm -rf "$WORK"
mkdir -p "$WORK"

survivors=0
number=0
while IFS='|' read -r bench file expression; do
    case $bench in ''|'#'*) continue ;; esac
    number=$((number + 1))
    copy=$WORK/m$number
    mkdir -p "$copy"
    cp "$ROOT"/rtl/*.sv "$copy"/
    sed -i "$expression" "$copy/$file"
    if cmp -s "$ROOT/rtl/$file" "$copy/$file"; then
        echo "MUTANT $number $bench $file: expression changed nothing"
        survivors=$((survivors + 1))
        continue
    fi
    result=$(RTL_DIR=$copy OUT_DIR=$copy/out "$ROOT/tests/unit/back/run.sh" "$bench" | tail -1)
    case $result in
        PASS*) echo "MUTANT $number $bench $file: survived ($expression)"; survivors=$((survivors + 1)) ;;
        *)     echo "MUTANT $number $bench $file: killed, $result" ;;
    esac
done <<'LIST'
tb_apb|asd_apb_regs.sv|s/end else if (is_counter \& core_in_reset) begin/end else if (1'b0) begin/
tb_apb|asd_apb_regs.sv|s/assign pready = pready_q \& rst_n;/assign pready = pready_q;/
tb_apb|asd_apb_regs.sv|s/pslverr_q <= ~is_config;/pslverr_q <= 1'b0;/
tb_apb|asd_apb_regs.sv|s/end else if (budget_q > BUDGET_DEFAULT) begin/end else if (budget_q > 8'd200) begin/
tb_apb|asd_config_cdc.sv|/if (!apb_rst_n) begin/{n;s/pending_q <= 1'b1;/pending_q <= 1'b0;/}
tb_apb|asd_config_cdc.sv|s/if (config_update | (~valid_sync \& ~request_q \& ~ack_sync)) begin/if (config_update) begin/
tb_apb|asd_config_cdc.sv|s/if (config_update | (~valid_sync \& ~request_q \& ~ack_sync)) begin/if (~valid_sync \& ~request_q \& ~ack_sync) begin/
tb_apb|asd_counters.sv|s/increment_q\[CORRECTED\] <= event_corrected ? corrected_amount : 10'd0;/increment_q[CORRECTED] <= {9'd0, event_corrected};/
tb_apb|asd_counters.sv|s/high_q\[counter\] <= high_q\[counter\] + {15'd0, carry_q\[counter\]};/high_q[counter] <= high_q[counter];/
tb_apb|asd_counters.sv|s/assign capture = request_sync \& ~snapshot_ack \& ~(|carry_q);/assign capture = request_sync \& ~snapshot_ack;/
tb_arb|asd_buffer_arb.sv|s/taken0 = taken0 | want0\[c\];/taken0 = 1'b0;/
tb_arb|asd_buffer_arb.sv|s/read_stage2 <= read_stage1;/read_stage2 <= read_stage1 | client_gnt;/
tb_tx|asd_tx.sv|s/localparam logic \[7:0\] LAST_BEAT   = 8'd135;/localparam logic [7:0] LAST_BEAT   = 8'd134;/
tb_tx|asd_tx.sv|s/assign cw_valid = out_valid_q \& rst_n;/assign cw_valid = out_valid_q;/
tb_tx|asd_tx.sv|s/localparam int         DEPTH       = 4;/localparam int         DEPTH       = 6;/
tb_tx|asd_tx.sv|s/event_framing    <= last_accepted \& status_q\[1\];/event_framing    <= last_accepted \& status_q[0];/
tb_score|asd_score.sv|s/if (!best_valid_q | cost_q < best_cost_q) begin/if (!best_valid_q | cost_q <= best_cost_q) begin/
tb_score|asd_score_eval.sv|s/e3_increment <= {1'b0, e2_reliability};/e3_increment <= 7'd64;/
tb_score|asd_score_eval.sv|s/end else if (e1_equal_second) begin/end else if (1'b0) begin/
tb_score|asd_score.sv|s/assign first_word        = (best_reliable_q == 4'd0) ? FIRST_LRP : 4'd0;/assign first_word        = FIRST_LRP;/
tb_score|asd_score.sv|s/(patch_slot <= LAST_SLOT)/(patch_slot < LAST_SLOT)/
# Every committed case has one candidate per frame, so the candidate count
# is left to tb_score.
tb_score|asd_score.sv|s/assign status = best_valid_q ? {best_reliable_q, found_q, 2'b00}/assign status = best_valid_q ? {best_reliable_q, 2'b01, 2'b00}/
tb_model|asd_score.sv|s/assign status = best_valid_q ? {best_reliable_q, found_q, 2'b00}/assign status = best_valid_q ? {4'd0, found_q, 2'b00}/
tb_top|asd_top.sv|s/assign config_word = {19'd0, config_data\[10\], 2'd0,/assign config_word = {18'd0, config_data[10], 3'd0,/
LIST

echo "mutants: $number, survivors: $survivors"
[ "$survivors" -eq 0 ]
