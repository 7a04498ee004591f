# Release run

## Run of 9e3f09f

`make release RELEASE_SEEDS="4 5 1 6" RELEASE_PNR_LIMIT=6300` was started at 03:29 on a
clean clone of `9e3f09f`, whose RTL is that of `a761c39` and of this record's commit
(the run of `d0c4994` below plus `crossing_reset`). The limit was what the time left for
this record allowed. Its netlist is the same as that of the run of `a761c39` (sha256
`d6207b60...`), so its seed 4 repeats that run's placement. The machine ran nothing
else but the run's own simulations.

Synthesis, the pin check, the netlist smoke test (10 passed), `make test-tb-full` (47
passed, 0 failed, 1,064,515 lookups with latency 84, `reset_pulse_fetch` and
`reset_pulse_read` among them), the line-rate run (13 passed: 12,520 capture records at
5.9544 Mpps, 5,150 replay keys at 2.50000 M keys/s), coverage (97.3%, 2,897 of 2,976
lines) and the four-state run (5 passed, 0 failed) passed.

No seed routed. Every seed stopped at the 6,300 s limit at 05:21, after about 5,680 s of
routing:

| Seed | Arcs left at the limit | Same seed of `d0c4994` after 5,270 s of routing |
|---|---|---|
| 4 (committed) | 35,560 | 25,479 |
| 5 | 22,132 | 24,601 |
| 1 | 36,698 | 11,292 |
| 6 | 21,297 | 23,290 |

    release failed: bitstream, committed seed 4 (did not finish), no other seed meets every clock with hold and crossings

Seed 4 was the furthest behind from the start, as in the run of `a761c39`, and seeds 5
and 6 ran close to the same seeds of `d0c4994`, which needed 9,252 and 8,346 s in all.
This RTL therefore has no routed figure, and the release has not passed on it.

## Run of a761c39

`make release RELEASE_SEEDS="4 5 1 6" RELEASE_PNR_LIMIT=8700` was started at 02:35 on a
clean clone of `a761c39`, whose RTL adds `crossing_reset` to the SDRAM unit, beside the
run of `d0c4994` below. Synthesis and the netlist smoke test (10 passed) passed, and the
four seeds were placed and routed side by side from 02:43. At 03:17, after about 1,300 s
of routing, the run was stopped by hand with 149,972 (seed 4), 88,317 (seed 5), 113,577
(seed 1) and 85,924 (seed 6) arcs left. Seed 4 was far behind the same seed of the run
of `d0c4994`, which had 91,603 arcs left at the same point and needed 8,030 s in all, so
the run could not finish in the time available, and it was stopped to leave the machine
to CI and to seed 5 of `d0c4994`.
An earlier start of the same run on `2ea9956` stopped at its netlist smoke test, because
the testbench's short-reset phases read `clk_sdram`, which the netlist wrapper did not
give (`a761c39` adds it).

## Run of d0c4994

`make release` was run on a clean clone of `d0c4994`, with `build/` an empty folder:

    git clone <repository> release && cd release && make release RELEASE_SEEDS="4 5 1 6" RELEASE_PNR_LIMIT=12000

Its RTL registers the transmit, SDRAM and receive reset requests on `clk_core` before
their synchronizers (`b9f79c4`, `1b6c112`), drops the returns of an SDRAM slot begun
before a core reset and takes the controller's stop term off the activate path
(`d0c4994`). It started at 00:42 on a machine of 15 cores. Synthesis took 533 s, and the
four seeds were placed and routed side by side from 00:51 beside the simulations. A
second release run shared the machine from 02:24 to 03:17 and a CI run from 03:10.
Every seed routed, seed 1 first in 6,542 s and seed 5 last in 9,252 s.

| | Target | Seed 4 (committed) | Seed 5 | Seed 1 | Seed 6 |
|---|---|---|---|---|---|
| `clk_core` | 50 MHz | 59.14 MHz | 55.15 MHz | 62.37 MHz | 51.92 MHz |
| `clk_core2x` | 100 MHz | 111.76 MHz | 117.70 MHz | 100.64 MHz | 112.21 MHz |
| `clk_tx` | 125 MHz | 152.70 MHz | 169.87 MHz | 164.91 MHz | 173.01 MHz |
| `clk_rx0` to `clk_rx3` | 125 MHz | 153.54, 182.42, 158.60, 176.34 MHz | 150.74, 163.67, 147.17, 176.93 MHz | 144.20, 165.10, 159.24, 164.80 MHz | 135.59, 174.52, 158.15, 140.31 MHz |
| `clk_sdram` | 100 MHz | 106.13 MHz | 106.72 MHz | 119.42 MHz | 117.10 MHz |
| `clk_usb` | 60 MHz | 143.91 MHz | 124.38 MHz | 123.15 MHz | 127.23 MHz |
| Hold, 115,290 endpoints | | 0 failures, worst 0.372 ns (`clk_tx`) | 0 failures, worst 0.237 ns (`clk_rx2`) | 0 failures, worst 0.372 ns | 0 failures, worst 0.372 ns |
| Crossing groups | | 381 of 381 | 381 of 381 | 381 of 381 | 381 of 381 |
| Run time | | 8,030 s | 9,252 s | 6,542 s | 8,346 s |

Every routed seed has all nine clocks on global networks and nextpnr exit status 0.
The receive reset requests, which failed on seed 5 of the run of `a84acd7` below, reach
their synchronizers from their `clk_core` registers in 0.99 to 1.55 ns of 8 ns on
seed 4, and the board reset pin reaches the new `clk_core` synchronizers in at most
9.97 ns of 20 ns (the SDRAM request on seed 1):

    ok        async -> clk_core   reset synchronizer      2  host.clock_reset.rx_reset[0].rx_request_sync: at most 7.62 ns, bound 20.00 ns
    ok     clk_core -> clk_rx0    reset synchronizer      2  host.clock_reset.rx_reset[0].rx_sync: delay 0.99 ns, bound 8.00 ns
    ok     clk_core -> clk_tx     reset synchronizer      2  host.clock_reset.tx_sync: at most 2.63 ns, bound 8.00 ns
    ok     clk_core -> clk_sdram  reset synchronizer      2  host.clock_reset.sdram_sync: delay 1.25 ns, bound 10.00 ns

The other items passed: the checkout, synthesis (48,662 LUT4, 6,266 CCU2C, 661
TRELLIS_DPR16X4, 59,300 TRELLIS_FF, 204 DP16KD, 16 MULT18X18D; 68,727 `TRELLIS_COMB`
placed, 82%), the pin check, the bitstream (2,400,597 bytes), the netlist smoke test
(10 passed), `make test-tb-full` (45 passed, 0 failed, 1,063,220 lookups with latency
84, 800,060 generator keys in 200,015 core cycles), the line-rate run (13 passed: 12,520
capture records at 5.9544 Mpps, 5,150 replay keys at 2.50000 M keys/s), coverage (97.3%,
2,893 of 2,972 lines) and the four-state run (5 passed, 0 failed). The placement of
seed 4 is `runs/release_d0c4994_seed4.png`.

The summary's verdict, after every seed passed (`crossing groups` counts 48 classified
by rule, the PLL lock among them):

    | bitstream | passed | packed, 2,400,597 bytes |
    | netlist-smoke | passed | 10 passed, 0 failed |
    release passed

The RTL of this run is not the last one. The unit check `short_reset_read`, written
while the run was routing, showed that a core reset of about one core cycle still left
the SDRAM unit's reply FIFO out of step with `discard` alone, and `493a4e8` mends it
with `crossing_reset`. That RTL has not been laid out.

## Run of a84acd7

`make release` was run on a clean clone of `a84acd7`, in which the USB clock has a
DCCA of its own, with `build/` an empty folder:

    git clone <repository> release && cd release && make release RELEASE_SEEDS="4 5 1 6" RELEASE_PNR_LIMIT=8400

It started at 22:31, synthesis took 529 s, and the four seeds were placed and routed
side by side from 22:40 beside the simulations. Every seed's log shows the eight
clocks that reach block RAM on globals 0 to 7 (`clk_core` on 7) and `usb_clock` on
global 8. Seed 5 finished in 5,450 s with nextpnr exit status 0. Seeds 1 and 6 were
stopped by hand at 6,420 s, with 29,917 and 30,161 overused arcs left, to leave the
machine to seed 4 once seed 5 had finished and its crossing check had failed. Seed 4
stopped at the 8,400 s limit with 11,368 overused arcs left after 7,563 s of routing.
A CI run shared the machine from 00:28 to 00:47.

| | Target | Seed 4 (committed) | Seed 5 | Seed 1 | Seed 6 |
|---|---|---|---|---|---|
| `clk_core` | 50 MHz | not routed | 59.27 MHz | not routed | not routed |
| `clk_core2x` | 100 MHz | | 107.76 MHz | | |
| `clk_tx` | 125 MHz | | 161.81 MHz | | |
| `clk_rx0` to `clk_rx3` | 125 MHz | | 162.47, 163.11, 170.59, 168.78 MHz | | |
| `clk_sdram` | 100 MHz | | 121.80 MHz | | |
| `clk_usb` | 60 MHz | | 131.06 MHz | | |
| Hold | | | 0 failures of 115,266, worst 0.372 ns (`clk_tx`), USB 0.472 ns | | |
| Crossing groups | | | 375 of 379, 4 over their bound | | |
| Run time | | 8,400 s, stopped | 5,450 s | 6,420 s, stopped | 6,420 s, stopped |

On seed 5 the reset requests of receive ports 1 and 2 reach their synchronizers in
8.59 and 8.14 ns against the 8 ns bound of a reset synchronizer, in both the groups
from the asynchronous request and from `clk_core`:

    FAIL      async -> clk_rx1    reset synchronizer      2  host.clock_reset.rx_reset[1].rx_sync: at most 8.59 ns, bound 8.00 ns
    FAIL      async -> clk_rx2    reset synchronizer      2  host.clock_reset.rx_reset[2].rx_sync: at most 8.14 ns, bound 8.00 ns

The longest path starts at the board reset pin (X4/Y0), passes one LUT at X19/Y4 that
feeds the requests of every domain, and then 5.18 ns of routing to the request LUT of
port 1 at X53/Y39, beside the synchronizer at X53/Y48. The synchronizers of
`fib_clock_reset` are placed near the host logic in the middle of the die, while the
pin and the shared LUT sit at its top left. The same bound failed on port 0 in run W
and was 7.92 ns on the committed seed of release 1.0 (`doc/clock_crossings.rst`).

The release failed:

    release failed: bitstream, committed seed 4 (did not finish), no other seed meets every clock with hold and crossings

The other items passed: the checkout, synthesis (48,589 LUT4, 6,255 CCU2C, 661
TRELLIS_DPR16X4, 59,286 TRELLIS_FF, 204 DP16KD, 16 MULT18X18D), the pin check, the
netlist smoke test (10 passed), `make test-tb-full` (45 passed, 0 failed, 1,063,103
lookups with latency 84), the line-rate run (13 passed: 12,524 capture records at
5.9544 Mpps, 5,150 replay keys at 2.50000 M keys/s), coverage (97.3%, 2,887 of 2,966
lines) and the four-state run (5 passed, 0 failed). The bitstream was not packed
because seed 4 did not route. The placement of seed 5 is
`runs/release_a84acd7_seed5.png`, coloured by unit.

## Run of 3720e7b

`make release` was run on a clean clone of `3720e7b` (the RTL and flow of `862a788`,
with the USB clock's `noglobal` attribute), with `build/` an empty folder, on a machine
otherwise idle but for this run's own simulations:

    git clone <repository> release && cd release && make release RELEASE_SEEDS="4 5 1" RELEASE_PNR_LIMIT=14400

It started at 20:15. Synthesis took 421 s (1,072 s for the same netlist on the machine
of the run of `862a788` below), and the three seeds were placed and routed side by side
from 20:22. All three finished routing: seed 4 in 5,885 s, seed 1 in 6,711 s and
seed 5 in 7,413 s, each meeting every clock.

| | Target | Seed 4 (committed) | Seed 5 | Seed 1 |
|---|---|---|---|---|
| `clk_core` | 50 MHz | 59.70 MHz | 59.23 MHz | 57.92 MHz |
| `clk_core2x` | 100 MHz | 110.57 MHz | 113.16 MHz | 103.94 MHz |
| `clk_tx` | 125 MHz | 164.42 MHz | 156.52 MHz | 151.91 MHz |
| `clk_rx0` to `clk_rx3` | 125 MHz | 147.21, 161.79, 139.53, 162.71 MHz | 164.20, 171.23, 160.23, 159.49 MHz | 154.56, 168.07, 148.15, 179.02 MHz |
| `clk_sdram` | 100 MHz | 113.48 MHz | 117.80 MHz | 106.81 MHz |
| `clk_usb` | 60 MHz | 109.64 MHz | 115.78 MHz | 109.11 MHz |
| nextpnr exit status | | 0 | 1, 10 hold violations | 1, 9 hold violations |
| Hold check as run (`3720e7b`) | | 0 failures | 0 failures | 0 failures |
| Hold check of `d1b9ed0` | | 0 failures, USB worst 0.185 ns | 17 failures, worst -0.201 ns | 9 failures, worst -0.218 ns |
| Crossing groups | | 379 of 379 | 379 of 379 | 379 of 379 |

The release summary of `3720e7b` reported the release as passed, and it was not.
nextpnr exited with status 1 on seeds 5 and 1 after routing, with lines such as

    ERROR: Hold/min time violation for clock 'posedge usb_clkout$TRELLIS_IO_IN':
    Info:   clk-skew -2.18 -2.18 Net usb_clkout$TRELLIS_IO_IN (47,30) -> (45,43)

With the USB clock on general routing its insertion delay differs from register to
register, 0.743 to 3.919 ns on seed 1, and the capture register of a short path can see
the edge up to 2.18 ns after the launching one. Two faults of the project's own checks
let this through. The hold check added the launching register's insertion to nextpnr's
arrival, which for a clock off the global networks already holds it, so it counted the
skew twice and found no failure; `d1b9ed0` takes the launch insertion from the arrival
for such a clock and then finds 9 failures on seed 1 and 17 on seed 5. The summary
judged a seed routed by `Info: Routing complete` and ignored nextpnr's exit status;
a routed seed now fails unless nextpnr exited with 0. With both mends the summary of
this run reads

    release failed: committed seed 4 (off the global network: clk_usb), no other seed meets every clock with hold and crossings

Seed 4 met hold with 0.185 ns on the USB clock by placement alone. The cause is mended
in `a84acd7`, which gives the USB clock a DCCA of its own so that it takes global 8
after the eight clocks that reach block RAM (`doc/clocks_resets.rst`, Global networks).

`make io-routed FLOW=build/release/seed4` in the run's clone gave USB insertion delays
of 0.747 to 1.263 ns at the USB I/O registers and 1.081 ns at the bus enable register,
and the bus enable arrived 4.042 to 5.442 ns after the USB clock's input buffer. With
those figures in place of the assumed clock network every USB margin was positive
(thinnest the input hold, 1.31 ns). These figures belong to the general-routing USB
clock and were not kept. The placement of seed 4 is `runs/release_3720e7b_seed4.png`.

The other items passed: pins, the bitstream (2,400,597 bytes), the netlist smoke test
(10 passed), `make test-tb-full` (45 passed, 0 failed, 1,063,103 lookups with latency
84), the line-rate run (13 passed: 12,524 capture records at 5.9544 Mpps, 5,150 replay
keys at 2.50000 M keys/s), coverage (97.3%, 2,887 of 2,966 lines) and the four-state
run (5 passed, 0 failed).

## Run of 862a788

`make release` was run on a clean clone of `862a788`, the RTL, constraints and flow of
release 1.1 with the USB clock kept off the global networks, with `build/` an empty
folder:

    git clone <repository> release && cd release && make release RELEASE_SEEDS="4 5 1 6 3" RELEASE_PNR_LIMIT=9000

It started at 14:21 and placed and routed the committed seed 4 and seeds 5, 1, 6 and 3
side by side from 14:39, with the options of `scripts/pnr/nextpnr.sh` and no
allow-fail option, beside the netlist smoke test and the full-length runs. A CI run
shared the machine from 14:33 to 15:10 and from 15:52 to 16:30, and a router2
run of seed 4 from 15:49 to 16:47. Yosys 0.69, nextpnr-0.11.1, Verilator 5.046 and
Icarus 13.0. Later commits up to the one that records this run change only tests,
documents, comments and the mutation runner, so the RTL and the flow of this run are
theirs.

Every seed's log shows the eight clocks other than the USB clock on global networks,
`clk_core` on global 7, and the USB clock not promoted (the check of
`scripts/pnr/check_globals.py`, whose case `tests/cases/pnr/globals/good.log` is the
section of seed 4). The netlist is that of `07d95c7` but for the attribute (48,541
LUT4, 6,251 CCU2C, 661 TRELLIS_DPR16X4, 59,286 TRELLIS_FF, 204 DP16KD, 16 MULT18X18D;
68,568 `TRELLIS_COMB`, 81% of the device).

### Seeds

Seeds 1, 6 and 3 were stopped at 15:49, 4,152 s into place and route, to leave the
machine to seeds 4 and 5, since by then the routing of seed 4 followed the runs of
`07d95c7` closely. Seeds 4 and 5 stopped at the 9,000 s limit.

Remaining overused arcs in router1 at about the given routing time:

| Seed | 2,400 s | 4,400 s | 6,300 s | Last line before the stop |
|---|---|---|---|---|
| 4 | 103,919 | 71,333 | 52,617 | 44,082 (7,103 s) |
| 5 | 110,539 | 78,579 | 55,401 | 52,528 (6,747 s) |
| 1 | | | | 99,868 (2,161 s) |
| 6 | | | | 137,360 (1,741 s) |
| 3 | | | | 123,899 (2,113 s) |

Seed 4 had 117,315 overused arcs at 2,343 s in the second run of `07d95c7` below, with
`clk_core` on general routing, and 103,919 at 2,407 s here. Putting `clk_core` on its
global network therefore did not change how fast router1 converges. What did change is
the machine. This one synthesizes the netlist in 948 to 1,077 s, against 462 s for the
run of `382f96b` and 602 s for release 1.0, so it runs these tools about half as fast.
If routing slows as synthesis does, the 7,443 and 8,488 s in which the run of `531ec7b`
routed its seeds 6 and 4 become 15,000 to 19,000 s here, beyond every limit set so far.

A router2 run of the same netlist and seed with six threads (the flow's options and
`--router router2 --threads 6`, outside the release) had 107,464 overused wires after
its first iteration, 30,829 after the sixth and 27,970 and 28,019 after the eighth and
ninth, between 16:37 and 16:47, and was stopped there.

| | Target | Seed 4 (committed) | Seed 5 | Seed 1 | Seed 6 | Seed 3 |
|---|---|---|---|---|---|---|
| `clk_core` | 50 MHz | 50.28 MHz, placed estimate, not routed | 44.27 MHz, placed estimate, not routed | 44.40 MHz, placed estimate, not routed | 47.82 MHz, placed estimate, not routed | 45.75 MHz, placed estimate, not routed |
| `clk_core2x` | 100 MHz | 87.84 MHz, placed estimate, not routed | 96.69 MHz, placed estimate, not routed | 85.22 MHz, placed estimate, not routed | 89.33 MHz, placed estimate, not routed | 99.00 MHz, placed estimate, not routed |
| `clk_tx` | 125 MHz | 147.95 MHz, placed estimate, not routed | 161.55 MHz, placed estimate, not routed | 156.03 MHz, placed estimate, not routed | 156.15 MHz, placed estimate, not routed | 156.15 MHz, placed estimate, not routed |
| `clk_rx0` | 125 MHz | 102.45 MHz, placed estimate, not routed | 139.18 MHz, placed estimate, not routed | 129.82 MHz, placed estimate, not routed | 107.93 MHz, placed estimate, not routed | 141.14 MHz, placed estimate, not routed |
| `clk_rx1` | 125 MHz | 118.32 MHz, placed estimate, not routed | 166.69 MHz, placed estimate, not routed | 132.26 MHz, placed estimate, not routed | 149.63 MHz, placed estimate, not routed | 153.94 MHz, placed estimate, not routed |
| `clk_rx2` | 125 MHz | 120.03 MHz, placed estimate, not routed | 141.98 MHz, placed estimate, not routed | 115.26 MHz, placed estimate, not routed | 127.81 MHz, placed estimate, not routed | 116.35 MHz, placed estimate, not routed |
| `clk_rx3` | 125 MHz | 152.42 MHz, placed estimate, not routed | 149.48 MHz, placed estimate, not routed | 177.84 MHz, placed estimate, not routed | 152.77 MHz, placed estimate, not routed | 177.78 MHz, placed estimate, not routed |
| `clk_sdram` | 100 MHz | 80.93 MHz, placed estimate, not routed | 77.80 MHz, placed estimate, not routed | 86.13 MHz, placed estimate, not routed | 81.61 MHz, placed estimate, not routed | 76.05 MHz, placed estimate, not routed |
| `clk_usb` | 60 MHz | 96.07 MHz, placed estimate, not routed | 85.60 MHz, placed estimate, not routed | 94.10 MHz, placed estimate, not routed | 86.66 MHz, placed estimate, not routed | 98.81 MHz, placed estimate, not routed |
| Hold, worst slack | | not checked | not checked | not checked | not checked | not checked |
| Hold failures | | not checked | not checked | not checked | not checked | not checked |
| Crossing groups | | not checked | not checked | not checked | not checked | not checked |
| Run time | | 9,000 s | 9,000 s | 4,152 s | 4,152 s | 4,152 s |
| Routed | | not routed, stopped at the time limit, figures from the log, placed estimate | not routed, stopped at the time limit, figures from the log, placed estimate | not routed (nextpnr exit 143), figures from the log, placed estimate | not routed (nextpnr exit 143), figures from the log, placed estimate | not routed (nextpnr exit 143), figures from the log, placed estimate |
| Seed verdict | | did not finish | did not finish | did not finish | did not finish | did not finish |

### Other items

| Item | Result | Figures |
|---|---|---|
| checkout | passed | commit 862a7880ed62d62baf512361c15321e317741590, clean tree |
| synth | passed | synth: 1072.43 s elapsed, 2285968 KB |
| pins | passed | check_pins: 140 port bits, 140 sites, 140 io types, 0 errors |
| bitstream | FAILED | not packed (exit 1): Failed to open input file |
| netlist-smoke | passed | 10 passed, 0 failed |
| test-tb-full | passed | 45 passed, 0 failed |
| test-tb-rate | passed | 13 passed, 0 failed |
| coverage-tb | passed | 97.3% of RTL lines (2,887 of 2,966) against 90% |
| four-state | FAILED | not run |

The run failed: neither seed 4 nor seed 5 finished routing within 9,000 s, so no
bitstream was packed. The summary's verdict was "release failed: bitstream, four-state, committed seed 4 (did not finish), no other seed meets every clock with hold and crossings". The netlist smoke test, the full-length testbench (1,063,103 lookups equal to the model, every latency 84), the line-rate run (12,524 capture records at 5.9544 Mpps, each read back, and 5,150 replay keys at 2.50000 M keys/s) and coverage (97.3%, 2,887 of 2,966 lines) passed. The four-state run started at 17:35 and was stopped at 17:56, before it closed, to record the run within the working session; it has no result from this run (`not run` in the table). Its last result on the present SDRAM pin rule is 5 passed, 0 failed, on the tree of `88ce84e`.

### Not checked

No routed, hold, crossing-delay, I/O or bitstream figure exists for the netlist of
`862a788` or `07d95c7`, and no placement picture, since nextpnr writes no netlist before
it ends. The figures of `doc/io_timing.rst`, `doc/hold.rst`,
`doc/clock_crossings.rst` and `doc/floorplan.rst` stay those of the release 1.0 run
below. The four-state run was not completed in this run.

## Earlier runs of release 1.1

Five earlier runs of `make release` on release 1.1 RTL, each on a clean clone with
`build/` empty, led to the run above, the latest first. The runs of `5fed39f` and
`531ec7b` used `RELEASE_SEEDS="4 1 2 3 5 6"` and `RELEASE_PNR_LIMIT=16200`.

### First run of `07d95c7`
`make release` was run on a clean clone of `07d95c7`, the RTL, constraints and flow of
release 1.1 with the SDRAM controller's stop, with `build/` an empty folder:

    git clone <repository> release && cd release && make release RELEASE_SEEDS="4 6 1 2 3 5" RELEASE_PNR_LIMIT=10800

It started at 08:07 and placed and routed the committed seed 4 and seeds 6, 1, 2, 3 and
5 side by side from 08:25, with the options of `scripts/pnr/nextpnr.sh` and no
allow-fail option, beside the netlist smoke test and the full-length runs. Other
simulations shared the machine until 09:00 and a CI run from 10:44 to 11:31 (load
average up to 32). Yosys 0.69, nextpnr-0.11.1, Verilator 5.046 and Icarus 13.0. Later
commits up to the one that records this run change only the testbench, the documents
and the out-of-context flow, so the RTL and the flow of this run are theirs.

#### Seeds

| | Target | Seed 4 (committed) | Seed 6 | Seed 1 | Seed 2 | Seed 3 | Seed 5 |
|---|---|---|---|---|---|---|---|
| `clk_core` | 50 MHz | 49.67 MHz, placed estimate, not routed | 40.39 MHz, placed estimate, not routed | 41.83 MHz, placed estimate, not routed | 43.52 MHz, placed estimate, not routed | 46.69 MHz, placed estimate, not routed | 40.95 MHz, placed estimate, not routed |
| `clk_core2x` | 100 MHz | 102.75 MHz, placed estimate, not routed | 82.72 MHz, placed estimate, not routed | 85.74 MHz, placed estimate, not routed | 87.30 MHz, placed estimate, not routed | 96.42 MHz, placed estimate, not routed | 71.11 MHz, placed estimate, not routed |
| `clk_tx` | 125 MHz | 163.27 MHz, placed estimate, not routed | 173.76 MHz, placed estimate, not routed | 159.95 MHz, placed estimate, not routed | 173.31 MHz, placed estimate, not routed | 125.28 MHz, placed estimate, not routed | 177.84 MHz, placed estimate, not routed |
| `clk_rx0` | 125 MHz | 85.70 MHz, placed estimate, not routed | 98.84 MHz, placed estimate, not routed | 127.47 MHz, placed estimate, not routed | 128.87 MHz, placed estimate, not routed | 131.03 MHz, placed estimate, not routed | 120.25 MHz, placed estimate, not routed |
| `clk_rx1` | 125 MHz | 126.33 MHz, placed estimate, not routed | 170.07 MHz, placed estimate, not routed | 141.56 MHz, placed estimate, not routed | 136.09 MHz, placed estimate, not routed | 145.96 MHz, placed estimate, not routed | 144.59 MHz, placed estimate, not routed |
| `clk_rx2` | 125 MHz | 135.17 MHz, placed estimate, not routed | 133.89 MHz, placed estimate, not routed | 133.69 MHz, placed estimate, not routed | 143.43 MHz, placed estimate, not routed | 91.80 MHz, placed estimate, not routed | 135.17 MHz, placed estimate, not routed |
| `clk_rx3` | 125 MHz | 93.69 MHz, placed estimate, not routed | 167.28 MHz, placed estimate, not routed | 159.69 MHz, placed estimate, not routed | 156.15 MHz, placed estimate, not routed | 161.66 MHz, placed estimate, not routed | 162.10 MHz, placed estimate, not routed |
| `clk_sdram` | 100 MHz | 82.35 MHz, placed estimate, not routed | 80.46 MHz, placed estimate, not routed | 89.11 MHz, placed estimate, not routed | 80.46 MHz, placed estimate, not routed | 79.55 MHz, placed estimate, not routed | 77.80 MHz, placed estimate, not routed |
| `clk_usb` | 60 MHz | 107.89 MHz, placed estimate, not routed | 100.21 MHz, placed estimate, not routed | 106.26 MHz, placed estimate, not routed | 93.51 MHz, placed estimate, not routed | 109.57 MHz, placed estimate, not routed | 107.01 MHz, placed estimate, not routed |
| Hold, worst slack | | not checked | not checked | not checked | not checked | not checked | not checked |
| Hold failures | | not checked | not checked | not checked | not checked | not checked | not checked |
| Crossing groups | | not checked | not checked | not checked | not checked | not checked | not checked |
| Run time | | 10,946 s | 10,946 s | 10,946 s | 10,946 s | 10,946 s | 10,946 s |
| Routed | | not routed, stopped at the time limit, figures from the log, placed estimate | not routed, stopped at the time limit, figures from the log, placed estimate | not routed, stopped at the time limit, figures from the log, placed estimate | not routed, stopped at the time limit, figures from the log, placed estimate | not routed, stopped at the time limit, figures from the log, placed estimate | not routed, stopped at the time limit, figures from the log, placed estimate |
| Seed verdict | | did not finish | did not finish | did not finish | did not finish | did not finish | did not finish |

Remaining overused arcs in router1 (the figure the router prints every 1,000 iterations),
at about the given routing time:

| Seed | 1,900 s | 4,400 s | 6,300 s | 8,900 s, last line before the limit |
|---|---|---|---|---|
| 4 | 119,334 | 65,950 | 52,819 | 41,444 |
| 6 | 105,744 (2,415 s) | 58,741 | 47,388 | 36,026 |
| 1 | 102,401 | 52,770 | 39,069 | 30,148 |
| 2 | 143,778 (2,245 s) | 80,830 | 63,435 | 55,274 |
| 3 | 127,530 (2,159 s) | 66,747 | 50,195 | 39,075 |
| 5 | 85,797 (2,192 s) | 48,550 | 34,481 | 18,952 |

#### Other items

| Item | Result | Figures |
|---|---|---|
| checkout | passed | commit 07d95c710d86a0adae45837cab5212d25b150801, clean tree |
| synth | passed | synth: 1076.96 s elapsed, 2295064 KB |
| pins | passed | check_pins: 140 port bits, 140 sites, 140 io types, 0 errors |
| bitstream | FAILED | not packed (exit 1): Failed to open input file |
| netlist-smoke | passed | 10 passed, 0 failed |
| test-tb-full | FAILED | 44 passed, 1 failed, exit 2 |
| test-tb-rate | passed | 13 passed, 0 failed |
| coverage-tb | passed | 97.3% of RTL lines (2,887 of 2,966) against 90% |
| four-state | FAILED | 4 passed, 1 failed, exit 2 |

The summary's verdict was "release failed: bitstream, test-tb-full, four-state, committed
seed 4 (did not finish), no other seed meets every clock with hold and crossings".

The run failed. No seed finished routing within the 10,800 s limit, and the best, seed
5, still had 18,952 overused arcs. The run of `531ec7b` below routed seeds 6 and 4 in
7,443 and 8,488 s, and the run of `382f96b` had 2,219 and 2,933 arcs left on those seeds
at about 8,300 s, so this run converged far more slowly on a netlist of almost the same
size (115,087 cells against 115,806). The machine was new to the run, the first hour
shared it with other simulations and the last 47 minutes with a CI run, and the netlist
differs from that of `382f96b` only in the SDRAM subsystem (336 flip-flops and logic
cells fewer out of context). Two things were found afterwards: nextpnr had left
`clk_core` off the global networks (second run below), and this machine synthesizes
the same netlist in 948 to 1,077 s against 462 s on the one of the run of `382f96b`
and 602 s on that of release 1.0, so it runs nextpnr about half as fast. No bitstream was packed, since the
committed seed did not finish.

`test-tb-full` and `four-state` failed on the four-state rule for the SDRAM pins during
an sdram reset, which still required `CS_N` high from the assertion and `CKE` low from
the third edge, the behaviour before the stop (`44 passed, 1 failed`, the failure being
`four_state`, and `4 passed, 1 failed`). `88ce84e` changes only that rule and the
point of the reset in the four-state stimulus (`scripts/xstate/README.md`). On clean
clones after it, `make test-tb-full` passed (45 passed, 0 failed, 1,063,103 lookups with
latency 84, `710ee25`) and `make four-state` passed (5 passed, 0 failed, `command_reset`
from edge 11, reset values from edge 11 of the bound 16, on the tree of `88ce84e`).
Every other item passed: the synthesis (48,541 LUT4, 6,251 CCU2C, 661 TRELLIS_DPR16X4,
59,286 TRELLIS_FF, 204 DP16KD, 16 MULT18X18D), the pin check, the netlist smoke test (10
passed), the line-rate run (13 passed) and coverage 97.3% (2,887 of 2,966 lines).

#### Not checked

No routed, hold, crossing-delay or bitstream figure exists for the netlist of
`07d95c7`, and no placement picture, since nextpnr writes no netlist before it ends. The figures of `doc/io_timing.rst`, `doc/hold.rst`,
`doc/clock_crossings.rst` and `doc/floorplan.rst` stay those of the release 1.0 run
below.

### Second run of `07d95c7`

`make release RELEASE_SEEDS="4 5 1 6 3" RELEASE_PNR_LIMIT=14400` was run on a clean clone
of `302819e`, whose RTL, constraints and flow are those of `07d95c7`, from 12:43, with
the machine otherwise idle apart from `make test-mutate` from 12:52 to 13:04. Synthesis
took 948 s. The five seeds placed in 919 to 1,037 s (nextpnr's SA refinement) and
routed from about 13:17. The netlist smoke test passed (10 passed) and `make
test-tb-full` passed (45 passed, 0 failed, 2,104,551 result observations, 1,063,103
lookups at latency 84). The run was stopped at 14:19, during the line-rate run,
once the log showed why routing was slow: nextpnr had put eight clocks on global
networks and left `clk_core` to general routing (the section "Routing globals" of each
seed's log names every clock but `clk_core`; `tests/cases/pnr/globals/core_in_fabric.log`).

Remaining overused arcs in router1 when the run was stopped:

| Seed | At about 2,400 s | At about 3,300 s |
|---|---|---|
| 4 | 117,315 (2,343 s) | 83,387 (3,200 s) |
| 5 | 71,213 (2,520 s) | 56,882 (3,389 s) |
| 1 | 89,441 (2,437 s) | 66,541 (3,302 s) |
| 6 | 103,034 (2,507 s) | 71,994 (3,373 s) |
| 3 | 103,269 (2,408 s) | 78,750 (3,271 s) |

These are close to the first run of `07d95c7` at the same times (seed 4: 119,334 at
1,900 s there), so the load that shared the machine in the first run was not the cause
of its slow convergence.


### Run of `382f96b`

`make release` was run on a clean clone of `382f96b`, the RTL, constraints and flow of
release 1.1, with `build/` an empty folder:

    git clone <repository> release && cd release && make release RELEASE_SEEDS="4 6 1 2 3 5" RELEASE_PNR_LIMIT=9000

It started at 03:04 and placed and routed the committed seed 4 and seeds 6, 1, 2, 3 and
5 side by side from 03:12, with the options of `scripts/pnr/nextpnr.sh` and no
allow-fail option, beside the netlist smoke test and the full-length runs, and beside other
simulations until 05:00 (a CI run on six cores among them). Seed 6 was put second
because it met every clock in the run of `531ec7b` below. The time limit was set to 9,000 s so that the run would end
within the working session. Yosys 0.69, nextpnr-0.11.1, Verilator 5.046 and Icarus 13.0.
The RTL of `382f96b` is that of `875eed7`; the two differ only in the testbench fix
given below.

#### Seeds

| | Target | Seed 4 (committed) | Seed 6 | Seed 1 | Seed 2 | Seed 3 | Seed 5 |
|---|---|---|---|---|---|---|---|
| `clk_core` | 50 MHz | 43.93 MHz, placed estimate, not routed | 48.35 MHz, placed estimate, not routed | 42.60 MHz, placed estimate, not routed | 39.95 MHz, placed estimate, not routed | 48.80 MHz, placed estimate, not routed | 46.74 MHz, placed estimate, not routed |
| `clk_core2x` | 100 MHz | 73.71 MHz, placed estimate, not routed | 89.10 MHz, placed estimate, not routed | 95.38 MHz, placed estimate, not routed | 93.23 MHz, placed estimate, not routed | 74.49 MHz, placed estimate, not routed | 102.61 MHz, placed estimate, not routed |
| `clk_tx` | 125 MHz | 154.68 MHz, placed estimate, not routed | 169.29 MHz, placed estimate, not routed | 159.69 MHz, placed estimate, not routed | 163.40 MHz, placed estimate, not routed | 157.78 MHz, placed estimate, not routed | 153.00 MHz, placed estimate, not routed |
| `clk_rx0` | 125 MHz | 110.61 MHz, placed estimate, not routed | 114.98 MHz, placed estimate, not routed | 134.79 MHz, placed estimate, not routed | 124.19 MHz, placed estimate, not routed | 131.03 MHz, placed estimate, not routed | 138.77 MHz, placed estimate, not routed |
| `clk_rx1` | 125 MHz | 125.20 MHz, placed estimate, not routed | 149.05 MHz, placed estimate, not routed | 152.28 MHz, placed estimate, not routed | 141.56 MHz, placed estimate, not routed | 144.47 MHz, placed estimate, not routed | 145.96 MHz, placed estimate, not routed |
| `clk_rx2` | 125 MHz | 122.26 MHz, placed estimate, not routed | 136.48 MHz, placed estimate, not routed | 114.46 MHz, placed estimate, not routed | 128.98 MHz, placed estimate, not routed | 90.17 MHz, placed estimate, not routed | 126.66 MHz, placed estimate, not routed |
| `clk_rx3` | 125 MHz | 109.75 MHz, placed estimate, not routed | 156.03 MHz, placed estimate, not routed | 131.35 MHz, placed estimate, not routed | 140.57 MHz, placed estimate, not routed | 101.02 MHz, placed estimate, not routed | 159.95 MHz, placed estimate, not routed |
| `clk_sdram` | 100 MHz | 83.82 MHz, placed estimate, not routed | 77.21 MHz, placed estimate, not routed | 82.83 MHz, placed estimate, not routed | 87.20 MHz, placed estimate, not routed | 77.59 MHz, placed estimate, not routed | 78.67 MHz, placed estimate, not routed |
| `clk_usb` | 60 MHz | 103.85 MHz, placed estimate, not routed | 95.56 MHz, placed estimate, not routed | 97.54 MHz, placed estimate, not routed | 104.62 MHz, placed estimate, not routed | 108.85 MHz, placed estimate, not routed | 106.38 MHz, placed estimate, not routed |
| Hold, worst slack | | not checked | not checked | not checked | not checked | not checked | not checked |
| Hold failures | | not checked | not checked | not checked | not checked | not checked | not checked |
| Crossing groups | | not checked | not checked | not checked | not checked | not checked | not checked |
| Run time | | 9,000 s | 9,000 s | 7,304 s | 9,000 s | 7,304 s | 7,304 s |
| Routed | | not routed, stopped at the time limit, figures from the log, placed estimate | not routed, stopped at the time limit, figures from the log, placed estimate | not routed (nextpnr exit 143), figures from the log, placed estimate | not routed, stopped at the time limit, figures from the log, placed estimate | not routed (nextpnr exit 143), figures from the log, placed estimate | not routed (nextpnr exit 143), figures from the log, placed estimate |
| Seed verdict | | did not finish | did not finish | did not finish | did not finish | did not finish | did not finish |

#### Other items

| Item | Result | Figures |
|---|---|---|
| checkout | passed | commit 382f96bb6334da74181c1255e6bcb6da39ee64ea, clean tree |
| synth | passed | synth: 462.36 s elapsed, 2286376 KB |
| pins | passed | check_pins: 140 port bits, 140 sites, 140 io types, 0 errors |
| bitstream | FAILED | not packed (exit 1): Failed to open input file |
| netlist-smoke | passed | 10 passed, 0 failed |
| test-tb-full | FAILED | 44 passed, 1 failed, exit 2 |
| test-tb-rate | passed | 13 passed, 0 failed |
| coverage-tb | passed | 97.3% of RTL lines (2,920 of 3,001) against 90% |
| four-state | passed | 5 passed, 0 failed |

The summary's verdict was "release failed: bitstream, test-tb-full, committed seed 4 (did not finish), no other seed meets every clock with hold and crossings".

The run failed. No seed finished routing within the 9,000 s limit: seeds 4 and 6 had
2,933 and 2,219 overused arcs left after about 8,300 s of routing and were still
converging, seed 2 13,230, and seeds 1, 3 and 5, which were further behind (34,316,
35,787 and 42,155 overused arcs after about 6,500 s), were stopped at 05:14 to leave the
machine to the others. In the run of `531ec7b` below, whose RTL differs from this one only in the
power-up values of the SDRAM reset synchronizers and controller state (its netlist has
115,822 cells against 115,806), seed 4 routed in 8,488 s and seed 6 in 7,443 s, each meeting
every clock with hold and every crossing. Router1 needs 2 h 10 min to 2 h 30 min on
this design with six seeds and the simulations side by side, so a release run needs a
limit of about 10,000 s.

The full-length testbench failed `capture_holding` (595 of 1,011 observations): the
intake order that `382f96b` predicts for the ring was cleared only in the line-rate
phase, so the capture holding phase compared its 594 records with a prediction that
still held those of earlier phases. `875eed7` clears it in every capture phase, and
`make test-tb-full` on the working tree of `875eed7` then passed (45 passed, 0 failed,
1,063,103 results checked against the model, every latency 84, `capture_holding` 1,010
observations). Every other item passed: the synthesis (48,844 LUT4, 6,299 CCU2C,
661 TRELLIS_DPR16X4, 59,654 TRELLIS_FF, 204 DP16KD, 16 MULT18X18D), the pin check, the
netlist smoke test (10 passed), the line-rate run (13 passed: 12,524 frames at 5.9530
Mpps in and out, 17,674 lookups checked, 12,524 capture records each in the ring slot
that the intake order gives, 5,150 replay keys at exactly 2.50000 M keys/s), coverage
97.3% (2,920 of 3,001 lines) and the four-state run in its long form (5 passed, every
SDRAM pin sample known). No bitstream was packed, since the committed seed did not
finish.

#### Not checked

No routed, hold, crossing-delay or bitstream figure exists for the netlist of
`382f96b`. The figures of `doc/io_timing.rst`, `doc/hold.rst`,
`doc/clock_crossings.rst` and `doc/floorplan.rst` stay those of the release 1.0 run
below.

### Runs of `5fed39f` and `531ec7b`

| Run | Commit | Seeds that passed | Verdict |
|---|---|---|---|
| 1 | `5fed39f` | not reached | stopped after the netlist smoke test failed |
| 2 | `531ec7b` | 4 (committed), 6 | failed: `test-tb-rate`, `four-state` |

Run 1 stopped 11 minutes into place and route. Its netlist smoke test failed before
simulating (0 passed, 11 failed), because the wrapper read the net `rst_core_n`, which
synthesis no longer keeps since the core reset goes out on a global buffer and its
inversion folds into the flip-flops. `531ec7b` reads the core reset after its buffer.

Run 2 placed and routed the netlist of `531ec7b` (115,822 cells). Seeds 4 and 6 met
every clock with hold and every crossing, seed 1 missed `clk_core` on the third search of
resolver 3, and seeds 2, 3 and 5 were stopped with 21,000 to 23,000 overused arcs after
about 8,100 s, when it was clear that the run could not pass:

| | Target | Seed 4 (committed) | Seed 6 | Seed 1 |
|---|---|---|---|---|
| `clk_core` | 50 MHz | 58.37 MHz | 53.32 MHz | 47.59 MHz, missed |
| `clk_core2x` | 100 MHz | 113.91 MHz | 102.72 MHz | 109.84 MHz |
| `clk_tx` | 125 MHz | 157.06 MHz | 166.53 MHz | 146.16 MHz |
| `clk_rx0` to `clk_rx3` | 125 MHz | 130.06 to 177.84 MHz | 153.44 to 172.38 MHz | 155.33 to 178.60 MHz |
| `clk_sdram` | 100 MHz | 118.37 MHz | 125.45 MHz | 119.30 MHz |
| `clk_usb` | 60 MHz | 123.20 MHz | 112.80 MHz | 139.41 MHz |
| Hold | | 0 of 116,070 failed, worst 0.372 ns | the same | the same |
| Crossing groups | | 379 of 379 (48 by rule) | the same | the same |
| Run time | | 8,488 s | 7,443 s | 7,993 s |

    seed 1: resolver 3 third_fine_table block DOA2 (71,82) -> ... -> res bit 62 (109,33) DI, 21.01 ns

The placement of seed 4 of this run is `runs/release_r11_seed4.png`, coloured by unit.

The bitstream packed (2,400,597 bytes), the netlist smoke test passed (10 passed), the
full-length testbench passed (45 passed) and coverage was 97.3% (2,918 of 2,999 lines).
Two full-length items failed:

- `test-tb-rate`, 12 passed and 1 failed: `line_rate_capture` found 2 of 12,524 ring
  slots out of the expected order. Slots 8536 to 8539 held the four results of two
  neighbouring core cycles with port 1's result, one cycle later than the others, in
  slot 8537. The intake serves the pipes in turn from the pipe after the last one
  served (`doc/sdram.rst`, Capture), so a later result can take an earlier slot, but the
  check grouped the slots by arrival cycle. `382f96b` gives the check a model of the
  intake's four holding registers, which predicts every slot exactly. Every record
  itself was right. The same run on the working tree of `382f96b` passed (13 passed,
  12,531 observations of `line_rate_capture`), and the planted fault of the intake's
  turn held at pipe 0 fails the check (400 of 631 observations at CI length).
- `four-state`, 4 passed and 1 failed: 20,180 of 229,203 SDRAM pin samples were
  unknown from 0.795 us. `warm`, which has no reset, took the unknown controller state at
  the first `clk_sdram` edge, before the command reset had cleared it, and stayed
  unknown, so the PRECHARGE ALL decision early in the power-up wait drove `CS_N`,
  `RAS_N` and `WE_N` unknown. The CI form loads the wait past that point and did not
  see it. `aa3b261` powers up the link and command reset synchronizers asserted and the
  controller state in its reset value, after which the long form passes (5 passed).

Both fixes change the RTL or the testbench of the release, so the run above was made
on `382f96b`.

## Release 1.0

`make release` was run on a clean clone of `a132a2f`, the RTL, constraints and flow of
release 1.0, with `build/` an empty folder. It started at 16:36 and its last item ended
at 18:46 on the machine described in `runs/full_pnr.md`, with the last seed of the run of
`ce0508d` and four out-of-context runs of the port beside it at the start.
The committed seed is 4, so the run placed and routed seeds 4, 1, 2 and 3 with the
options of `scripts/pnr/nextpnr.sh` and no allow-fail option. Yosys 0.69, nextpnr-0.11.1,
Verilator 5.046 and Icarus 13.0. The summary's verdict was "release passed".

    git clone <repository> release && cd release && make release

### Seeds

| | Target | Seed 4 (committed) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| `clk_core` | 50 MHz | 67.77 MHz, met | 67.95 MHz, met | 66.13 MHz, met | 66.72 MHz, met |
| `clk_core2x` | 100 MHz | 115.53 MHz, met | 114.97 MHz, met | 116.90 MHz, met | 123.11 MHz, met |
| `clk_tx` | 125 MHz | 163.03 MHz, met | 154.66 MHz, met | 165.43 MHz, met | 164.80 MHz, met |
| `clk_rx0` | 125 MHz | 146.71 MHz, met | 164.85 MHz, met | 155.01 MHz, met | 148.10 MHz, met |
| `clk_rx1` | 125 MHz | 157.68 MHz, met | 169.95 MHz, met | 173.34 MHz, met | 126.37 MHz, met |
| `clk_rx2` | 125 MHz | 179.89 MHz, met | 171.38 MHz, met | 171.85 MHz, met | 145.56 MHz, met |
| `clk_rx3` | 125 MHz | 141.24 MHz, met | 153.16 MHz, met | 152.11 MHz, met | 139.43 MHz, met |
| `clk_sdram` | 100 MHz | 115.98 MHz, met | 118.41 MHz, met | 118.86 MHz, met | 125.69 MHz, met |
| `clk_usb` | 60 MHz | 134.01 MHz, met | 136.86 MHz, met | 143.53 MHz, met | 129.50 MHz, met |
| Hold, worst slack | | 0.237 ns (`rgmii_rxc[3]$TRELLIS_IO_IN`) | 0.237 ns (`clk_core2x`) | 0.237 ns (`clk_core`) | 0.237 ns (`rgmii_rxc[0]$TRELLIS_IO_IN`) |
| Hold failures | | 0 of 111,295, 70 unchecked | 0 of 111,295, 70 unchecked | 0 of 111,295, 70 unchecked | 0 of 111,295, 70 unchecked |
| Crossing groups | | 330 of 330 within bound or classified (1 by rule) | 330 of 330 within bound or classified (1 by rule) | 330 of 330 within bound or classified (1 by rule) | 330 of 330 within bound or classified (1 by rule) |
| Run time | | 4,331 s | 4,890 s | 7,106 s | 5,263 s |
| Routed | | routed | routed | routed | routed |
| Seed verdict | | passed | passed | passed | passed |

Frequencies are nextpnr's routed figures. Every seed meets every clock, hold and every
crossing bound, and nextpnr exits 0 on all four. On the committed seed every clock has
13.0% of margin or more (`clk_rx3` 13.0%, `clk_core2x` 15.5%, `clk_sdram` 16.0%,
`clk_tx` 30.4%), and `clk_tx` is 23.7 to 32.3% above its target on the four seeds.
Seed 2 took 7,106 s because the CI run of `5f4cd32` ran beside its last 25 minutes.

The worst path of each receive clock is now a MAC or parser path of 5.6 to 7.2 ns,
except on seed 3, where `clk_rx1` has 1.1% of margin on one flip-flop of
port 1's key FIFO held words that the placer left at (66,5), 84 rows from the parser's
`accept` register that drives its reset pin:

    seed 3: receive.accept (30,89) -> key_fifo.word_sequence.held bit 249 (66,5) LSR, 7.91 ns, 6.89 ns routing

That bit takes the padding above the 340-bit key when the held words shift, so Yosys
clears it through its reset pin, and `accept`, the FIFO's write enable, reaches that pin
through one LUT. The same kind of single far cell set every miss of the earlier runs.

Hold and crossings of the committed seed, from `make hold-routed` and `make cdc-routed`
in its folder: 111,295 same-clock endpoints with no failure and a worst slack of
0.237 ns, 70 I/O endpoints unchecked by name, and 330 crossing groups within their bounds
or classified, the PLL lock by its rule. The run of `b8cfc0c` had 331 groups. The 41
crossings of the hit counters from `clk_core2x` to `clk_core` are there in both, but
Yosys names their registers differently in this netlist, so they fall into one group
instead of two. The largest delays against their bounds are
7.92 ns of 8 ns for the receive reset request of port 0 (from the reset pin), 3.00 ns of
8 ns for a gray pointer, 6.23 ns of 10 ns for FIFO storage (the SDRAM commands) and
4.21 ns of 20 ns for a handshake. The 11,632 `clk_core` and `clk_core2x` endpoints have
no setup or hold failure, the worst setup slack being 2.05 ns in the 5 ns window.

### Other items

| Item | Result | Figures |
|---|---|---|
| checkout | passed | commit a132a2f, clean tree |
| synth | passed | synth: 602.23 s elapsed, 2193268 KB |
| pins | passed | check_pins: 140 port bits, 140 sites, 140 io types, 0 errors |
| bitstream | passed | packed, 2,372,781 bytes |
| netlist-smoke | passed | 10 passed, 0 failed |
| test-tb-full | passed | 34 passed, 0 failed |
| test-tb-rate | passed | 13 passed, 0 failed |
| coverage-tb | passed | 97.3% of RTL lines (2,563 of 2,635) against 90% |
| four-state | passed | 5 passed, 0 failed |

The netlist (SHA-256 `8acf9a5cc528f23a886baf3a553dc3ce25a3aafad9dbd40566db1a150108c5e9`,
114,054 cells) has 45,122 LUT4, 5,129 CCU2C, 421 TRELLIS_DPR16X4, 63,058 TRELLIS_FF and
192 DP16KD. The netlist smoke test simulated it and ran its ten pin-only checks. The
full-length testbench checked 972,186 results against the model, each exactly 84 core
cycles after its key, and the generator ran 800,060 keys in 200,015 core cycles
(200.0 M lookups/s). The line-rate run received and sent 12,524 frames at 5.9530 Mpps
with 17,674 lookups checked, read back 12,524 capture records at 5.9544 Mpps and replayed
5,150 keys in exactly 102,980 core cycles, the figures of `runs/tb_rate.md`. The
four-state run is its long form (1,147 us).

### Not checked

nextpnr does not check hold or the I/O timing. `make hold-routed` and the I/O budgets of
`doc/io_timing.rst` stand in for them, and the budgets' routed figures are those of seed 4
of this run (`make io-routed FLOW=build/release/seed4`, every margin positive). The
placement of seed 4 is `runs/release_placement.png`, coloured by unit.

### Earlier runs

Three earlier runs of `make release`, each on a clean clone with `build/` empty, led
to the run above. Their summaries are given in short.

| Run | Commit | Committed seed | Seeds that passed | Verdict |
|---|---|---|---|---|
| 1 | `b8cfc0c` | 1 | 3, 4 | failed: committed seed 1 (missed `clk_rx3`) |
| 2 | `fe6a245` | 4 | 3, 4 | passed |
| 3 | `ce0508d` | 4 | 2, 3 | failed: committed seed 4 (missed `clk_rx2`) |
| 4 (above) | `a132a2f` | 4 | 1, 2, 3, 4 | passed |

Run 1 placed and routed seeds 1 to 4 of the netlist of `b8cfc0c`. Seeds 1 and 2 missed
`clk_rx3` (103.56 and 89.81 MHz), each on one path from a word register of port 3's
status FIFO to its block:

    seed 1: status_fifo.stage_data bit 16 at (45,89) -> status_fifo.memory.block (17,46) DIB3, 4.83 ns, 4.24 ns routing
    seed 2: status_fifo.stage_data bit 35 at (68,85) -> status_fifo.memory.block (17,46) DIB2, 5.57 ns, 4.97 ns routing

The other 35 bits of that register lay beside the block. The block wrapper wrote on the
falling edge, so the path had half a `clk_rx` cycle, 4 ns. Seed 2's worst `clk_rx2` path
(125.79 MHz) and seed 3's worst `clk_rx3` path (132.42 MHz) were of the same kind. On
every seed the worst `clk_tx` path ran from a FIFO's read pointer through the pointer
adder and the gray compare to `pending` (seed 3: 7.84 ns, 127.55 MHz).

Run 2 committed seed 4, the seed of run 1 with the widest margins, and changed nothing
else. Its netlist, seeds and figures equal those of run 1 (same SHA-256, the same
frequency on every clock and seed), so it passed on seeds 3 and 4. Its run times were
4,708 to 5,835 s, with run 3 beside it.

Run 3 took the two port FIFO changes of `runs/ooc_port.md` (rising-edge block writes
and the next read slot's gray code kept in a register). `clk_tx` rose to 153.82 to 160.28 MHz
on the four seeds, and no FIFO path remained among the worst. Seeds 2 and 3 met every
clock, but the committed seed 4 missed `clk_rx2` and seed 1 `clk_rx0`:

    seed 4: receive.transport (24,33) -> 3 LUTs -> receive.ports bit 30 at (56,84) LSR, 8.32 ns, 6.88 ns routing
    seed 1: rx_count_reset_sync.reset_n (52,83) -> inverter LUT (11,44) -> receive.seq bit 30 (14,85) LSR, 8.31 ns, 7.28 ns routing

The first is the receive parser's clear of the L4 ports at the frame end, a cone of three
LUTs into the reset pins of 32 flip-flops, one of which the placer left 50 rows from the
parser. `a132a2f` removes that clear and masks the ports where the key is formed. The
second is the inverter that Yosys puts between the active-low count reset and the
asynchronous reset pins of the receive counters, one LUT with 197 loads spread between
the port and the core-domain snapshot. It was not changed (known issue 1 of the README).

Every other item of runs 1, 2 and 3 passed: the bitstream packed, and the netlist smoke
test, the full-length and line-rate runs, the coverage target (97.3%) and the four-state
run passed.
