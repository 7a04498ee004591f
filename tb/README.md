# Top-level testbench

`fib_tb` drives `fib_top` through its pins only and checks what comes out
against the reference model (`model/fib_model_pkg.sv`). The board around the
design is modelled as follows.

| Model | File | Behaviour |
|---|---|---|
| Oscillator and reset pin | `fib_tb.sv` | 25 MHz, 37 ppm slow, and the board reset pin. The PLL model rounds its half periods to the picosecond, so the core, transmit and SDRAM clocks run at their nominal frequencies. |
| USB bridge chip | `usb_host_model.sv` | FT232H synchronous FIFO with `CLKOUT` at 60 MHz, 35 ppm slow. Outputs change 5 ns after the clock, and `RXF#` and `TXE#` are withdrawn on 10% of edges. Replies are matched to requests in order. |
| PHY, one per port | `rgmii_phy_model.sv` | Receive clock with its own offset (60, -80, 95 and -20 ppm) that drifts in a random walk within 100 ppm. RGMII with the PHY's internal delay in both directions. The clock stops on request. Transmitted frames are rebuilt and their preamble, FCS and gap checked. |
| SDRAM | `sdram_model.sv` | 16M x 32 SDR with command and timing checks (assumed figures of a -6 part), used once the controller is built. Until then the pins are checked at their tied-off values. |

The testbench observes two things besides the pins. The key and result
streams of `fib_top` (`port_valid`, `test_valid`, `res_valid` and their
records) are read at every core edge, so that every lookup is checked for its
result and its latency. `core_probe.sv` is bound into `fib_lookup_core` when
the core is built and reports live-table writes and group reads, which finds
the lookups that read a live word at the edge of its write.

## Prediction

Every result is compared with `fib_lookup` on the model image of its epoch.
Table commands are applied to the model (`fib_device`) as they are staged. A
command that can change what lookups of the active epoch see is staged inside
a change window: the results of lookups that entered during the window may
show the image before the change, after it, or any state between its commands,
and nothing else. A lookup that read the live word at the edge of its write
must show the word before the write. A live word written during a window must
equal one of the masks the model went through.

| Quantity | Predicted |
|---|---|
| Result of every lookup (reason, group, member, slot, port, hash, flags, carried fields) | exactly, or one of the states of a change window |
| Latency | exactly 84 core cycles, in order |
| Key of every port frame | exactly, from the frame's headers |
| Egress port and content of every frame | exactly: the port of its result, bytes unchanged, order kept per ingress and egress |
| Admit drops with paced traffic | zero, because a frame is sent only while every egress queue it may reach is estimated to hold less than 2,048 bytes |
| Admit drops at 4 x line rate to one port | delivered plus dropped equals forwarded, dropped bytes at least the offered bytes less the port's capacity over the sending time less 5,638 bytes (queue and one frame); the port's busy fraction is reported |
| Generator keys and hit counts | exactly, from the specified key sequence and the model |
| ECC counters and `ECC_LAST` | exactly, from the walks of the lookups that crossed the corrupted node |

A reset or an unplug makes the frames inside the affected part free to be
lost, but never changed, duplicated, reordered or sent to another port. Frames
sent once the part is back must all arrive.

## Line-rate phase

All four PHY models send 64-byte IPv4 frames back to back at 1000 Mb/s. With
the preamble and the 12-byte gap a frame takes 84 byte times, so each port
receives 1.488 Mpps and the four together 5.95 Mpps. Port p sends eight flows
whose lookups in the active image leave on port (p + 1) mod 4, chosen with
the model, so every egress port carries the frames of exactly one ingress
port. No egress port is oversubscribed, because it only has to send what one
receive clock delivers. A receive clock within 100 ppm and an oscillator
37 ppm off leave the receive clock at most 137 ppm faster than `clk_tx`,
which brings 0.41 frames more over 2 ms, and an egress queue holds 62
minimum frames.

Before the traffic starts, the replay keys are written into the SDRAM through
the bridge, and the capture ring is cleared and enabled. The traffic runs for
`+rate_us` microseconds, the replay run starts 20 us into it with the reset
value of `RPL_RATE`, and the number of keys, 2.5 per microsecond of traffic
less 40 us, makes the run end inside the traffic. The traffic goes on for at
least 20 us after the last replay key. Afterwards every capture record and
every replay result is read back through the bridge.

The host window is driven as fast as the bridge allows, in batches of 64
commands with a wait after each. `SDR_ADDR` steps only for a command taken,
so reading it after a batch shows whether every command was taken. A read is
fetched from `SDR_RDATA` right after the next command has been taken, which
requires the read to have finished, and before the next read can finish. A
read that finished early would show as two equal neighbouring words, so a
batch with two equal neighbours is read again one word at a time, polling
`SDR_STATUS` until the read has finished. A batch that fails is sent again
with the wait 50 ns longer, up to 2 us. The figures at the pins are taken
from a monitor on `RX_CTL` at each rising `RXC` edge and from the transmit
side of the PHY models.

| Quantity | Predicted |
|---|---|
| Frame starts at the receive pins | exactly 84 receive cycles apart, 1.488095 Mpps within 100 ppm |
| Frames | every one looked up, sent once and intact on port p + 1, port counters exact, no drop of any kind |
| Transit from a frame's end at its receive pins to its start at the transmit pins | spread at most one frame time (672 ns), plus 137 ppm of the window, plus 100 ns |
| Transmit rate of a port | the receive rate of its source port, within that spread over its transmit span |
| Capture ring | one record for every port result, slots in arrival order (any order within one core cycle), every record equal to the result, `CAP_COUNT` and `CAP_WRPTR` equal to the results, `CAP_OVERFLOW` zero |
| Replay results | every key taken in order, every result unit equal to the result at the core output, `RPL_DONE` the key count, `RPL_LOST` zero, no rate missed |
| Replay rate | key k taken 20 k or 20 k + 1 core cycles after key 0 |

The transit spread has three parts. The path through the receive side,
lookup and reader is fixed except for the phases of the clock-crossing
synchronizers, which 100 ns covers. A frame then waits at most one frame time
behind the one before it on the wire. A receive clock faster than `clk_tx`
adds its offset, at most 137 ppm, times the window. A transmit side that
falls behind by even 1% goes past the bound within 100 us.

The replay keys fall due every 20 core cycles from the take of key 0, which is
2.5 M keys/s at 50 MHz (Interface, Capture and replay). Key k is never taken
before its due cycle, and it waits at most one cycle, for a port key in its
pipe, because the key FIFO hands port keys to one pipe at least 14 core
cycles apart. Every key must therefore be taken 0 or 1 cycles after its due
cycle, which holds the mean rate over N keys within 1 / (20 (N - 1)) of
2.5 M keys/s. Counting in core cycles leaves the oscillator offset out. The
SDRAM bandwidth and the share of cycles that carry data are reported between
the first and the last replay key, not checked.

## Core and board resets

After a core reset or the board reset the model restarts from its reset image,
in which every table is zero, and holds the commands staged until the table
clear ends. The registers read right after the release must show their reset
values, with `MGR_STATUS` at `0x6` and `HIT_STATUS` at `0x2`, and every lookup
must miss. A result word staged during the clear must wait for its end and
survive it. `MGR_STATUS` is polled back to back near the end of the clear,
and bit 1 must clear between 40,944 and 41,216 core cycles after the release.
These are the specified 40,960 cycles, less 16 for where the count starts and
plus 256 for the polling over the bridge. A longer clear fails the check.

The image is then loaded again in two commits. After the first, which leaves
out the member states, every routed lookup must drop for a down group. After
the second the results must equal the model again.

For the core reset the USB FIFO runs without gaps around the `RESET` write, so
that a read waits in the bridge at the release. It must be taken in the first
or second core cycle after it, and a run in which no read waits fails the
check. The board reset clears the bridge, so there the first request only has
to come after the release.

## Units not yet built

`fib_top` ties off absent units with `CORE_PRESENT`, `PORTS_PRESENT`,
`TEST_PRESENT` and `CAPTURE_PRESENT`. `select_units.sh` takes every unit with
sources and, if that set does not elaborate, tries each unit alone and keeps
those that do. A unit left out stays off the search path, so none of its files
is read. Every check in `checks.txt` names the units it needs, and one whose
units are missing is reported as a failure with the reason. `TB_EXTRA` can name
stand-in cells for development; every check of such a run fails.

## Targets

| Target | Run | In CI |
|---|---|---|
| `make test-tb` | CI length (40 frames per port in the traffic phase, 20,000 generator cycles, 100 us of line rate, about 16 ms simulated) and the four-state run | yes |
| `make test-tb-full` | 400 frames per port in the traffic phase, 200,000 generator cycles, 100 us of line rate | no |
| `make test-tb-rate` | the line-rate phase alone after the table load, 2,100 us (`TB_RATE_US`), summarized over the checks it observes | no |
| `make test-tb-planted` | the faults of `plants.txt` (or of the list named by `TB_PLANTS`) planted one at a time, each must fail its check | no |
| `make coverage-tb` | full length with `--coverage-line`, line coverage of `rtl/` against the 90% target | no |

`TB_SEED` sets the seed and `TB_JOBS` the compile jobs (0, the default, uses
every core). Each target ends with `N passed, N failed` and exits
non-zero on any failure. The runs pass `+latency_fault_ok`, which stops the
latency monitor from ending the simulation at the wrong latencies that the
`LAT_EXPECT` check makes on purpose; the testbench checks every latency itself.

The four-state run (`fib_tb_x.sv`, Icarus) simulates the Yosys translation of the
RTL, not the source text, with every block RAM starting at x, and checks every output
pin from the clock edge that ends its domain's reset, through a table load, frames on
every port, a capture, a replay and an sdram-domain reset (`scripts/xstate/README.md`).

`+pins_only` is for the netlist smoke test (`scripts/netlist/README.md`), where the
nets inside the design are not available: every accepted frame is taken as received
with its egress port from the model's lookup, and the generator's key count and rate
are read through `GEN_COUNT` and `CYCLE`. The checks that read the key and result
streams make no observation in such a run.

For debugging, `+phases=a,b` runs only the named phases after the table load,
`+usb_trace`, `+sdram_trace` and `+live_trace` print the host bytes, the SDRAM
commands and the live-table writes of the storm group, and
`+sdram_reset_delay=N` moves the SDRAM reset by N ns. The fixed routes and
group plans are in `tests/cases/top_tables`.
