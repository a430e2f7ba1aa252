#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/model/murphi
build_dir=$root/build/model
threads=2
time_limit=300

mkdir -p "$build_dir"
for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "model: $tool not found" >&2; exit 1; }
done

# BUILD AND RUN ONE VERIFIER
# check NAME SOURCE EXPECT, EXPECT is "pass" or "fail"
check() {
  local name=$1 source=$2 expect=$3
  local c_file=$build_dir/$name.c binary=$build_dir/$name log=$build_dir/$name.log
  local status=0

  [ -f "$source" ] || { echo "model: $source missing" >&2; return 1; }
  rm -f "$c_file" "$binary" "$log"
  rumur --quiet --threads "$threads" --colour off --output "$c_file" "$source" ||
    { echo "FAIL $name: rumur rejected $source"; return 1; }
  cc -O2 -mcx16 -o "$binary" "$c_file" -lpthread ||
    { echo "FAIL $name: verifier did not compile"; return 1; }
  timeout "$time_limit" "$binary" > "$log" 2>&1 || status=$?

  local summary
  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within ${time_limit}s"
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found\.' "$log" && [ -n "$summary" ]; then
      echo "PASS $name: $summary"
      return 0
    fi
    echo "FAIL $name: exit $status, see $log"
    sed -n '/error trace for the error/,+3p' "$log" | sed -n 3p
    return 1
  fi

  # a removed fix must be caught
  local reason
  reason=$(sed -n '/error trace for the error/,+3p' "$log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)
  if [ "$status" -ne 0 ] && grep -q '1 error(s) found' "$log" && [ -n "$reason" ]; then
    echo "PASS $name caught: $reason"
    return 0
  fi
  echo "FAIL $name: removed fix not caught (exit $status), see $log"
  return 1
}

# MODELS
passed=0
failed=0
tally() { if "$@"; then passed=$((passed + 1)); else failed=$((failed + 1)); fi; }
if [ "${1:-}" = --mutants ]; then
  for fix in FIX_TRACKER_BY_SET FIX_FINDER_MASK FIX_EVICT_SAVED_LINK FIX_RESERVE_AT_TAG; do
    mutant=$build_dir/without_$fix.m
    sed "s/^  $fix: true;/  $fix: false;/" "$source_dir/pipeline.m" > "$mutant"
    grep -q "^  $fix: false;" "$mutant" || { echo "model: $fix not found in pipeline.m" >&2; exit 1; }
    tally check "without_$fix" "$mutant" fail
  done
  mutant=$build_dir/without_FIX_CREDIT_ON_FIFO_EXIT.m
  sed "s/^  FIX_CREDIT_ON_FIFO_EXIT: true;/  FIX_CREDIT_ON_FIFO_EXIT: false;/" "$source_dir/messages.m" > "$mutant"
  grep -q "^  FIX_CREDIT_ON_FIFO_EXIT: false;" "$mutant" || { echo "model: fix not found in messages.m" >&2; exit 1; }
  tally check without_FIX_CREDIT_ON_FIFO_EXIT "$mutant" fail
else
  tally check messages "$source_dir/messages.m" pass
  tally check pipeline "$source_dir/pipeline.m" pass
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
