#!/bin/sh
# expect: nextpnr_stage
set -eu

stage=$1
flow=$2
device="--85k --package CABGA554 --speed 7"

case $stage in
  route)
    nextpnr-ecp5 $device --json "$flow/fib_top.json" --lpf constraints/fib_top.lpf \
      --seed "$(cat scripts/pnr/seed)" \
      --report "$flow/pnr_report.json" --textcfg "$flow/fib_top.config" --log "$flow/pnr.log"
    ;;
  *)
    nextpnr-ecp5 $device --json "$flow/fib_top.json" --lpf constraints/fib_top.lpf \
      --pack-only --log "$flow/pack.log"
    ;;
esac
