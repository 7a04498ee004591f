#!/bin/sh
# a log without its END line counts as one failure
passed=0
failed=0
for log in "$@"; do
  name=$(basename "$log" .log)
  count=$(grep -c '^PASS' "$log")
  passed=$((passed + count))
  count=$(grep -c '^FAIL' "$log")
  failed=$((failed + count))
  if ! grep -q '^END ' "$log"; then
    echo "FAIL $name did not finish (see $log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
