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
| Capture ring | one record for every port result, each slot holding the record that a model of the intake's holding registers gives it (a pipe whose next result arrives first, the others in turn), every record equal to the result, `CAP_COUNT` and `CAP_WRPTR` equal to the results, `CAP_OVERFLOW` zero |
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

## Members down mid-stream

In the `member_outage` phase, which follows the line-rate phase, group 5 (nine
members, reached through 192.168.0.0/16) carries a fixed set of IPv4 flows, 32
at CI length and 128 at full length (`+outage_flows`). The set is drawn with
the model so that, with the three heaviest members down, it holds flows of the
second, third and ring steps, and flows that reach one live member (the member
whose port changes below) both through a weight search and through the ring.
After every change one frame of each flow is sent, and the member and port of
its result are taken as the flow's.

The down set is the three heaviest members other than the last, whose interval
ends the weight line, because with two removed intervals at the end of the
line the third search never passes both. The changes come in this order: the
two members down, the third one down, the port change, the third one up and
the two up. Each member-state change is staged inside a storm of state writes,
while the flow frames and the generator (mode 2) run. The storm takes a fourth
member of the group down on the active bank and up again on both, and a member
each of groups 8 and 10 down and up on various banks. The changes of the third
member are staged behind a `COMMIT` in their storm, so they wait for the
copy-back. Every result is compared with the model as described under
Prediction, which lets a result inside a storm show any state that the storm
went through.

| Quantity | Predicted |
|---|---|
| Member of a flow whose member stayed live | unchanged, unless it moved to a member that came back in that change |
| Member of a flow whose member went down | a live member other than its own |
| Member of every flow once all members are back | the member it had before the first change |
| Port of every flow of the changed member after `MEMBER_PORT` | the new port, through a search and through the ring |

The port change is one `MEMBER_PORT` command and a `COMMIT`, made with three
members down while the flows and the generator run, and the port is set back
at the end of the phase. A flow found by one of the three searches takes its
port from the fine row, and a ring flow takes it from the member-port word, so
the check needs at least one flow of each kind on the member.

## Capture holding registers

The capture intake loses a result only when it arrives at a full holding
register, and with the specified order (the pipe with an arriving result is
drained first) that never happens below the queue limit. An intake that
drained by turn alone would lose a result that arrives in the cycle after two
registers filled, whenever the turn falls on the other register. Frames at
line rate seldom make that case, so the `capture_holding` phase builds it for
every replay key.

`RPL_RATE` is set to 40 and 48 keys (200 at full length, `+holding_keys`) are
replayed with capture on. For key k in pipe p, due in cycle T, ports p + 1, p
+ 2 and p send one 64-byte frame each, pushed to the PHY models so that their
keys reach the pipes in cycles T - 1, T and T + 1. The register of pipe p + 1
is drained in cycle T, which leaves the turn at p + 2. In cycle T the replay
result and the result of port p + 2 fill two registers, and in cycle T + 1 the
result of port p arrives at its full register. For every other key the frame
of port p is aimed at cycle T, which holds the replay key back to cycle T + 1,
where the replay result arrives at the full register in the same way. The lead
from a frame's push to its key is measured on two frames per port before the
run and again on every frame. A model of the intake counts the results that
arrive at their full register while another is full, and a run with none fails
the check.

| Quantity | Predicted |
|---|---|
| Capture ring | one record for every port result, equal to it, `CAP_COUNT` equal to the results, `CAP_OVERFLOW` zero |
| Replay results | every key taken, every result unit equal to its result, `RPL_DONE` the key count, `RPL_LOST` zero |
| Meetings | at least one result arrives at its full holding register beside another full one |

## Replay grid

The replay phase and the holding phase check the take of every key against the
grid of the interface specification (Capture and replay). With t0 the take of
key 0 and R the value of `RPL_RATE`, key k must not be taken before t0 + kR,
and no window of nR cycles may hold more than n + 1 keys. A key that is
fetched in time waits only for a port key in its pipe, for one cycle, so every
key must also be taken by t0 + kR + 1. That bound holds the mean at exactly
one key per R cycles, and a grid that counted from the take of the previous
key would pass it at the second key held back. In the holding phase about half
of the keys are held back, and neighbouring keys are then R - 1 cycles apart.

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

### Short board reset pulses

The `reset_pulse_fetch` and `reset_pulse_read` phases follow the board reset
phase. Each pulse takes the board reset pin low a set time after the
`clk_sdram` edge that put an ACTIVE on the SDRAM pins, which the testbench
finds on the command pins just after the edge, and for a set width. The slot
of that ACTIVE then finishes after the copy of the core reset on `clk_sdram`
has ended.

| Phase | ACTIVE | Delay and width (ns) |
|---|---|---|
| `reset_pulse_fetch` | a key row, in a run of 2,000 keys at `RPL_RATE` 20 with 12 to 22 keys taken and no host access | 2.0 and 6.8, 4.5 and 12.4, 7.0 and 19.2 |
| `reset_pulse_read` | the row of a host read through `SDR_CMD`, with the unit otherwise idle | 2.5 and 7.4, 6.0 and 16.3 |

Each pulse must assert the core reset once. `RPL_STATUS`, `RPL_DONE` and
`SDR_ADDR` must then read zero, and the testbench waits for
`SDR_STATUS.ready` and the end of the table clear. After a pulse of
`reset_pulse_read`, eight host reads of words next to the one that was cut
must each return their own word. A run still active before a pulse, which
only a fault leaves, is ended by a board reset of 2 us. Then a run of 300 keys from key 0 at
`RPL_RATE` 20 must end within its 120 us plus 200 us, with `RPL_DONE` 300,
`RPL_LOST` zero, every key in order and on the grid, every result equal to the
model and every result unit equal to its result. The units are marked before
the run, and the first and the last are also read through `SDR_RDATA`. The
lookups after the last pulse of each phase run on the image reloaded, the
others on the cleared tables. The keys and the words read are written straight
into the SDRAM model, and the result units are read from it, because the
24,000 host writes of the keys alone would take about 10 ms.

## Board bring-up

The bring-up phases run last, in the order `bus_hold`, `rx_delay`,
`bringup_reset`, `mdio`, `bus_timeout` and `bringup_recovery`. The core resets
of `bringup_reset` hold the ports for their 1 ms of clean clock, and `mdio` and
`bus_timeout` use that time. `bringup_recovery` loads the image that was active
before `bus_hold` again, so the phases after these find the tables as they left
them. The testbench is built with `FIB_SILENT_BLOCK`, so
that `0x0500` to `0x057F` never take a request and `0x0580` to `0x05FF` take
every request but never answer a read (Interface, Time-out).

### PHY management

The PHY of port p answers clause 22 frames at address p + 1. It samples `MDIO`
at every rising `MDC`, needs 32 ones before a start, and drives the second
turnaround bit and the data of a read to its own address 300 ns after each
rising edge, the latest that the clause allows. It lets go at the rising edge
after the last bit. After the turnaround of a write it takes the next 16 bits as
data whatever drives them, so a write cut short would take the ones of the next
preamble. An `MDC` high or low for less than 160 ns, a period below 400 ns, or
`MDIO` driven against the PHY while it drives fails `mdio` or `mdio_reset`.

| Register | Contents |
|---|---|
| 0, control | 0x1140 after the board reset, then the last value written |
| 1, status | 0x796D |
| 2, 3, identifier | 0x0123 and 0x4560 + p |
| any other | reads 0, writes ignored |

### Receive window

The DELAYF model delays by 25 ps a tap, and the receive flip-flops of the
simulation sample without setup or hold time on a clock without insertion
delay. A line whose data changes L ns ahead of the nominal 2 ns before its `RXC`
edge is therefore sampled right for delays L - 2 < d <= L + 2 ns. For the sweep
the PHY of port 1 gives each line its own lead, 3.9875 ns on `RXD[0]` and
0.6375 ns on `RXD[3]` with the other three between them, which leaves taps 80
to 105 and puts the reset count of 61 below the window. `RXD[0]` and `RXD[3]`
change many times in any frame, so every frame sampled outside the window fails
its FCS or preamble. The spread of 3.4 ns is far beyond the RGMII data skew of
0.5 ns. It stands in for the clock network and cell variation that narrow the
window on a board, which the ideal sampling of the simulation leaves out.

| Quantity | Predicted |
|---|---|
| Frames at 61 taps | none taken, each counted in `RX_FCS_ERRORS`, `RX_NON_IP` or `RX_ERRORS` |
| Sweep of every count from 0 to 127 (Interface, Receive delay sweep) | frames taken at exactly 80 to 105, every frame at another count counted as an error |
| Count written | 92, read back with [8] clear and the port running |
| Margin | frames taken at 92 with every lead moved 11 taps either way |
| Line rate, port p to port p + 1, 20 us (`+sweep_rate_us`) | every frame sent on its port, counters exact, no receive error on port 1 |
| After a core reset | `RX_DELAY` 61, frames refused until 92 is written, then every frame taken |

### MDIO and core resets

`mdio` reads both identifiers of every PHY, writes a different control word to
each and reads it back from the register and from the PHY model, reads address 0,
where no PHY answers (`MDIO_STATUS[17]`), and writes `MDIO_CMD` during a read,
which must be dropped (`MDIO_STATUS[18]`) without changing the PHY or `MDIO_CMD`.

`bringup_reset` starts a write to the control register of PHY 1 and resets the
core at its second data bit, with a read of `MDIO_STATUS` waiting in the bridge.
The read must be taken in the first or second core cycle after the release and
show the frame busy, and the PHY must end with exactly the word written. A second
core reset has an `MDIO_CMD` read of PHY 2 waiting, which must be taken in the
same cycles and return its identifier. The same resets test the receive delay
of the table above.

### Register-bus time-out

| Access | Predicted |
|---|---|
| Read of `0x0500` | `0x65` and four zero bytes, the request presented for exactly 1,024 core cycles |
| Write to `0x0500`, then a read of `SCRATCH` | `0x77` with the `SCRATCH` word |
| First read of `0x0580` | `0x65`, the request taken in its first cycle |
| Second read of and a write to `0x0580` | `0x65` after 1,024 cycles of request, `0x77` on the next read |
| Read of `SCRATCH` after each | `0x72` with its own word |
| `BUS_TIMEOUTS`, `BUS_TIMEOUT_LAST` | one more for every access above, the last one's address and direction |

`BUS_TIMEOUTS` must read zero when `bus_hold` starts, so none of the table loads
since the board reset lost a `TBL_CMD` held by a full staging FIFO, and no
`0x65` or `0x77` reply may have come before the silent block is addressed.
`bus_hold` writes `COMMIT` and 24 `RESULT` commands straight after it, each
clearing the valid bit of a result word that a lookup of the active image
reaches. The 17th `TBL_CMD` must wait on the bus for more than 2,048 core cycles
without a time-out. After a second commit one frame through each of the 24 words
must give the result the model predicts, which it does only if every staged word
landed.

### Counter identity

Every call of `read_port_counters` is a snapshot, which also reads `FLUSH_DROPS`
and `STRAY_RESULTS`. Two snapshots in a row are compared when each was taken
with the pins of every port quiet for 20 us and every port running, and when no
receive, transmit, core or board reset came between them. A receive reset is
told from a clock loss by the PHY model's own state. The growth of `RX_FRAMES`
over the four ports must equal that of `TX_FRAMES`, `TX_ADMIT_DROPS`,
`PAIR_DROPS`, `LOOKUP_DROPS`, `RESULT_DROPS` and `FLUSH_DROPS`. Every phase with
frames contributes a pair, the unplug, oversubscription and line-rate phases
included. So that the pairs include flush losses, `rx_delay` ends with another
20 us at line rate in which port 1 is stepped from 92 to 93 taps. The frames in
flight at the step must be lost and counted, at least one of them, in
`FLUSH_DROPS` or `RESULT_DROPS`.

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
| `make test-tb` | CI length (40 frames per port in the traffic phase, 20,000 generator cycles, 100 us of line rate, about 29 ms simulated) and the four-state run | yes |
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
