#!/bin/sh
# ----------------------------------------------------------------------------
# mutants.sh -- broken copies of the unit RTL must fail the bench
# ----------------------------------------------------------------------------
# Each line of mutants.txt is name|file|text to find|replacement. Lines with
# the same name form one mutant. A copy of the unit RTL with those edits is
# built under build/interp/mutants/ and the bench must fail on it. A mutant
# whose text is not found exactly once counts as a failure.

ROOT=${ROOT:-$(cd "$(dirname "$0")/../../.." && pwd)}
HERE=$ROOT/tests/unit/interp
WORK=$ROOT/build/interp/mutants
LANES=${LANES:-16}
status=0

mkdir -p "$WORK"
for name in $(grep -v -e '^#' -e '^$' "$HERE/mutants.txt" | cut -d'|' -f1 | uniq); do
  copy=$WORK/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$ROOT"/rtl/asd_bank*.sv "$ROOT"/rtl/asd_pivot*.sv "$ROOT"/rtl/asd_interp_ctrl*.sv "$copy/rtl/"
  if ! python3 - "$HERE/mutants.txt" "$name" "$copy/rtl" <<'PY'
import sys
listing, name, folder = sys.argv[1:4]
for line in open(listing):
    line = line.rstrip("\n")
    if not line or line.startswith("#"):
        continue
    fields = line.split("|")
    if fields[0] != name:
        continue
    path = folder + "/" + fields[1]
    text = open(path).read()
    if text.count(fields[2]) != 1:
        sys.exit(1)
    open(path, "w").write(text.replace(fields[2], fields[3]))
PY
  then
    echo "MUTANT $name NOT APPLIED"
    status=1
    continue
  fi
  if make -s -C "$HERE" check model starved LANES="$LANES" RTL="$copy/rtl" BUILD="$copy/build" \
       > "$copy/run.log" 2>&1; then
    echo "MUTANT $name SURVIVED"
    status=1
  else
    reason=$(grep -h -m1 -E "Assertion failed|FAIL|timed out" "$copy/run.log" | head -1)
    echo "MUTANT $name KILLED: $reason"
  fi
done
exit $status
