#!/bin/sh
# expect: nextpnr_pack
set -eu

stage=$1
flow=$2
device="--85k --package CABGA554 --speed 6"

case $stage in
  pack)
    nextpnr-ecp5 $device --json "$flow/fib_top.json" --lpf constraints/fib_top.lpf \
      --pack-only --log "$flow/pack.log"
    ;;
  *)
    echo "nextpnr.sh: unknown stage $stage" >&2
    exit 1
    ;;
esac
