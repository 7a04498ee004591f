yosys -import

set flow $::env(FLOW_DIR)

read_slang -f $flow/rtl.f --top fib_top
hierarchy -check -top fib_top

# abc9 is the only mapper of synth_ecp5 here. Wide-LUT muxes are off: they tie
# LUT pairs to one slice, and in the whole design the placed estimate of
# clk_core rose from 37 to 54 MHz without them, and the resolver alone still
# closes at 82 MHz out of context.
synth_ecp5 -nowidelut -top fib_top -json $flow/fib_top.json

tee -o $flow/synth_stat.txt stat
