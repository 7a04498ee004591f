#!/bin/sh
# usage: run_model.sh name model expect threads [sed expression ...]
set -u
name=$1
model=$2
expect=$3
threads=$4
shift 4
out=${BUILD:-build}/formal
mkdir -p "$out"

# variant source, every edit must change it
cp "$model" "$out/$name.m"
for expression in "$@"; do
  cp "$out/$name.m" "$out/$name.before"
  sed -i -e "$expression" "$out/$name.m" || exit 1
  if cmp -s "$out/$name.m" "$out/$name.before"; then
    echo "$name: fail: edit '$expression' matched nothing"
    exit 1
  fi
done

rumur --threads "$threads" "$out/$name.m" -o "$out/$name.c" || exit 1
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

# the model has five minutes
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

# expect is pass, or the error text of the counterexample
if [ $status -eq 124 ]; then
  verdict="fail: time-out"
elif [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    verdict=pass
  else
    verdict="fail: $(grep -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
  fi
else
  if [ $status -ne 0 ] && grep -A2 'error trace for the error' "$out/$name.log" | grep -qF "$expect"; then
    verdict="pass (counterexample: $expect)"
  else
    verdict="fail: expected counterexample '$expect' not found"
  fi
fi

echo "$name: $verdict; $explored; wall ${seconds} s" | tee "$out/$name.result"
case $verdict in pass*) exit 0 ;; *) exit 1 ;; esac
