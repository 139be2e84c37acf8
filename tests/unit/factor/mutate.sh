#!/bin/sh
# ----------------------------------------------------------------------------
# mutate.sh -- unit bench must fail on deliberately broken RTL copies
# ----------------------------------------------------------------------------
# Each mutant is a copy of rtl/ under build/factor/mutants/ with one edit.
# A mutant that passes the bench is reported as surviving (exit status 1).
# Not listed: using the even part of lambda in the Forney denominator. At a
# zero of lambda the even and odd parts are equal in characteristic 2, so that
# edit cannot change any output.
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
WORK=$ROOT/build/factor/mutants
status=0

mutant() {
  name=$1 file=$2 from=$3 to=$4
  dir=$WORK/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$ROOT"/rtl/*.sv "$dir/"
  if ! grep -qF -- "$from" "$dir/$file"; then
    echo "mutant $name: pattern not found in $file"
    status=1
    return
  fi
  python3 - "$dir/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if RTL=$dir BUILD=$dir/unit "$HERE/run.sh" 16 > "$dir/result.log" 2>&1; then
    echo "mutant $name: SURVIVED"
    status=1
  else
    echo "mutant $name: killed ($(grep -m1 -E 'FAIL|failed' "$dir/result.log"))"
  fi
}

mutant taylor_term    asd_factor_taylor.sv    "q1 ^ q3_g2"                                "q1"
mutant bm_length      asd_factor_candidate.sv "({length, 1'b0} <= {1'b0, step})"          "({length, 1'b0} < {1'b0, step})"
mutant chien_step     asd_factor_chien.sv     "alpha_inverse_power(j * LANES_CHIEN)"      "alpha_inverse_power(j * LANES_CHIEN + 1)"
mutant chien_limit    asd_factor_chien.sv     "+ 11'(l) <= {1'b0, limit}"                 "+ 11'(l) < {1'b0, limit}"
mutant lrp_root_check asd_factor_candidate.sv "reject <= 1'b1;"                           "reject <= 1'b0;"
mutant truncation     asd_factor_expand.sv    "pass_rows  <= 7'd1 + 7'(chosen_multiplicity) * (7'd29 - 7'(level));" "pass_rows  <= 7'd29 - 7'(level);"
mutant double_root    asd_factor_expand.sv    "root_square ? square_root(root_quotient)"  "root_square ? root_quotient"
mutant skid_entry     asd_factor.sv           "      skid_valid <= 1'b1;"                 "      skid_valid <= 1'b0;"
mutant root_order     asd_factor_expand.sv    "if (2'(r) < count && roots[r] < value) begin" "if (2'(r) < count && roots[r] > value) begin"
mutant forney_product asd_factor_candidate.sv "lane_b[l] = previous[l] ^ locator_pick;"   "lane_b[l] = previous[l];"
exit $status
