#!/usr/bin/env bash
set -u

build=$1
binary=$2
seed=$3
checks=$4
shift 4
arguments="$*"

mkdir -p "$build"
log=$build/sim.log
rm -f "$log" "$build/sim.time"

# the smoke's lines of tb/checks.txt, each of which must be there
printf '%s\n' $checks > "$build/names.txt"
awk 'NR == FNR {want[$1]; next} ($1 in want)' "$build/names.txt" tb/checks.txt > "$build/checks.txt"
found=$(wc -l < "$build/checks.txt")
wanted=$(wc -l < "$build/names.txt")

echo "netlist-smoke: tapped netlist, $(awk '$2 == "cells" {print $1}' "$build/synth/synth_stat.txt" 2>/dev/null) cells"

if [ "$found" -ne "$wanted" ]; then
  echo "FAIL testbench: tb/checks.txt has $found of the $wanted smoke checks" > "$log"
elif [ ! -x "$binary" ]; then
  echo "FAIL testbench: the netlist or its simulation build failed" > "$log"
else
  /usr/bin/time -f '%e s elapsed, %M KB' -o "$build/sim.time" \
    timeout 1800 stdbuf -oL "$binary" +verilator+seed+"$seed" +seed="$seed" $arguments +checks="$build/checks.txt" > "$log" 2>&1
  echo "netlist-smoke: simulation $(tail -1 "$build/sim.time")"
fi

grep -E ' (FAIL|NOTE) |^units:|run ends|^%' "$log" | head -40
echo "netlist-smoke: not in the smoke: $(awk 'NR == FNR {want[$1]; next} !/^#/ && NF >= 2 && !($1 in want) {print $1}' \
  "$build/names.txt" tb/checks.txt | tr '\n' ' ')"

# a verdict that the run gives outside the smoke list still counts
tb/summarize.sh "$build/checks.txt" "$build" "$log" | head -n -1
passed=$(grep -c '^PASS' "$build/summary.txt")
failed=$(grep -c '^FAIL' "$build/summary.txt")
extra=$(grep -E '^(PASS|FAIL) [a-z_0-9]+:' "$log" | awk 'NR == FNR {want[$1]; next} !(substr($2, 1, length($2) - 1) in want)' \
  <(cat "$build/names.txt"; echo testbench) - )
if [ -n "$extra" ]; then
  echo "$extra"
  passed=$((passed + $(echo "$extra" | grep -c '^PASS')))
  failed=$((failed + $(echo "$extra" | grep -c '^FAIL')))
fi
echo "netlist-smoke: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
