# Four-state run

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

## Block RAM

The simulation model of `fib_ebr_block` clears its words and both output
registers at time zero, as the FPGA does at configuration. The SRAM macros of
the ASIC power up with arbitrary contents, and the point of this run is a word
read before it is written, so `run.sh` gives Icarus a copy of the model
without the clear. It deletes the `initial` procedure of the simulation branch
and the `= '0` initialisers there, and the run fails if anything of the kind
is left. The copy is written to `models/` in the build folder.
`fib_port_ram` has no power-up value and is used as it is. Memories that
Yosys infers from rtl arrays are written without an initial value. Every
block RAM, port buffer, FIFO and delay line therefore starts at x.

Two checks show that this holds. The testbench has one `fib_ebr_block` and
one `fib_port_ram` of its own, reads address 0 of each without a write, and
fails unless every bit is x. The planted case `system_regs_ram_start.sv`
(below) is caught only when the blocks start at x.

## Testbench

The testbench drives the 25 MHz oscillator and the reset pin, and models the
board around the design:

| Model | Behaviour |
|---|---|
| USB bridge chip | `CLKOUT` at 60 MHz. `RXF#` is low whenever a host byte waits, `TXE#` is always low, outputs change 5 ns after the clock and `D` is driven 2.5 ns after `OE#` falls. Replies are matched to reads in order. |
| PHY, one per port | 125 MHz receive clock with its own offset (up to 75 ppm), data centred on both edges. Frames are 64-byte IPv4 UDP frames with a 7-byte preamble, SFD, FCS and a 12-byte gap. Transmitted frames are counted from `TX_CTL`. |
| SDRAM | CAS latency and burst length from the mode register. The device sees its clock 4 ns after the pin. Read data is x from 2.5 ns after an edge until 5.4 ns, and a word never written reads x. Timing is not checked. |

The reset pin is released at 200 ns, before the pll model locks at about
0.62 us, so every domain leaves reset two edges of its own clock after the
lock. The run then goes through these phases, all through the pins:

1. `ID` and `SCRATCH` are read and written.
2. A table is staged (13 commands, the last a `COMMIT`). IPv4 has one route,
   the default, to group 5, whose four members of weight 1 on slots 16 to 19
   go to ports 0 to 3. The group hashes `dst` alone, and the testbench
   chooses one destination for each egress port from the hash of the lookup
   specification.
3. Once `SDR_STATUS` shows the controller ready, two replay keys are written
   and read back through the SDRAM window, and capture is enabled.
4. Once every port runs (`PORT_STATUS[1]`), and in the long form once the
   commit is done, every port receives four frames, one to each egress port.
5. The two keys are replayed, and a result word is read back.
6. Every port receives six more frames, and 3.3 us into them, while their
   capture records are written, `RESET[2]` resets the sdram domain alone.
   Once the controller is ready again every port receives two more frames,
   and `CAP_COUNT` and one capture record are read.

Each phase checks what it reads, and a register read without a reply within
200 us, a wait that runs out, or phases that do not end within their limit
(400 us short, 2.5 ms long) fail the run.

## Forms

The table clear after the reset takes 40,960 core cycles (819 us), and the
receive clocks must be clean for 1 ms before the ports run, so a run with
routed traffic covers about 1.15 ms. At about 55 us of simulated time a minute
that is too long for CI.

| Form | Target | Cuts | Covers |
|---|---|---|---|
| short | `make tb-x` (run by `make test-tb`) | The clean count of every port is loaded with 1,990 of its 2,000 windows, and the SDRAM power-up wait with 200 of its 10,100 cycles, each time it starts. | Everything above, except that the table clear still runs, so every lookup misses, no frame reaches an egress queue and the commit is left staged. |
| long | `make four-state` | none | Everything above, with the commit done, frames on every transmit port, and the replayed keys routed. |

Both counters are known when they are loaded, so the cut hides no x. The
short form checks that each cut was made.

## Checks

Every pin is sampled 1 ns after each rising and falling edge of its domain
clock, from the edge that ends the domain reset. No settling cycles are
allowed. Every pin register is either reset asynchronously or, like both
stages of a ddr output cell, reloaded at every edge from reset logic, and the
reset synchronizer holds a domain for two edges of its own clock, which loads
both ddr stages before the reset ends.

| Group | Pins | Clock and reset | A sample fails on |
|---|---|---|---|
| usb | `RD#`, `WR#`, `OE#`, `SIWU#` | `usb_clkout`, `rst_usb_n` | x or z |
| usb | `D[7:0]` | | x (z is a released bus) |
| tx | `TXC`, `TX_CTL`, `TXD` of all four ports | `clk_tx`, `rst_tx_n` | x or z |
| sdram | `CLK`, `CKE`, `CS#`, `RAS#`, `CAS#`, `WE#`, `BA`, `A`, `DQM` | `clk_sdram`, `rst_sdram_n` | x or z |
| sdram | `DQ[31:0]`, while the SDRAM model does not drive it | | x (z is a released bus) |
| board | `LED[7:0]`, PHY resets, `MDC`, `MDIO` (a `tri1` net, so a released line reads one) | `clk_core`, `rst_core_n` | x or z |

During the reset of the sdram domain alone the pins are checked against the
controller's stop. The sdram reset reaches the controller only through a
two-flop synchronizer, so the stop request rises at the second `clk_sdram`
edge after `rst_sdram_n` asserts, or at the third if the first stage goes
metastable. Edges here are the rising `clk_sdram` edges counted from the
assertion, and both bounds below include that extra edge. An ACTIVE or REFRESH
decided in the cycle of the request passes the controller's command register
and the pin register, so it is at the pins up to edge 4 (5) and never later. A
read slot begun in that cycle takes longest to finish, and `command_reset`
follows at most 13 edges after the request, which resets the pin registers
just after edge 15 (16). The specification of the stop is in the Resets
section of "Capture, replay and SDRAM controller".

| Samples of the reset | Rule |
|---|---|
| every sample | every pin known, and `DQ` either released or driven on all 32 bits |
| after edge 5 | `CS#` low only with a READ or WRITE, the access of the slot in progress |
| from edge 16, and from the edge where `command_reset` is high | `CKE` low, `CS#`, `RAS#`, `CAS#` and `WE#` high, `DQM` F, `DQ` released, and every bank opened by an ACTIVE at the pins closed again by a READ or WRITE with auto precharge or by a PRECHARGE |

`DQ` is not checked while the SDRAM model drives it, because read beats that
the device still gives after the pins are reset are no fault of the
controller. `command_reset` is probed in the netlist at
`capture.capture_replay.command_reset`. A reset held for fewer than 16 edges
fails the run, since the last rule would go unchecked. The verdict gives the
edges seen in the reset: the last ACTIVE or REFRESH, the last `CS#` low, the
first with `command_reset` high and the first from which the pins stay at
their reset values. The run makes one sdram reset, which asserts as a capture
write slot begins, so that its ACTIVE and WRITE reach the pins in the reset.
It shows the pins at that one point of a slot only. The longest case, a read
slot begun in the cycle of the request, is not reached.

Icarus does not join the testbench's `sdram_dq` net to the inout port of the
netlist, so the SDRAM model reads `dut.sdram_dq` and forces it while it
drives read data.

Three further checks belong to the run. `check_power_up.py` fails when a
register of the netlist has a power-up value that its rtl module does not give
it, by declaration or in an initial procedure. Constant tables that Yosys
makes from case statements are counted apart. Each check is shown to fail on a
planted fault in `tests/cases/xstate`. The planted netlists run idle for 200
core cycles, in the background beside the design run.

| Case | Fault | Expected |
|---|---|---|
| `system_regs_no_reset.sv` | copy of `fib_system_regs` whose cycle counter has no reset, so `LED[2]` is x | the board group fails |
| `system_regs_ram_start.sv` | copy of `fib_system_regs` whose cycle counter starts from a block word that is never written, so `LED[2]` is x while the block starts at x | the board group fails |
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
- the key generator, ECC injection, hit counters, member-state changes after
  the load, IPv6 and frames that the receive checks reject
- an MDIO frame. The MDIO master leaves reset with the board reset, before the
  core, and `MDC` and `MDIO` are seen idle only
- the reset of any domain alone but the sdram domain, a receive clock loss,
  and an access in the first cycle after a reset
- the pins during the reset of the core, tx, usb and receive domains, and
  during the board reset. The asynchronous resets see no edge at time zero,
  so the reset synchronizers are x until their first clock edge.
- in the short form, lookups on a loaded table and the transmit side with
  frames

## Targets

| Target | Form | Units | Log |
|---|---|---|---|
| `make tb-x` (run by `make test-tb`) | short | those of the Verilator testbench build | `build/tb/x.log`, read by the testbench summary |
| `make four-state` | long | every unit with sources | `build/xstate/alone/x.log` |

Both end with `four-state: N passed, N failed`. `XSTATE_FORM` selects the
form, `XSTATE_TIME_LIMIT` the wall-clock limit of each Icarus run (600 s
short, 3,600 s long), and `TB_EXTRA` stand-in cells make the run fail.
