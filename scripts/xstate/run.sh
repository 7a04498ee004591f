#!/usr/bin/env bash
# usage: run.sh build_dir units_file log [stand-in sources...]
set -u

build=$1
units=$2
log=$3
shift 3
stand_ins="$*"

form=${XSTATE_FORM:-short}
planted_cycles=${XSTATE_PLANTED_CYCLES:-200}
if [ "$form" = long ]; then
  time_limit=${XSTATE_TIME_LIMIT:-3600}
else
  time_limit=${XSTATE_TIME_LIMIT:-600}
fi

mkdir -p "$build"
rm -f "$log"
passed=0
failed=0
detail=""

note() {
  detail="$detail
     $*"
}

finish() {
  local verdict=$1
  shift
  {
    echo "$verdict four_state: $*$detail"
    echo "four-state: $passed passed, $failed failed"
  } > "$log"
  cat "$log"
  [ "$verdict" = PASS ]
}

case $form in
  short | long) ;;
  *)
    failed=1
    finish FAIL "not run, XSTATE_FORM is '$form', not short or long"
    exit 1
    ;;
esac

if [ ! -s "$units" ] || [ "$(cat "$units")" = none ]; then
  failed=1
  finish FAIL "not run, no unit elaborates (see $units)"
  exit 1
fi

# unit options of the testbench, without its verilator-only probe
options=$(sed 's| tb/core_probe.sv||' "$units")
folders=$(echo "$options" | grep -oE -- '-y [^ ]+' | cut -d' ' -f2)
packages=$(echo "$options" | grep -oE '[^ ]+_pkg[.]sv')

# wrappers of vendor cells: every module whose file selects cells for synthesis
for folder in $folders; do
  grep -l '^`ifdef SYNTHESIS' "$folder"/*.sv 2>/dev/null
done | sort | while read -r path; do
  echo "$(basename "$path" .sv) $path"
done > "$build/wrappers.txt"

# The block-RAM models clear their words and output registers at time zero,
# as the FPGA does at configuration. This run is about words read before
# they are written, so Icarus gets copies without those power-up values.
mkdir -p "$build/models"
wrapper_sources=""
for path in $(cut -d' ' -f2 "$build/wrappers.txt"); do
  name=$(basename "$path" .sv)
  case $name in
    fib_ebr_block | fib_port_ram)
      awk '/^`else/ {simulation = 1} /^`endif/ {simulation = 0}
           simulation && /^ *\/\/ blocks are cleared at configuration/ {next}
           simulation && /^ *initial begin/ {skipping = 1}
           skipping {if (/^ *end *$/) skipping = 0; next}
           simulation {sub(/ = '"'"'0;/, ";")}
           {print}' "$path" > "$build/models/$name.sv"
      if awk '/^`else/ {simulation = 1} /^`endif/ {simulation = 0}
              simulation && (/initial/ || /= *'"'"'0/ || /= *[0-9]+'"'"'/) {found = 1}
              END {exit !found}' "$build/models/$name.sv"; then
        failed=1
        finish FAIL "not run, the power-up values of $path could not be removed"
        exit 1
      fi
      wrapper_sources="$wrapper_sources $build/models/$name.sv"
      ;;
    *)
      wrapper_sources="$wrapper_sources $path"
      ;;
  esac
done

# rtl to plain verilog, one design per folder
translate() {
  local out=$1
  shift
  mkdir -p "$out"
  rm -f "$out/fib_top.v"
  echo "$options rtl/fpga/fib_ecp5_cells.sv $*" > "$out/sources.f"
  XSTATE_OUT=$out XSTATE_TOP=fib_top XSTATE_WRAPPERS=$build/wrappers.txt \
    yosys -q -l "$out/yosys.log" -c scripts/xstate/translate.tcl > /dev/null 2>&1 && [ -s "$out/fib_top.v" ]
}

# icarus reads the wrappers and the packages that they name, and no other rtl
wrapper_packages=$(for name in $(grep -ohE '\b[A-Za-z_0-9]+_pkg\b' ${wrapper_sources:-/dev/null} | sort -u); do
  echo "$packages" | tr ' ' '\n' | grep "/$name[.]sv$"
done)

simulate() {
  local out=$1
  shift
  iverilog -g2012 -o "$out/fib_tb_x.vvp" -s fib_tb_x "$out/fib_top.v" $wrapper_packages $wrapper_sources \
    tb/fib_tb_x.sv > "$out/iverilog.log" 2>&1 || return 1
  timeout "$time_limit" vvp -n "$out/fib_tb_x.vvp" "$@" > "$out/run.log" 2>&1
  grep -qE '^(PASS|FAIL) four_state:' "$out/run.log"
}

# A planted fault runs idle and must make the board group fail. Each runs in
# the background beside the design run and leaves its verdict in a file.
plant() {
  local name=$1
  local source=$2
  local out=$build/$name
  rm -f "$out/verdict"
  mkdir -p "$out"
  if translate "$out" "$source" && simulate "$out" +core_cycles="$planted_cycles" \
     && grep -q '^FAIL four_state:' "$out/run.log" \
     && grep -qE '^ +board: [0-9]+ of [0-9]+ samples unknown' "$out/run.log"; then
    echo "PASS $(grep -m1 -oE 'board: [0-9]+ of [0-9]+ samples unknown' "$out/run.log")" > "$out/verdict"
  else
    echo "FAIL see $out" > "$out/verdict"
  fi
}

plant counter_no_reset tests/cases/xstate/system_regs_no_reset.sv &
counter_job=$!
plant ram_start tests/cases/xstate/system_regs_ram_start.sv &
ram_job=$!

# design as built
start=$(date +%s)
if ! translate "$build/design" $stand_ins; then
  failed=$((failed + 1))
  wait $counter_job $ram_job
  finish FAIL "not run, yosys does not translate the design: $(grep -m1 -E 'error|ERROR' "$build/design/yosys.log")"
  exit 1
fi
translated=$(date +%s)

if python3 scripts/xstate/check_power_up.py "$build/design/fib_top.v" $(echo "$options" | grep -oE '[^ ]+[.]sv') \
     $(for folder in $folders; do ls "$folder"/*.sv; done) $stand_ins > "$build/design/power_up.log" 2>&1; then
  passed=$((passed + 1))
  note "$(tail -1 "$build/design/power_up.log")"
else
  failed=$((failed + 1))
  note "power-up values: FAIL $(head -3 "$build/design/power_up.log" | tr '\n' ' ')"
fi

form_options=+traffic
[ "$form" = short ] && form_options="$form_options +short"
if simulate "$build/design" $form_options; then
  result=$(grep -E '^(PASS|FAIL) four_state:' "$build/design/run.log" | sed 's/^[A-Z]* four_state: //')
  if grep -q '^PASS four_state:' "$build/design/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  note "design, $form form: $result"
  detail="$detail
$(awk '/^(PASS|FAIL) four_state:/ {show = 1; next} show && /^     / {print}' "$build/design/run.log" | sed 's/^/  /')"
else
  failed=$((failed + 1))
  result="the icarus run did not finish, see $build/design/iverilog.log and run.log"
  note "design, $form form: $result"
fi
finished=$(date +%s)
note "times: translation $((translated - start)) s, check and simulation $((finished - translated)) s"

# Planted counter without its reset drives led[2] unknown.
wait $counter_job
if grep -q '^PASS' "$build/counter_no_reset/verdict" 2>/dev/null; then
  passed=$((passed + 1))
  note "planted counter without reset is caught: $(cut -d' ' -f2- "$build/counter_no_reset/verdict")"
else
  failed=$((failed + 1))
  note "planted counter without reset is NOT caught, see $build/counter_no_reset"
fi

# Planted counter that starts from an unwritten block word. It is caught only
# if the block-RAM models start at x.
wait $ram_job
if grep -q '^PASS' "$build/ram_start/verdict" 2>/dev/null; then
  passed=$((passed + 1))
  note "planted counter loaded from an unwritten block word is caught: $(cut -d' ' -f2- "$build/ram_start/verdict")"
else
  failed=$((failed + 1))
  note "planted counter loaded from an unwritten block word is NOT caught, see $build/ram_start"
fi

# Planted power-up value: setundef invents one for the register that has
# none in the source. The power-up check must fail on it.
case_source=tests/cases/xstate/power_up_case.sv
mkdir -p "$build/power_up_case"
if yosys -q -l "$build/power_up_case/yosys.log" \
     -p "read_slang $case_source --top power_up_case; setundef -zero -init; write_verilog -noattr $build/power_up_case/invented.v" \
     > /dev/null 2>&1 \
   && ! python3 scripts/xstate/check_power_up.py "$build/power_up_case/invented.v" "$case_source" \
     > "$build/power_up_case/check.log" 2>&1 \
   && grep -q 'power_up_case held' "$build/power_up_case/check.log"; then
  passed=$((passed + 1))
  note "planted power-up value is caught: $(grep -m1 'power_up_case held' "$build/power_up_case/check.log")"
else
  failed=$((failed + 1))
  note "planted power-up value is NOT caught, see $build/power_up_case"
fi

if [ -n "$stand_ins" ]; then
  failed=$((failed + 1))
  note "stand-in cells were used: $stand_ins"
fi

if [ "$failed" -eq 0 ]; then
  finish PASS "$result"
else
  finish FAIL "$result"
fi
