#!/usr/bin/env bash
set -u

quick=0
if [ "$1" = --candidates ]; then
  quick=1
  shift
fi
out=$1
shift

mkdir -p "$out"
if [ $quick = 1 ]; then
  units=$out/candidates.txt
  reasons=$out/candidate_reasons.txt
else
  units=$out/units.txt
  reasons=$out/reasons.txt
fi
rm -f "$reasons" "$out/"elaborate_*.log

order="CORE PORTS TEST CAPTURE"
declare -A folders=([CORE]=rtl/asic [PORTS]=rtl/port [TEST]=rtl/test [CAPTURE]=rtl/sdram)
declare -A defines=(
  [CORE]="fib_lookup_core fib_update_manager"
  [PORTS]="fib_ports"
  [TEST]="fib_key_generator fib_latency_monitor fib_hit_counters"
  [CAPTURE]="fib_sdram_subsystem"
)
declare -A words=([CORE]=core [PORTS]=ports [TEST]=test [CAPTURE]=capture)

# a unit left out keeps its folder off the search path, so that its modules
# in the untaken branches of fib_top are never read
options() {
  local dirs="rtl/common rtl/host rtl/fpga rtl/top"
  local flags=""
  for unit in $order; do
    if [[ " $* " == *" $unit "* ]]; then
      flags="$flags -G${unit}_PRESENT=1"
      dirs="$dirs ${folders[$unit]}"
    else
      flags="$flags -G${unit}_PRESENT=0"
    fi
  done
  local packages
  packages=$(for dir in $dirs; do find "$dir" -name '*_pkg.sv' 2>/dev/null; done | grep -v '^rtl/common/fib_pkg.sv$' | sort)
  local probe=""
  [[ " $* " == *" CORE "* ]] && probe=tb/core_probe.sv
  echo "$flags $(for dir in $dirs; do [ -d "$dir" ] && echo -n "-y $dir "; done) rtl/common/fib_pkg.sv $(echo $packages) rtl/top/fib_top.sv $probe"
}

elaborate() {
  local log=$1
  shift
  "$@" $TB_EXTRA $TB_SOURCES > "$log" 2>&1
}

first_errors() {
  grep -E '%Error' "$1" | grep -v -E 'Exiting due to|Command Failed' | head -3 | sed -E 's/^%Error[^:]*: //' | tr '\n' ' '
}

candidates=""
for unit in $order; do
  if ls "${folders[$unit]}"/*.sv > /dev/null 2>&1; then
    candidates="$candidates $unit"
  else
    echo "${words[$unit]} has no sources in ${folders[$unit]}" >> "$reasons"
  fi
done

if [ $quick = 1 ]; then
  options $candidates > "$units"
  exit 0
fi

# every candidate together first, each alone only when that fails
if elaborate "$out/elaborate_all.log" "$@" $(options $candidates); then
  options $candidates > "$units"
  exit 0
fi

elaborate "$out/elaborate_host.log" "$@" $(options) &
for unit in $candidates; do
  elaborate "$out/elaborate_${words[$unit]}.log" "$@" $(options $unit) &
done
wait

if grep -q '%Error' "$out/elaborate_host.log"; then
  echo "host $(first_errors "$out/elaborate_host.log")" >> "$reasons"
  echo "none" > "$units"
  exit 0
fi

chosen=""
for unit in $candidates; do
  if grep -q '%Error' "$out/elaborate_${words[$unit]}.log"; then
    echo "${words[$unit]} does not elaborate: $(first_errors "$out/elaborate_${words[$unit]}.log")" >> "$reasons"
  else
    chosen="$chosen $unit"
  fi
done

# units that elaborate alone but not together are dropped from the end
while [ -n "$chosen" ] && ! elaborate "$out/elaborate_all.log" "$@" $(options $chosen); do
  last=${chosen##* }
  chosen=${chosen% *}
  echo "${words[$last]} does not elaborate with the others: $(first_errors "$out/elaborate_all.log")" >> "$reasons"
done

options $chosen > "$units"
