#!/usr/bin/env bash
set -u

# check_mapping.sh BUILD SOURCE: synthesizes the delay line at a few sizes and
# prints PASS or FAIL for each, from the cell counts of synth_ecp5
build=$1
source=$2
mkdir -p "$build"

for size in 86:16 64:3 12:5 22:17 33:32 7:6; do
  width=${size%:*}
  delay=${size#*:}
  name=mapping_${width}_${delay}
  stat=$build/$name.stat

  if ! yosys -q -l "$build/$name.log" -p "read_slang $source --top fib_delay_line -G WIDTH=$width -G DELAY=$delay; \
      synth_ecp5 -top fib_delay_line; tee -q -o $stat stat" > /dev/null 2>&1; then
    echo "FAIL $name (synthesis failed)"
    continue
  fi

  # one ram of 16 words per 4 bits and depth, flip-flops only in the
  # pointer; five words or fewer in flip-flops alone
  if [ "$delay" -le 5 ]; then banks=0; pointer=$(( width * delay ));
  elif [ "$delay" -le 16 ]; then banks=1; pointer=4; else banks=2; pointer=5; fi
  expected_rams=$(( banks * ((width + 3) / 4) ))
  rams=$(awk '$2 == "TRELLIS_DPR16X4" {print $1}' "$stat")
  flops=$(awk '$2 == "TRELLIS_FF" {print $1}' "$stat")
  others=$(awk '$2 ~ /^(DP16KD|PDPW16KD|TRELLIS_FF|TRELLIS_DPR16X4|LUT4|PFUMX|L6MUX21|CCU2C)$/ {next} $1 ~ /^[0-9]+$/ && $2 ~ /^[A-Z]/ {print $2}' "$stat" | tr '\n' ' ')
  blocks=$(awk '$2 ~ /^(DP16KD|PDPW16KD)$/ {print $1}' "$stat")

  if [ "${rams:-0}" = "$expected_rams" ] && [ "${flops:-0}" = "$pointer" ] && [ -z "$blocks" ] && [ -z "$others" ]; then
    echo "PASS $name (${rams:-0} TRELLIS_DPR16X4, $flops TRELLIS_FF)"
  else
    echo "FAIL $name (${rams:-0} TRELLIS_DPR16X4 against $expected_rams, ${flops:-0} TRELLIS_FF against $pointer, block rams ${blocks:-0}, other cells: ${others:-none})"
  fi
done
