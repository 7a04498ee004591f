#!/bin/sh
set -eu

stage=$1
flow=$2
device="--85k --package CABGA554 --speed 7"

case $stage in
  pack)
    nextpnr-ecp5 $device --json "$flow/fib_top.json" --lpf constraints/fib_top.lpf \
      --pack-only --log "$flow/pack.log"
    ;;
  route)
    # the routed netlist, the per-net delays and the clock insertion delays
    # feed the crossing bounds of make cdc-routed
    CLOCK_SINKS_OUT="$flow/clocks.json" FLOORPLAN_OUT="$flow/floorplan.txt" \
    nextpnr-ecp5 $device --json "$flow/fib_top.json" --lpf constraints/fib_top.lpf \
      --seed "${PNR_SEED:-$(cat scripts/pnr/seed)}" --placer static --pre-place scripts/pnr/floorplan.py \
      --post-route scripts/ooc/clock_sinks.py --detailed-timing-report \
      --report "$flow/pnr_report.json" --write "$flow/routed.json" \
      --textcfg "$flow/fib_top.config" --log "$flow/pnr.log" ${PNR_OPTIONS:-}
    ;;
  *)
    echo "nextpnr.sh: unknown stage $stage" >&2
    exit 1
    ;;
esac
