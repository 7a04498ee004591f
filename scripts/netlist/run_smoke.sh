#!/usr/bin/env bash
set -u

build=$1
seed=$2
testbench=$3
checks=$4
switched=$5
shift 5
arguments="$*"

binary=$build/sim/fib_tb
log=$build/sim.log
mkdir -p "$build"
rm -f "$log" "$build/sim.time"

# the switched checks run only if the testbench has +pins_only. Without it
# they fail as not run, and only the table load follows the host phase
left=""
if grep -q 'plusargs("pins_only")' "$testbench" 2>/dev/null; then
  checks="$checks $switched"
  arguments="$arguments +pins_only +phases=port,generator"
else
  left=$switched
  arguments="$arguments +phases=load"
fi

# the smoke's lines of tb/checks.txt, each of which must be there
printf '%s\n' $checks > "$build/names.txt"
awk 'NR == FNR {want[$1]; next} ($1 in want)' "$build/names.txt" tb/checks.txt > "$build/checks.txt"
found=$(wc -l < "$build/checks.txt")
wanted=$(wc -l < "$build/names.txt")

# the netlist record, written when the netlist was converted
identity=0
if grep -q '^netlist: the verilog holds' "$build/netlist.txt" 2>/dev/null; then
  grep -v '^netlist' "$build/netlist.txt" | sed 's/^/netlist-smoke: /'
  identity=1
fi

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
  <(printf '%s\n' $checks $left) tb/checks.txt | tr '\n' ' ')"

tb/summarize.sh "$build/checks.txt" "$build" "$log" | head -n -1
passed=$(grep -c '^PASS' "$build/summary.txt")
failed=$(grep -c '^FAIL' "$build/summary.txt")
for name in $left; do
  echo "FAIL $name: not run, $testbench has no +pins_only switch"
  failed=$((failed + 1))
done
if [ "$identity" -eq 0 ]; then
  echo "FAIL netlist: no record that the simulated netlist is the flow's (see $build/netlist.txt)"
  failed=$((failed + 1))
fi

# a failure outside the smoke list still counts, a pass there does not
extra=$(grep -E '^(PASS|FAIL) [a-z_0-9]+:' "$log" | awk 'NR == FNR {want[$1]; next} !(substr($2, 1, length($2) - 1) in want)' \
  <(printf '%s\n' $checks $left testbench) - )
if [ -n "$extra" ]; then
  echo "$extra" | sed 's/^PASS/outside the smoke, not counted: PASS/'
  failed=$((failed + $(echo "$extra" | grep -c '^FAIL')))
fi
echo "netlist-smoke: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
