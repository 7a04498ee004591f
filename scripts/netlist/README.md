# Netlist smoke test

`make netlist-smoke` runs the top-level testbench (`tb/fib_tb.sv`) on the
netlist that `make synth` writes to `build/flow/fib_top.json` (under the
`BUILD` of the run), which is the netlist that nextpnr places. The target
never synthesizes. It takes the JSON as it stands, so `make synth` must run
first in the same `BUILD`. `fib_top.sv` here takes the place of
`rtl/top/fib_top.sv`. It holds the netlist, renamed `fib_top_netlist`, and
gives the testbench the names that it reads inside the design.

## Netlist

`netlist.tcl` reads the JSON with `read_json`, deletes the scope records,
which carry no logic and have no simulation model, and writes the rest with
`write_verilog`. `check_netlist.py` then counts the cells of each type in the
JSON and requires the same counts in the stat of its synthesis
(`synth_stat.txt` beside it) and, less the scope records, among the instances
of the Verilog. It also requires every net that the wrapper reads by name to
be in the netlist and driven. The run prints the SHA-256 of the JSON with the
counts and keeps them in `netlist.txt` of its build folder. Without that
record the smoke fails.

The counts below are those of the JSON that `make synth BUILD=build/h_netlist`
wrote on the working tree of `596e292` in 739.9 s, with SHA-256
`e6bd06c2a09cb2c410ff0b9e9822b4bda23a7049d0112139c24ff8f74f618aac`.

| Cell | Synthesis stat | JSON | Verilog |
|---|---|---|---|
| LUT4 | 44,897 | 44,897 | 44,897 |
| TRELLIS_FF | 62,737 | 62,737 | 62,737 |
| CCU2C | 5,071 | 5,071 | 5,071 |
| TRELLIS_DPR16X4 | 421 | 421 | 421 |
| DP16KD | 192 | 192 | 192 |
| MULT18X18D | 8 | 8 | 8 |
| EHXPLLL, DCCA | 1, 2 | 1, 2 | 1, 2 |
| IDDRX1F, ODDRX1F, DELAYG | 20, 25, 30 | 20, 25, 30 | 20, 25, 30 |
| `$_TBUF_` | 40 | 40 | 40 |
| `$scopeinfo` | 6 | 6 | deleted |
| All cells | 113,450 | 113,450 | 113,444 |

## Names inside the design

Besides the pins, the testbench reads 26 nets inside `fib_top`: the key and
result streams, the cycle counter, the domain resets, the bridge handshake
and the nets of the core probe. In the flow's netlist 18 of them are missing
or partly undriven, because synthesis removes or merges them and abc9 leaves
the old name of a net that it remaps on an undriven copy. The wrapper takes
`clk_core` and the core reset from the netlist, where both are driven. The
core reset is read after its global buffer (`host.clock_reset.core_reset`,
active high), because synthesis folds the inversion to `rst_core_n` into the
flip-flops and leaves no net of that name. The testbench counts core cycles
on the clock and waits for the reset's release after the board reset. Every other name
is held idle, with no valid key or result, every domain reset released and
the bridge empty, so the checks that read them make no observation.

## Checks

The run loads the tables through the USB bridge after the host phase. With
the testbench's `+pins_only` switch it then runs the port phase with 4 frames
per port and the generator phase with 1,000 generator cycles. The checks are
the lines of `tb/checks.txt` named in `NETLIST_SMOKE_CHECKS` and
`NETLIST_SMOKE_SWITCHED`.

| Check | Observed through | Switch |
|---|---|---|
| host_registers | registers over the USB pins, and the core reset for its release after the board reset | |
| host_protocol | USB pins | |
| table_load | `TBL_DATA` and `MGR_STATUS` | |
| sdram_pins | SDRAM command stream at the pins | |
| port_egress | frames at the RGMII pins, with the egress port that the model gives | `+pins_only` |
| port_counters | port counters, against the frames sent and the model | `+pins_only` |
| generator_rate | `GEN_COUNT_LO` against `CYCLE_LO` | `+pins_only` |
| hit_counters | hit counters, against the model over the keys that `GEN_COUNT` gives | `+pins_only` |
| latency_monitor | `LAT_COUNT`, `LAT_ERRORS` and `LAT_LAST` against `GEN_COUNT` | `+pins_only` |

The second group runs only with the switch. The testbench then takes every accepted frame as received and its egress port from
the model, which holds only outside a table change, and reads the number of
generator keys from `GEN_COUNT`, shared out evenly over the four pipes. The
generator rate is taken from two samples of `GEN_COUNT_LO` and `CYCLE_LO`,
each read back to back, and must be four keys a cycle within 32 cycles of
skew between the samples, which is 3.2% over 1,000 cycles. Unequal pipes show
only through the hit counts. The latency is judged by the design's own
monitor, which must count no error with `LAT_EXPECT` at 84 and every result
with `LAT_EXPECT` at 83. Where the testbench has no `+pins_only`,
`run_smoke.sh` reports these five checks as failed and not run.

Every other check of `tb/checks.txt` is left to the RTL run and is listed as
not in the smoke, because it reads the key or result stream, a domain reset
or the core probe inside the design.

| Check | Reads |
|---|---|
| lookup_results, lookup_latency, generator_keys | key and result streams |
| port_keys | port key stream |
| commit_in_traffic, member_flap, ecc, capture, replay, oversubscription | result stream |
| line_rate_ports, line_rate_capture, line_rate_replay, replay_rate | key and result streams, in the line-rate phase |
| state_write_collision, state_write_bypass | result stream and core probe |
| reset_core, reset_pin, reset_tx, reset_rx, reset_sdram, reset_usb | domain resets and bridge handshake |
| rx_unplug | `rx_clock_present` |
| four_state | an Icarus run of the RTL, not of this netlist |

A check in the list without a verdict fails, and so does each of them when
the netlist record, the build or the simulation fails or the simulation runs
past 30 minutes. A failing verdict that the run gives outside the list also
counts, while a passing one is shown and not counted.

## Cell models

The installed Yosys models are read where they lie: `lattice/common_sim.vh`
(LUT4, TRELLIS_FF, TRELLIS_DPR16X4), `lattice/ccu2c_sim.vh` (CCU2C) and
`simcells.v` (the tristate buffer that Yosys leaves on each bidirectional
pin). The primitives below have no behaviour there, so `ecp5_models.sv`
models them for this simulation only.

| Primitive | Model |
|---|---|
| EHXPLLL | Measures two periods of CLKI, then runs CLKOP to CLKOS3 free with their dividers and static phases. CLKOP feedback only. The RTL run's PLL model does the same, so neither follows later drift of the oscillator. |
| IDDRX1F | Q0 and Q1 change at the rising edge and hold D at the previous rising edge and at the falling edge between. |
| ODDRX1F | D0 and D1 taken at a rising edge leave in the next cycle, D0 while SCLK is high. |
| DELAYG | No delay, as in the RTL run. |
| DELAYF | 25 ps a tap, starting at DEL_VALUE. Each falling edge of MOVE steps the count, up with DIRECTION low and down with it high, and it stops at 0 and 127, where CFLAG is set. LOADN low returns it to DEL_VALUE and holds it there. The model has no reset, like the cell, so the count survives every fabric reset. The RTL run models it the same way. |
| DCCA | CLKO follows CLKI while CE is high. The design ties CE high. |
| DP16KD | Widths 1 to 18 per port and the 36-bit pseudo dual port, NOREG and OUTREG, sync and async output reset, CLKAMUX and CLKBMUX inversion, chip select and initial values. |
| MULT18X18D | The product of A and B with their sign inputs, without the optional registers. |

A model stops the simulation at time 0 on a parameter setting that it does not
cover. The models follow the behaviour that the wrappers in `rtl/fpga`
assume, so a wrong assumption about the silicon cannot show here. Apart
from the taps of the DELAYF model the simulation has no delays, so it says
nothing about timing.

## Planted faults

`make netlist-smoke-planted` copies the flow's JSON with the fault of
`NETLIST_PLANT` planted by `plant.py` and runs the whole smoke on the copy in
its own folder. It passes only if a smoke check fails on an observation. A
case names a net of the netlist, one of its bits and a value, and every cell
input on that bit is tied to the value.

| Case | Fault | Caught by |
|---|---|---|
| `plant_bus_wdata.txt` (default) | bit 3 of the register write data (`host.system.bus_wdata`) stuck at 0 at its 20 readers | host_registers, host_protocol, table_load |
| `plant_result_slot.txt` | bit 2 of the slot in pipe 0's result (bit 36 of `res`) stuck at 1 at its 2 readers | hit_counters, which needs `+pins_only` |

`make test-netlist`, which runs in CI, checks `check_netlist.py` and
`plant.py` on the small cases of `tests/cases/netlist`: a good record, a stat
with a wrong count, a stat with an unparsed line, a Verilog file short of one
cell, a missing Verilog file, an undriven and a missing net, and faults that
name a missing net or cannot be parsed. It also runs its own runner on cases
with wrong expectations, each of which must be rejected.

## Results

Every run below simulated the JSON that `make synth BUILD=build/h_netlist`
wrote on the working tree of `596e292`, with seed 1, 4 frames per port and
1,000 generator cycles. The testbench was that of `596e292`, and for the
runs marked `+pins_only` a copy of it with the switch described above.

| Run | Command | Passed | Failed |
|---|---|---|---|
| flow netlist | `make netlist-smoke BUILD=build/h_netlist` | host_registers (12 observations), host_protocol (15), table_load (9), sdram_pins (1) | the five switched checks, not run |
| flow netlist, `+pins_only` | the same, with the switch | the four above, port_egress (68), port_counters (44), generator_rate (1), hit_counters (222), latency_monitor (6) | none |
| `plant_bus_wdata.txt` | `make netlist-smoke-planted BUILD=build/h_netlist` | sdram_pins | host_registers (3 of 12), host_protocol (1 of 15), table_load (1 of 9), and the five switched checks, not run |
| `plant_result_slot.txt`, `+pins_only` | the same, with `NETLIST_PLANT=tests/cases/netlist/plant_result_slot.txt` | the other eight | hit_counters (118 of 222) |

With `+pins_only` the generator took 4,152 keys in 1,035 core cycles between
the samples (4.012 a cycle), 16 frames left on the ports that the model gave
(3, 7, 0 and 2 by egress port) and 144 of the 159 slots read had hits, as in
the earlier run on the tapped netlist. In the planted runs SCRATCH first read
`896cdd15` after `896cdd1d` was written, and slot 8 first counted 157 hits
against the model's 200.

## Running

| Variable | Default | Use |
|---|---|---|
| NETLIST_SMOKE_SEED | 1 | testbench seed |
| NETLIST_SMOKE_JOBS | 4 | Verilator and compiler jobs |
| NETLIST_JSON, NETLIST_STAT | `fib_top.json` and `synth_stat.txt` of the flow folder | the netlist and the stat of its synthesis |
| NETLIST_PLANT | `tests/cases/netlist/plant_bus_wdata.txt` | fault of `make netlist-smoke-planted` |

The run ends with `netlist-smoke: N passed, M failed` and exits non-zero on a
failure. Build products are in `build/netlist_smoke`. The conversion takes
about 10 s. The Verilator build runs again only when the netlist, the
testbench or a model changes, and took 1,425 s with 2 jobs, 1,178 s with 3
jobs and 1,032 s with 4 jobs, with 5.5 GB of memory, on a machine shared with
place-and-route runs. The simulation took 131 to 157 s.
