#!/usr/bin/env bash
set -u

build=$1
shift
passed=0
failed=0
index=0

while IFS=$'\t' read -r file expression check; do
  index=$((index + 1))
  dir=$build/planted/$index
  mkdir -p "$dir"
  sed -e "$expression" "$file" > "$dir/$(basename "$file")"
  if cmp -s "$file" "$dir/$(basename "$file")"; then
    echo "FAIL plant $index: the expression no longer changes $file"
    failed=$((failed + 1))
    continue
  fi
  if ! $TB_COMPILE --binary -O2 -j "${TB_JOBS:-0}" $(cat "$build/units/units.txt") "$dir/$(basename "$file")" $TB_SOURCES \
       -Mdir "$dir/sim" -o fib_tb > "$dir/build.log" 2>&1; then
    echo "FAIL plant $index: the planted copy of $file does not build (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  timeout 1800 "$dir/sim/fib_tb" "$@" +stop_after="$check" > "$dir/run.log" 2>&1
  if grep -q "^FAIL $check:" "$dir/run.log"; then
    echo "PASS plant $index in $file is caught by $check: $(grep -m1 "^FAIL $check:" "$dir/run.log" | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "FAIL plant $index in $file is not caught by $check"
    failed=$((failed + 1))
  fi
done < "${TB_PLANTS:-tb/plants.txt}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
