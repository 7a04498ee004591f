yosys -import

read_json $::env(NETLIST_JSON)

# scope records carry no logic and have no simulation model
delete t:\$scopeinfo

yosys rename fib_top fib_top_netlist
write_verilog -noattr $::env(NETLIST_DIR)/fib_top_netlist.v
