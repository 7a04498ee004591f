# Top-level testbench, line-rate phase

The line-rate phase of `fib_tb` drives all four PHY models with 64-byte frames
back to back at 1000 Mb/s while the capture ring takes every port result and a
replay run of host-loaded keys goes on beside it. Port p sends flows whose
lookups leave on port (p + 1) mod 4, so each egress port carries one port's
line rate. The method, the predictions and their bounds are in
`tb/README.md` (Line-rate phase).

The runs below are on the working tree of `72e6e38`, whose RTL is that commit's,
with the default seed 1. Verilator 5.046 built the testbench with `-O2`, and
the machine was shared with place-and-route runs, so the wall times are long.
After the runs only comments of `tb/fib_tb.sv` changed.

## Full length

    make test-tb-rate BUILD=build/h_rate

runs the table load and then the phase alone for 2,100 us of traffic
(`+phases=line_rate +rate_us=2100`). It simulated 108.0 ms of board time
(5,399,120 core cycles) in 1,268 s, and the target took 1,269 s without a
rebuild. Most of the board time is the bridge: loading the 5,150 keys
(61,800 words) took 38.2 ms and reading back the ring and the results took
66.1 ms. It ends with 13 passed and 0 failed.

    NOTE line_rate_ports: 12524 frames in 2217.8 us, 17674 lookups checked against the model with latency 84
    NOTE line_rate_ports: in all 5.9530 Mpps received, 5.9524 Mpps sent
    NOTE line_rate_capture: 12524 records at 5.9544 Mpps, every one read back and compared in 46592.1 us
    NOTE replay_rate: 5150 keys in 102980 core cycles (102980 for 2.5 M keys/s) with RPL_RATE 20: 2.50000 M keys/s at 50 MHz, 2.50000 M keys/s of board time (core clock 50.0000 MHz), each key 0 to 1 cycles after its due cycle
    NOTE line_rate_replay: sdram over the replay run (2059.6 us): 15444 key bursts read, 17405 record and result bursts written (12260 records), 255.2 MB/s, data on 63.8% of 205960 clock cycles

| Port | Received | Receive rate | Sent | Send rate | Transit, end at receive pins to start at transmit pins |
|---|---|---|---|---|---|
| 0 | 3,131 | 1.48824 Mpps | 3,131 (from port 3) | 1.48809 Mpps | 2,688.0 to 2,906.3 ns |
| 1 | 3,131 | 1.48824 Mpps | 3,131 (from port 0) | 1.48809 Mpps | 2,688.0 to 2,906.3 ns |
| 2 | 3,131 | 1.48824 Mpps | 3,131 (from port 1) | 1.48809 Mpps | 2,688.0 to 2,906.3 ns |
| 3 | 3,131 | 1.48824 Mpps | 3,131 (from port 2) | 1.48809 Mpps | 2,688.0 to 2,906.3 ns |
| All | 12,524 | 5.9530 Mpps | 12,524 | 5.9524 Mpps | |

Every frame started 84 receive cycles after the one before it, every frame
left once and intact on port p + 1, and the port counters went up by exactly
the frames sent, with no receive overflow, admit, pairing, lookup or result
drop. All four receive clocks ran at +100 ppm, the limit of the PHY models'
random walk, against a nominal `clk_tx`, so every egress port sent back to
back (3,129 of its 3,130 gaps were 12 bytes) and its backlog grew by 218 ns
over the window, within the 1,076 ns bound.

| Capture and replay | Figure |
|---|---|
| Records captured and read back | 12,524, every one equal to its result, `CAP_OVERFLOW` 0 |
| Record rate | 5.954 Mpps, 95.3 MB/s |
| Replay keys loaded over the bridge, taken and read back | 5,150, every result equal, `RPL_LOST` 0, no rate missed |
| Replay rate | 2.50000 M keys/s (102,980 core cycles for 5,150 keys), every key 0 or 1 cycle after its due cycle |
| SDRAM over the replay run | 255.2 MB/s, data on 63.8% of the clock cycles (of the 400 MB/s peak) |

## CI length

    make test-tb BUILD=build/h_rate

runs the phase for 100 us of traffic with 150 replay keys, after the other
phases. It ends with 34 passed and 0 failed, and the four new checks pass with
624 frames, 624 records and 150 keys (2.50000 M keys/s, every key 0 or 1 cycle
after its due cycle, SDRAM 253.4 MB/s and 63.4% over the 59.6 us of the run).
The whole run simulated 16.0 ms (800,985 core cycles), of which the phase takes
3.7 ms, mostly the bridge.

| Run | Board time | Simulation | Target, with the build | Checks |
|---|---|---|---|---|
| before, binary of `596e292` with the new `checks.txt` | 12.3 ms | 160 s | 772 s | 30 passed, 4 failed (the new checks, no observation) |
| after | 16.0 ms | 157 s | 803 s | 34 passed, 0 failed |

The two runs had different loads beside them, so the cost of the phase was
measured alone on the same binary. After the table load with the CI arguments
(`+phases=line_rate +rate_us=100`, 4.1 ms of board time) the simulation took
54.4 s against 13.8 s for the table load alone (`+phases=none`), so the phase
costs about 41 s in CI.

## Planted faults

Each new check was run on a planted copy of one RTL file with `tb/plant.sh`
and the CI-length arguments of `make test-tb-planted`, one build folder per
fault. The rows are in `tb/plants.txt`.

| Fault | File | Check | Result |
|---|---|---|---|
| transmit gap of 13 bytes | `fib_rgmii_tx.sv` | `line_rate_ports` | caught, ports send 1.470588 Mpps against 1.488244, transit 2,691.5 to 3,941.9 ns against the 802.0 ns bound |
| a pipe with an arriving result no longer drained first | `fib_capture_intake.sv` | `line_rate_capture` | not caught, at CI length or at full length (13 passed, 0 failed) |
| replay results counted as capture records | `fib_capture_intake.sv` | `line_rate_capture` | caught, `CAP_COUNT` 774 for 624 port results, 503 of 631 observations failed |
| replay result unit index with its low bit inverted | `fib_capture_intake.sv` | `line_rate_replay` | caught, 150 of 307 observations failed |
| `RPL_RATE` reset value 21 | `fib_sdram_registers.sv` | `replay_rate` | caught, 2.38095 M keys/s, keys up to 149 cycles after their due cycles |

The fault that is not caught loses a result only when a result arrives in a
pipe whose holding register is still full while another pipe's register is
drained first. That needs results in two pipes in one cycle and another
result in one of them in the next, such as a replay key held back by a port
key, and in these runs the case did not arise. Its row stays in
`tb/plants.txt`, so `make test-tb-planted` reports it as not caught, and it is
listed in `tests/known_misses.txt`. Traffic that brings the port results of
several pipes into one cycle, with a replay key held back in one of them,
would exercise it.

The fault that counts replay results as capture records passes the earlier
capture phase, which runs without replay, and only the line-rate phase finds
it. The inverted unit index also fails the earlier `replay` check. Each fault
took 840 to 984 s to build and run, one compile job each.

The pacing of `72e6e38` was in the tree before the phase first ran, so the
check was never run against the earlier pacing that counted from the key
taken (2.48 M keys/s in the unit testbench). The `RPL_RATE` fault stands in
for it.

## Not checked

The PHY models' receive clocks all reached the +100 ppm limit of their random
walk before the phase, so the phase ran with four equal receive clocks rather
than four offsets, and the PLL model runs the core, transmit and SDRAM clocks
at their nominal frequencies, so the 37 ppm oscillator offset did not reach
them. The SDRAM bandwidth and the share of cycles carrying data are reported,
not checked. The ring was not filled or wrapped at the top level (12,524 of
2,097,152 records). Only 64-byte IPv4 frames without VLAN tags were sent, and
only one seed was run.
