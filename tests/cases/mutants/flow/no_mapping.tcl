# expect: synthesis
yosys -import

set flow $::env(FLOW_DIR)

read_slang -f $flow/rtl.f --top fib_top
hierarchy -check -top fib_top
yosys proc
write_json $flow/fib_top.json

tee -o $flow/synth_stat.txt stat
