#!/bin/sh
set -eu
flow=$2
CLOCK_SINKS_OUT="$flow/clocks.json" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$flow/fib_top.json" --seed 1 \
  --report "$flow/pnr_report.json" --write "$flow/routed.json" --textcfg "$flow/fib_top.config" --log "$flow/pnr.log"
