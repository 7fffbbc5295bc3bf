#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "$*"
  exit 1
}

test $# -eq 2 || fail "usage: $0 DATABASE OUT"
database=$(realpath -m "$1")
out=$(realpath -m "$2")
cd "$(dirname "$0")/.."
run=${OPENROAD_PYTHON:-openroad -python -no_splash -exit}
cases=tests/cases

quiet() {
  grep -v "^\[" "$1"
}

mkdir -p "$out"
rm -f "$out"/spare_map_*

# a missing database
if $run scripts/check_spare_map.py --before "$database" --after "$out/missing.odb" \
  --edits "$cases/spare_map_bad_target.txt" --report "$out/missing.txt" > "$out/spare_map_missing.log" 2>&1; then
  fail "check_spare_map.py passed a missing database"
fi
grep "^FAIL: no database" "$out/spare_map_missing.log" | sed 's/^/missing database: /' | grep . || exit 1

# the good edit list maps and passes both checks
$run scripts/spare_map_selftest.py edits "$database" "$out" > "$out/spare_map_edits.log" 2>&1 \
  || { quiet "$out/spare_map_edits.log"; exit 1; }
$run eco/map_spares.py --db "$database" --edits "$out/spare_map_edits.txt" --out "$out/spare_map_good.odb" \
  --report "$out/spare_map_good.txt" > "$out/spare_map_good.log" 2>&1 \
  || { quiet "$out/spare_map_good.log"; fail "map_spares.py failed on the good edit list"; }
$run scripts/check_spare_map.py --before "$database" --after "$out/spare_map_good.odb" \
  --edits "$out/spare_map_edits.txt" --report "$out/spare_map_good.txt" > "$out/spare_map_check_good.log" 2>&1 \
  || { quiet "$out/spare_map_check_good.log"; fail "check_spare_map.py failed the good mapping"; }
# the share of spares belongs to the database and is held by the spare check itself, so any share passes here
$run scripts/check_spares.py "$out/spare_map_good.odb" --used "$out/spare_map_good.txt" \
  --share-min 0 --share-max 100 > "$out/spare_map_spares_good.log" 2>&1 \
  || { quiet "$out/spare_map_spares_good.log"; fail "check_spares.py failed the good mapping"; }
echo "good edit list: $(grep -v "^\[\|^note" "$out/spare_map_good.log"); check_spare_map.py and check_spares.py pass"

# every bad edit list is refused with each of its expected messages
for edits in "$cases"/spare_map_bad_*.txt "$out/spare_map_bad_exhausted.txt"; do
  log=$out/$(basename "$edits" .txt).log
  if $run eco/map_spares.py --db "$database" --edits "$edits" --out "$out/spare_map_bad.odb" \
    --report "$out/spare_map_bad.map" > "$log" 2>&1; then
    fail "map_spares.py passed $edits"
  fi
  if test -e "$out/spare_map_bad.odb"; then fail "map_spares.py wrote a database for $edits"; fi
  mapfile -t expected < <(sed -n 's/^# fails with: //p' "$edits")
  test ${#expected[@]} -gt 0 || fail "$edits names no expected failure"
  for text in "${expected[@]}"; do
    grep -qF -- "$text" "$log" || { quiet "$log"; fail "map_spares.py did not say '$text' for $edits"; }
  done
  echo "$(basename "$edits"): refused, ${#expected[@]} expected messages, first: ${expected[0]}"
done

# faults in copies of the good mapping, each seen by the check
$run scripts/spare_map_selftest.py faults "$out/spare_map_good.odb" "$out/spare_map_good.txt" "$out" \
  > "$out/spare_map_faults.log" 2>&1 || { quiet "$out/spare_map_faults.log"; exit 1; }
check() {
  local name=$1 after=$2 report=$3 pattern=$4 what=$5
  if $run scripts/check_spare_map.py --before "$database" --after "$after" --edits "$out/spare_map_edits.txt" \
    --report "$report" > "$out/spare_map_check_$name.log" 2>&1; then
    fail "check_spare_map.py passed the $name fault"
  fi
  grep "$pattern" "$out/spare_map_check_$name.log" | sed "s/^/$what: /" | grep . \
    || { quiet "$out/spare_map_check_$name.log"; fail "check_spare_map.py missed the $name fault"; }
}
check twice "$out/spare_map_good.odb" "$out/spare_map_twice.txt" \
  "^FAIL  spare_[0-9]*_INVx1_[0-9]*: used 2 times (st_inv, st_inv2)$" "spare used twice"
check short "$out/spare_map_good.odb" "$out/spare_map_short.txt" \
  "^FAIL  st_nor (line [0-9]*): on no spare in the mapping report$" "cell with no spare"
check tied "$out/spare_map_tied.odb" "$out/spare_map_good.txt" \
  "^FAIL  st_nand spare_[0-9]*_NAND2x1_[0-9]*/A: left on spare_[0-9]*_high, not on eco_st_inv$" \
  "used input on a tie net"
check far "$out/spare_map_far.odb" "$out/spare_map_far.txt" \
  "^FAIL  st_rep: group [0-9]* is [0-9.]* um from the target, a group with a free INVx1 [0-9.]* um$" \
  "spare in a far group"

# a used spare that the report leaves out fails the spare check
if $run scripts/check_spares.py "$out/spare_map_good.odb" --used "$out/spare_map_short.txt" \
  > "$out/spare_map_spares_short.log" 2>&1; then
  fail "check_spares.py passed a used spare left out of the report"
fi
grep "^FAIL  spare_[0-9]*_NOR2x1_[0-9]*/A: on eco_st_q" "$out/spare_map_spares_short.log" \
  | sed 's/^/used spare not in the report: /' | grep . || fail "check_spares.py missed the unlisted spare"
