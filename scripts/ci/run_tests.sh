#!/bin/sh
# runs every test target in parallel, each into its own log, and sums their
# closing lines; a target without a closing line counts as failed
set -u

build=${BUILD:-build}/ci
jobs=${CI_JOBS:-6}
mkdir -p "$build"
rm -f "$build"/*.log "$build"/*.status

# targets of one unit share its build folder, so they run one after another
for target in "$@"; do
  unit=$(echo "$target" | cut -d- -f2)
  echo "$unit $target"
done | awk '{ jobs[$1] = jobs[$1] " " $2 } END { for (unit in jobs) print jobs[unit] }' \
  | xargs -P "$jobs" -I{} sh -c '
  for target in {}; do
    start=$(date +%s)
    make --no-print-directory $target > '"$build"'/$target.log 2>&1
    echo "$? $(( $(date +%s) - start ))" > '"$build"'/$target.status
  done
'

passed=0
failed=0
bad=0
for target in "$@"; do
  read -r code seconds < "$build/$target.status"
  line=$(grep -E '^([A-Za-z-]+: )?[0-9]+ passed, [0-9]+ failed' "$build/$target.log" | tail -1)
  if [ -z "$line" ]; then
    echo "FAIL $target: no closing line (exit $code, ${seconds} s)"
    tail -20 "$build/$target.log"
    bad=$((bad + 1))
    continue
  fi
  target_passed=$(echo "$line" | sed -E 's/^([A-Za-z-]+: )?([0-9]+) passed.*/\2/')
  target_failed=$(echo "$line" | sed -E 's/^([A-Za-z-]+: )?[0-9]+ passed, ([0-9]+) failed.*/\2/')
  passed=$((passed + target_passed))
  failed=$((failed + target_failed))
  if [ "$code" -ne 0 ] || [ "$target_failed" -ne 0 ]; then
    # a target whose every failing check is a listed miss does not stop ci
    unlisted=$(grep -E '^FAIL:? +[A-Za-z0-9_./-]+' "$build/$target.log" \
      | sed -E 's/^FAIL:? +([A-Za-z0-9_./-]+).*/\1/' | sed 's/:$//' | sort -u \
      | while read -r check; do
          grep -q -E "^$target +$check( |$)" ${KNOWN_MISSES:-tests/known_misses.txt} || echo "$check"
        done)
    listed=$(grep -c -E "^$target " ${KNOWN_MISSES:-tests/known_misses.txt})
    if [ -z "$unlisted" ] && [ "$listed" -gt 0 ] && grep -q -E '^FAIL' "$build/$target.log"; then
      echo "MISS $target: $line, every failing check is listed in ${KNOWN_MISSES:-tests/known_misses.txt} (${seconds} s)"
      grep -E '^FAIL' "$build/$target.log" | head -20
      continue
    fi
    echo "FAIL $target: $line (exit $code, ${seconds} s)"
    grep -E 'FAIL|%Error|[Ee]rror:' "$build/$target.log" | head -20
    bad=$((bad + 1))
  else
    echo "pass $target: $line (${seconds} s)"
  fi
done

echo "$passed passed, $((failed + bad)) failed"
[ "$bad" -eq 0 ]
