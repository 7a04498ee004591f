#!/bin/sh
set -eu
flow=$2
CLOCK_SINKS_OUT="$flow/clocks.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$flow/fib_top.json" --seed "${PNR_SEED:-1}" $([ -n "${PNR_SEED:-}" ] && echo --placer heap) \
  --report "$flow/pnr_report.json" --write "$flow/routed.json" --textcfg "$flow/fib_top.config" --log "$flow/pnr.log"
