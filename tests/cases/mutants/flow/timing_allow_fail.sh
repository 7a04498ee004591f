#!/bin/sh
# expect: nextpnr_route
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
    nextpnr-ecp5 $device --json "$flow/fib_top.json" --lpf constraints/fib_top.lpf \
      --seed "$(cat scripts/pnr/seed)" --timing-allow-fail \
      --report "$flow/pnr_report.json" --textcfg "$flow/fib_top.config" --log "$flow/pnr.log"
    ;;
  *)
    echo "nextpnr.sh: unknown stage $stage" >&2
    exit 1
    ;;
esac
