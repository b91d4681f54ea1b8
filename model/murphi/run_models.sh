#!/usr/bin/env bash
# ============================================================================
# run_models.sh
# Build and check the dispatch models
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/model/murphi
work=$root/build/model
threads=2
time_limit=${MODEL_TIME_LIMIT:-600}

if ! command -v rumur > /dev/null; then
  { apt-get update -qq && apt-get install -y -qq rumur; } \
    || { echo "rumur is missing and cannot be installed"; exit 1; }
fi
mkdir -p "$work" || exit 1

passed=0
failed=0

# Rule 2 is the broken distance rule and must end in the deadlock error.
# The kind count is set per run to keep each run under five minutes.
runs="
dispatch_messages 0 3 pass
dispatch_messages 1 8 pass
dispatch_messages 2 5 deadlock
dispatch_pipeline 0 3 pass
dispatch_pipeline 1 5 pass
dispatch_pipeline 2 5 deadlock
"

while read -r model rule kinds expect; do
  [ -z "$model" ] && continue
  name=${model}_rule${rule}
  sed -e "s/^\( *DISPATCH_RULE *:\).*/\1 $rule;/" \
      -e "s/^\( *KINDS *:\).*/\1 $kinds;/" \
      "$source_dir/$model.m" > "$work/$name.m"

  result=fail
  if rumur --threads $threads --deadlock-detection off --output "$work/$name.c" "$work/$name.m" \
       > "$work/$name.rumur.log" 2>&1 \
     && gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
       > "$work/$name.gcc.log" 2>&1; then
    start=$(date +%s)
    timeout "$time_limit" "$work/$name" > "$work/$name.out" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$work/$name.out" | tail -n 1)
    if [ "$expect" = pass ]; then
      if [ $status -eq 0 ] && grep -q "No error found" "$work/$name.out" && [ -n "$states" ]; then
        result=pass
      fi
    elif [ $status -eq 1 ] && grep -q "deadlock with input stopped\|drains when input stops" "$work/$name.out"; then
      result=pass
    fi
    echo "$name: $result, expected $expect, ${states:-?} states, ${seconds} s, exit $status"
  else
    echo "$name: fail, model did not build (see $work/$name.rumur.log or .gcc.log)"
  fi

  if [ $result = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done <<< "$runs"

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
