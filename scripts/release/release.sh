#!/usr/bin/env bash
set -u

out=$RELEASE
seeds=$RELEASE_SEEDS
committed=${seeds%% *}
tb_targets=$RELEASE_TB_TARGETS
limit=$RELEASE_PNR_LIMIT
jobs=$RELEASE_SIM_JOBS
products=${RELEASE_PRODUCTS:-}
flow=${RELEASE_SYNTH:-$FLOW}
skip=" ${RELEASE_SKIP:-} "

mkdir -p "$out/items"
rm -f "$out"/items/* "$out/summary.md" "$out/dry_run.txt"

skipped() {
  case $skip in *" $1 "*) return 0 ;; esac
  return 1
}

# one release item: its log and exit status, or a mark that it was skipped
item() {
  local name=$1
  shift
  if skipped "$name"; then
    echo skipped > "$out/items/$name.status"
    return
  fi
  echo "release: $name started $(date +%T)"
  "$@" > "$out/items/$name.log" 2>&1
  echo $? > "$out/items/$name.status"
  echo "release: $name ended $(date +%T), exit $(cat "$out/items/$name.status")"
}

checkout() {
  local changed
  changed=$(git status --porcelain | wc -l)
  echo "commit $(git rev-parse HEAD), $([ "$changed" -eq 0 ] && echo "clean tree" || echo "$changed files changed")"
  [ "$changed" -eq 0 ]
}

# place, route and check one seed in its own folder. A dry run takes the
# nextpnr outputs of an earlier run instead
seed_run() {
  local seed=$1
  local dir=$out/seed$seed
  rm -rf "$dir"
  mkdir -p "$dir"

  if [ -n "$products" ]; then
    for file in pnr.log pnr.time pnr.status pnr_report.json routed.json clocks.json fib_top.config floorplan.txt; do
      [ -e "$products/seed$seed/$file" ] && ln -s "$(realpath "$products/seed$seed/$file")" "$dir/$file"
    done
  elif skipped pnr; then
    return
  else
    ln -s "$(realpath "$flow/fib_top.json")" "$dir/fib_top.json"
    python3 scripts/release/check_route_options.py --folder "$dir" --seed "$seed" > "$dir/options.log" 2>&1 || return
    echo "release: seed $seed placing and routing $(date +%T)"
    env -u PNR_OPTIONS PNR_SEED="$seed" /usr/bin/time -f '%e s elapsed, %M KB' -o "$dir/pnr.time" \
      timeout "$limit" scripts/pnr/nextpnr.sh route "$dir" > "$dir/stdout.log" 2>&1
    echo $? > "$dir/pnr.status"
    echo "release: seed $seed nextpnr ended $(date +%T), exit $(cat "$dir/pnr.status")"
  fi

  # which clocks have a global network (the summary judges the same log)
  if [ -e "$dir/pnr.log" ]; then
    python3 scripts/pnr/check_globals.py "$dir/pnr.log" > "$dir/globals.log" 2>&1
  fi

  if [ -e "$dir/routed.json" ]; then
    make --no-print-directory hold-routed HOLD_RUN="$dir" HOLD_OUT="$dir/hold" > "$dir/hold.log" 2>&1
    echo $? > "$dir/hold.status"
    make --no-print-directory cdc-routed CDC_RUN="$dir" CDC_SYNTH="$flow" CDC_OUT="$dir/cdc" > "$dir/cdc.log" 2>&1
    echo $? > "$dir/cdc.status"
  fi

  if [ "$seed" = "$committed" ]; then
    item bitstream ecppack --input "$dir/fib_top.config" --bit "$out/fib_top.bit"
  fi
}

simulations() {
  item netlist-smoke make --no-print-directory netlist-smoke NETLIST_SMOKE_JOBS="$jobs" \
    NETLIST_JSON="$flow/fib_top.json" NETLIST_STAT="$flow/synth_stat.txt"
  for target in $tb_targets; do
    item "$target" make --no-print-directory "$target" TB_JOBS="$jobs"
  done
}

item checkout checkout
for tool in "yosys -V" "nextpnr-ecp5 --version" "verilator --version" "iverilog -V"; do
  $tool 2>&1 | head -1
done > "$out/tools.txt"

if [ -n "${RELEASE_SYNTH:-}" ]; then
  echo "synthesis taken from $flow" > "$out/items/synth.log"
  echo skipped > "$out/items/synth.status"
else
  item synth make --no-print-directory synth
fi
item pins python3 scripts/pins/check_pins.py "$flow/fib_top.json" constraints/fib_top.lpf

if [ -n "$products" ]; then
  echo "the nextpnr outputs of $products, not placed and routed by this run" > "$out/dry_run.txt"
fi

for seed in $seeds; do
  seed_run "$seed" &
done
simulations &
wait

python3 scripts/release/summarize.py --release "$out" --seeds "$seeds" \
  --items "checkout synth pins bitstream netlist-smoke $tb_targets"
