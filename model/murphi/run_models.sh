#!/usr/bin/env bash
# Murphi model runs
set -euo pipefail

out=${MURPHI_OUT:-build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIME_LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)

# Each run: name, model, the result expected (pass, or text that the error
# report must contain) and the constants changed from the model's own.
runs=(
  "wb_bypass|wb_bypass.m|pass|"
  "rename|rename.m|pass|"
  "rename_one_ckpt|rename.m|pass|CKPT_SLOTS=1 SLOT_CLASSES=2"
  "wb_no_bypass|wb_bypass.m|read does not return the latest write-back seen|FAULT=1"
  "wb_low_port_wins_bypass|wb_bypass.m|read does not return the latest write-back seen|FAULT=2"
  "wb_low_port_wins_lvt|wb_bypass.m|read does not return the latest write-back seen|FAULT=3"
  "rename_flush_keeps_ckpts|rename.m|maps, pointers and checkpoints follow the operations in flight|FAULT=1"
  "rename_flush_no_cancel|rename.m|each physical register has exactly one owner|FAULT=2"
  "rename_retire_frees_per_branch|rename.m|maps, pointers and checkpoints follow the operations in flight|FAULT=3 CKPT_SLOTS=1 SLOT_CLASSES=2"
  "rename_no_dst_valid|rename.m|no register is both free and in the speculative map|FAULT=4"
  "rename_stale_prefetch|rename.m|pop does not take the free-list entry at the head|FAULT=5"
  "rename_test_on_old_head|rename.m|each physical register has exactly one owner|FAULT=6"
  "rename_shared_wrap_bit|rename.m|each physical register has exactly one owner|FAULT=7"
  "rename_ckpt_test_short|rename.m|an idle back end leaves rename free to proceed|FAULT=8"
  "rename_stale_restore_any_time|rename.m|maps, pointers and checkpoints follow the operations in flight|STALE_WINDOW=0"
)

if ! command -v rumur > /dev/null; then
  echo "murphi: rumur not found" >&2
  exit 1
fi
mkdir -p "$out"

passed=0
failed=0
for run in "${runs[@]}"; do
  IFS='|' read -r name model expect settings <<< "$run"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi

  # write the variant and check that every constant took
  source=$out/$name.m
  cp "$here/$model" "$source"
  for setting in $settings; do
    constant=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source"
    if ! grep -q "^  $constant: $value;" "$source"; then
      echo "murphi: $name: constant $constant not found in $model" >&2
      exit 1
    fi
  done

  # generate and build the verifier
  echo "murphi: $name: generating with $threads threads"
  rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # run it under the time limit and judge the result
  echo "murphi: $name: checking (limit ${limit} s)"
  start=$(date +%s)
  status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 || true)
  verdict=FAIL
  if [ "$status" -eq 124 ]; then
    reason="timed out after $limit s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      verdict=PASS
      reason="no error found"
    else
      reason="error found where none was expected (exit $status)"
    fi
  elif [ "$status" -ne 0 ] && grep -q 'error(s) found' "$out/$name.log" \
       && grep -qF "$expect" "$out/$name.log"; then
    verdict=PASS
    reason="fault found: $expect"
  else
    reason="fault not found as expected (exit $status)"
  fi
  echo "murphi: $name: $verdict, $reason, ${explored:-no state count}, $seconds s"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "murphi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
