# Netlist smoke test

`make netlist-smoke` runs the top-level testbench (`tb/fib_tb.sv`) on the
synthesized netlist of the whole design in place of the RTL. The testbench,
its board models and the reference model are unchanged. `fib_top.sv` here
takes the place of `rtl/top/fib_top.sv`: it holds the netlist, renamed
`fib_top_netlist`, and gives the nets that the testbench reads inside the
design the hierarchical names it uses for them.

## Netlist

The netlist that is simulated is not the one that `make synth` writes to
`build/flow`. `synth_taps.tcl` runs the flow's own script
(`scripts/synth/synth.tcl`) again on the same sources with the same Yosys,
with one change. After flattening, each net of `taps.txt` is tied to a new
output port named `tap_<name>`, and `synth_ecp5` then continues as in the
flow. The testbench reads these nets, and the flow's netlist cannot provide
them because abc9 leaves the old names of the nets it remaps on undriven
copies. In the flow's netlist 18 of the 26 nets are missing or partly
undriven.

A port keeps the logic that drives it, so the tapped netlist holds logic that
the flow removes or merges. Everything else is the flow's netlist. The cell
counts of both, on the sources where the smoke test was first run, are given
below. Each run writes its own in `build/netlist_smoke/synth/synth_stat.txt`.

| Cell | Flow (`make synth`) | Tapped |
|---|---|---|
| LUT4 | 44,897 | 45,572 |
| TRELLIS_FF | 62,737 | 62,771 |
| CCU2C | 5,071 | 5,073 |
| TRELLIS_DPR16X4 | 421 | 429 |
| DP16KD | 192 | 192 |
| MULT18X18D | 8 | 8 |
| DCCA | 2 | 2 |
| EHXPLLL, IDDRX1F, ODDRX1F, DELAYG | 1, 20, 25, 30 | 1, 20, 25, 30 |
| All cells | 113,450 | 114,169 |

`check_taps.py` requires every tap to be an output of the netlist with the
width in `taps.txt`, and every bit of it driven by a cell or constant. With
`--self-test` it first renames one tap and removes the driver of another in a
copy of the netlist, and fails unless both are caught. Both run on every
smoke run, before the netlist is converted to Verilog.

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
| DCCA | CLKO follows CLKI while CE is high. The design ties CE high. |
| DP16KD | Widths 1 to 18 per port and the 36-bit pseudo dual port, NOREG and OUTREG, sync and async output reset, CLKAMUX and CLKBMUX inversion, chip select and initial values. |
| MULT18X18D | The product of A and B with their sign inputs, without the optional registers. |

A model stops the simulation at time 0 on a parameter setting that it does not
cover. The models follow the behaviour that the wrappers in `rtl/fpga`
assume, so a wrong assumption about the silicon cannot show here. The
simulation has no delays, so it says nothing about timing.

## Checks

The run loads the tables through the USB bridge, then runs the port phase with
4 frames per port and the generator phase with 1,000 generator cycles
(`+phases=port,generator`), about 2 ms of simulated time. The checks are the
lines of `tb/checks.txt` named in `NETLIST_SMOKE_CHECKS`.

| Check | Observed through |
|---|---|
| host_registers, host_protocol, table_load | pins, and the core reset for the release after the board reset |
| lookup_results, lookup_latency | key and result streams |
| port_keys, port_egress, port_counters | pins, key and result streams |
| generator_keys, generator_rate, hit_counters, latency_monitor | registers, key and result streams |
| sdram_pins | SDRAM command stream at the pins |

Every other check of `tb/checks.txt` is left to the RTL run and is listed as
not in the smoke. These are the commit, member-flap, state-write, ECC and
oversubscription phases, every reset and unplug phase, capture and replay,
and the four-state run. A check in the list without a verdict fails, and so
does each of them when the netlist, the build or the simulation fails or the
simulation runs past 30 minutes.

A fault planted once in a copy of the tapped netlist was caught. With the
LUT4 before bit 1 of the member field of pipe 0's result inverted,
lookup_results failed 1,567 of its 14,072 observations and the other checks
passed.

## Running

| Variable | Default | Use |
|---|---|---|
| NETLIST_SMOKE_SEED | 1 | testbench seed |
| NETLIST_SMOKE_JOBS | 8 | Verilator and compiler jobs |

The run ends with `netlist-smoke: N passed, M failed` and exits non-zero on a
failure. Build products are in `build/netlist_smoke`. The synthesis takes
about 9 minutes, the Verilator build about 12 minutes with 8 jobs and 5.5 GB
of memory, and the simulation about 3 minutes. The synthesis runs again only
when a source or script changes, and the build only when the netlist, the
testbench or a model changes.
