# Four-state start-up run

Icarus does not compile much of the rtl, so the four-state run simulates
Yosys's elaboration of it instead of the source text. `translate.tcl` reads
the units that the testbench builds with `read_slang --keep-hierarchy` and
writes them as plain Verilog with `write_verilog -noattr`. Registers without
a reset or a power-up value in the rtl stay without one, so Icarus starts them
at x. Icarus then runs `tb/fib_tb_x.sv` on that netlist.

Modules that wrap vendor cells are left as black boxes in Yosys, because Yosys
has a simulation model of only a few of those cells. A wrapper is every module
whose file selects its cells with `` `ifdef SYNTHESIS`` (the pll, the ddr and
delay cells of the I/O, the block RAMs and the port buffers). Icarus compiles
their simulation branch from the source, which is the model that the Verilator
testbench runs. The black-box instances carry every localparam and genvar of
their module, and these are removed before the netlist is written, since
Icarus takes them as illegal overrides.

## Start-up and checks

The testbench drives the 25 MHz oscillator, the 60 MHz bridge clock and the
four receive clocks, and keeps every other input idle: `RXF#` and `TXE#` high,
the receive pins low and the PHY interrupts high. The bridge chip and the
SDRAM never drive their buses, and `MDIO` has its board pull-up. The reset pin
is released at 200 ns, before the pll model locks at about 0.62 us, so every
domain leaves reset two edges of its own clock after the lock. That is the
fewest edges that the reset synchronizers allow.

Every pin is sampled 1 ns after each rising and falling edge of its domain
clock, from the edge that ends the domain reset, for 6,000 core cycles after
the core reset ends. The run covers the SDRAM controller's 100 us power-up
wait, its initialisation commands and its first refreshes.

| Group | Pins | Clock and reset | A sample fails on |
|---|---|---|---|
| usb | `RD#`, `WR#`, `OE#`, `SIWU#` | `usb_clkout`, `rst_usb_n` | x or z |
| usb | `D[7:0]` | | x (z is a released bus) |
| tx | `TXC`, `TX_CTL`, `TXD` of all four ports | `clk_tx`, `rst_tx_n` | x or z |
| sdram | `CLK`, `CKE`, `CS#`, `RAS#`, `CAS#`, `WE#`, `BA`, `A`, `DQM` | `clk_sdram`, `rst_sdram_n` | x or z |
| sdram | `DQ[31:0]` | | x (z is a released bus) |
| board | `LED[7:0]`, PHY resets, `MDC`, `MDIO` | `clk_core`, `rst_core_n` | x or z |

No settling cycles are allowed after a domain reset ends. Every pin register
is either reset asynchronously or, like both stages of a ddr output cell,
reloaded at every edge from reset logic, and the reset synchronizer holds a
domain for two edges of its own clock, which loads both ddr stages before the
reset ends.

Two further checks belong to the run. `check_power_up.py` fails when a
register of the netlist has a power-up value that its rtl module does not give
it, by declaration or in an initial procedure. Constant tables that Yosys
makes from case statements are counted apart. Each check is shown to fail on a
planted fault in `tests/cases/xstate`:

| Case | Fault | Expected |
|---|---|---|
| `system_regs_no_reset.sv` | copy of `fib_system_regs` whose cycle counter has no reset, so `LED[2]` is x | the board group fails |
| `power_up_case.sv` | a register without a power-up value, given one by `setundef -zero -init` | the power-up check names it |

## What the run covers

The netlist has the x behaviour of its cells, not that of the source. A
two-way multiplexer with an unknown select gives x wherever its arms differ,
where the source's `if` takes the else branch. Most register enables are such
multiplexers in front of the register, so an unknown enable makes the register
unknown where the source would hold it. `bwmuxmap` turns bitwise multiplexers
into gates that are also x under an unknown select. A multiplexer of several
arms is written as a `casez` function, so an unknown select takes the default
arm, as the source's `case` does. Yosys fills the case arms that cannot be
selected with x constants, and these reach nothing while the select is known.
On the whole the run is more pessimistic than a four-state run of the source
would be, so an x that it reports may need the source to confirm it.

The run does not cover the following:

- the simulation-only checks of the rtl (`` `ifndef SYNTHESIS``), which Yosys drops
- the ASIC macro models in `rtl/asic/lib`, since the FPGA wrappers are built
- traffic, register accesses and the reset of one domain alone, since every input is idle
- the pins before a domain reset ends. The asynchronous resets see no edge at
  time zero, so the reset synchronizers are x until their first clock edge.

## Targets

| Target | Units | Log |
|---|---|---|
| `make tb-x` (run by `make test-tb`) | those of the Verilator testbench build | `build/tb/x.log`, read by the testbench summary |
| `make four-state` | every unit with sources | `build/xstate/alone/x.log` |

Both end with `four-state: N passed, N failed`. `XSTATE_CORE_CYCLES` sets the
run length, and `TB_EXTRA` stand-in cells make the run fail.
