# Whole-design place and route

The whole design (four trie pipes, two node banks, four resolvers, the manager, four
RGMII ports, capture, replay and SDRAM, the test unit and the host bridge) was
synthesized with `make synth` (Yosys 0.69, `read_slang`, `synth_ecp5` with its
default ABC9 mapping and wide-LUT muxes) and placed and routed with nextpnr-0.11.1
(`--85k --package CABGA554 --speed 7 --lpf constraints/fib_top.lpf --seed 1`). Each
attempt started from a clean clone of the commit named. This first whole-design run
added `--timing-allow-fail`, so that a routed design that misses timing is still
reported. The release flow (`make pnr`) has no allow-fail option.

## Attempts

| Run | Commit | Netlist | Placer | Outcome |
|---|---|---|---|---|
| A | tree of `a98daf2` | every unit | static | stopped after 45 minutes in "Strict legalising 94749 cells" |
| B | tree of `a98daf2` | every unit | heap | "Unable to find legal placement for all cells, design is probably at utilisation limit" after 8 minutes |
| C | `5c2bb0d` | every unit | heap | same error after 234 s |
| D | working tree before `1a717e0` | SDRAM unit left out | static | placed, then stopped after 60 minutes of routing with 25,072 overused wires left |
| E | `87c5ca2` | every unit | static | placed; routing stopped before it converged (router1 122,303 and router2 39,817 overused wires) |

Runs A, B and D read netlists synthesized from the working tree while units were
still being committed, so they are not tied to a commit byte for byte. Run C repeats B
on a commit and gives the same result.

## Cause

The netlists of runs A to C held 70,489 flip-flops, 84% of the device. Each slice
packs two flip-flops that must share their clock, clock enable and set/reset, so a
netlist this full of flip-flops with many control sets leaves the legaliser no room.
Run D, without the SDRAM unit, held 63,936 flip-flops (76%) and placed, but its
placement was poor (the legaliser added 802,402 to the wire length) and the router
had not converged after an hour.

The resolvers were the largest avoidable share: each carried its group entry, payload
and hash in flip-flops for up to 17 cycles, about 4,350 flip-flops per resolver. Commit
`87c5ca2` carries each group-entry field only to its last reader and moves the values
that only wait into distributed-RAM delay lines (`fib_delay_line`), which cut the four
resolvers by 11,981 flip-flops in the whole netlist, for 3,394 more LUT4, most of them
the RAM LUTs of 532 more DPR16X4 cells.

| Figure | Runs A to C | Run E | Plan |
|---|---|---|---|
| LUT4 (logic, carry and RAM) | 58,478 | 61,872 | 53,000 |
| Flip-flops | 70,489 | 58,508 | 41,000 |
| DP16KD | 180 | 180 | 172 |
| MULT18X18D | 8 | 8 | 8 |
| I/O | 140 | 140 | about 140 |
| Synthesis time | 637 s | 583 s | |

## Run E

Run E placed in about 35 minutes (static placer, then 47 iterations of annealing that
brought the wire length from 767,033 to 592,071). Two routers were started side by side
on the same placement. router1 had come down to 122,303 overused wires after 2,269 s, and router2
went from 47,828 overused wires at its third iteration down to 23,754 at its eleventh and
back up to 39,817 at its eighteenth, so neither was converging when the runs were
stopped. The placed design (`runs/full_pnr.png`) shows every logic tile in use.

The timing estimates after placement are far from every target:

| Clock | Target | Placed estimate |
|---|---|---|
| `clk_core` | 50 MHz | 37.09 MHz |
| `clk_core2x` | 100 MHz | 51.98 MHz |
| `clk_tx` | 125 MHz | 79.49 MHz |
| `clk_rx0` to `clk_rx3` | 125 MHz | 71.71, 77.63, 84.26, 90.17 MHz |
| `clk_sdram` | 100 MHz | 61.15 MHz |
| `clk_usb` | 60 MHz | 99.17 MHz |

Every unit met about a third above its clock out of context (`runs/ooc_*.md`), so the
loss comes from placement. The four pipes, their node banks and the resolvers spread over
the whole die, and the block-RAM columns pull each pipe's levels apart. The next attempt
needs a floorplan that keeps each pipe pair near its block-RAM columns, fewer flip-flops
in the trie walk state (about 22,300 in four pipes, much of it state that waits three
cycles for each memory read and could wait in distributed RAM as the resolver's now
does), and the same change for the ports' counter copies.

Commands, from a clean clone of `87c5ca2`:

    make synth
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/flow/fib_top.json \
      --lpf constraints/fib_top.lpf --seed 1 --placer static --timing-allow-fail \
      --router router2 --report r2_report.json --log r2.log
    nextpnr-ecp5 ... --placer static --no-route --write placed.json
    python3 scripts/pnr/placement_map.py placed.json runs/full_pnr.png

The last two give the placement picture from the same seed and placer.

## Second round: area, mapping, placer and router

Run E was taken further on its own placement, and the netlist was cut where LUT sites were
spent on storage. Every run below used nextpnr-0.11.1 with `--85k --package CABGA554
--speed 7 --seed 1 --timing-allow-fail`, side by side on one machine, each from a clean
export of the commit named. "Synth" names the `synth_ecp5` options.

| Run | Commit | Synth | Placer, router | Outcome |
|---|---|---|---|---|
| F | `87c5ca2` | default | heap | "Unable to find legal placement" for a flip-flop of the SDRAM key shift register, also with `--placer-heap-no-ctrl-set` and with a larger cell timeout |
| G | `87c5ca2` | `-nowidelut` | static, router1 | placed; router1 came down from 301,087 to 66,507 arcs left after 5,125 s and was still going (see N) |
| H | run E placement | default | router2 | 106,143 overused wires at iteration 1, 22,074 at 9, then rising to 28,045 at 14 |
| I | run E placement | default | router2 `--router2-alt-weights` | falls every iteration but slowly: 66,668, then 20,917 at 20 and 16,536 at 79 |
| J | `87c5ca2` | default | static `--no-tmdriv`, router2 | 97,428 at iteration 1, 21,245 at 8, 24,618 at 11 |
| K | `6978581` | `-nowidelut` | static, router1 and router2 | router2 27,026 at iteration 8 and 29,159 at 11; heap fails as in F |
| L | `6ac9ef6` | `-nowidelut` | static, router2 and alt weights | 31,485 at iteration 9 and 30,840 at 14 |
| M | `6ac9ef6` | `-nowidelut` | static with the node-bank floorplan, router1 and router2 | router2 28,673 at iteration 8; router1 see below |
| N | `8db4651` | `-nowidelut` (the flow's) | `make pnr PNR_OPTIONS=--timing-allow-fail`, static with the floorplan, router1 | see below |

Run H was started with `--router2-heatmap`. Its overuse at iteration 4 lies over the whole
die, with the densest part in the right half between rows 40 and 71 (columns 72 to 119),
three to five times the overuse at the edges. That region holds most of resolvers 1 to 3,
the pair tables and much of port 3. Per net, the worst were the core and transmit resets
(5,636 and 3,008 asynchronous reset pins), the port key-valid lines and the read pointers of
the ports' distributed-RAM key FIFOs.

router1 never reports overused wires, only the arcs it still has to route or has ripped
up. In runs G, M and N that count fell quickly at first and then more and more slowly:

| Arcs routed | G | M | N |
|---|---|---|---|
| 300,000 | 162,261 | 157,126 | 157,429 |
| 500,000 | 103,879 | 90,136 | 98,800 |
| 700,000 | 74,413 | 58,051 | not reached |
| last reading | 36,004 after 1,054,000 | 31,291 after 958,000 | 76,279 after 629,000 |

At the last reading run G had run for 11,121 s, M for 6,613 s and N for
3,534 s, and all three were stopped there, unfinished, when the session's runs ended.

### Netlist changes

| Figure | Run E | K (`6978581`) | L and M (`6ac9ef6`) |
|---|---|---|---|
| LUT4 (logic) | 44,594 | 43,715 | 44,980 |
| CCU2C | 5,048 | 5,039 | 5,065 |
| TRELLIS_DPR16X4 | 1,197 | 1,025 | 421 |
| Flip-flops | 58,508 | 60,092 | 62,735 |
| DP16KD | 180 | 180 | 192 |
| nextpnr TRELLIS_COMB | 64,802 (77%) | 62,865 (75%) | 60,566 (72%) |
| nextpnr TRELLIS_FF | 58,399 (69%) | 59,983 (71%) | 62,626 (74%) |

A distributed RAM of 16 x 4 bits takes four RAM LUTs and two LUT sites of its write port,
and the packer counted about 8.4 COMB cells for each in run E, so the 1,197 of them held
about a sixth of all LUT sites. `6978581` builds delay lines of three words or fewer in
flip-flops, and `6ac9ef6` moves the three clock-crossing FIFOs of every port into block RAM,
the key as ten 36-bit words (`runs/ooc_port.md`). Together they freed 4,236 LUT sites
for 4,227 flip-flops and 12 block RAMs.

Wide-LUT muxes were also turned off (`-nowidelut`), because they bind LUT pairs to one
slice. On the netlist of run E the placed estimate of `clk_core` rose from 37.1 to 54.2 MHz,
`clk_sdram` from 61.2 to 82.2 MHz and the receive clocks to 83.7 to 113.2 MHz, while
`clk_core2x` fell from 52.0 to 42.3 MHz. With `-nowidelut` added to the `synth_ecp5` lines of `make ooc-resolver` and `make
ooc-manager` at `d8eb2cb`, the resolver still closes at 82.10 MHz (`clk2x` 210.61 MHz) and
the manager at 117.69 MHz out of context, and the trie pair at 74.68 MHz (see Cause), against
the 67 MHz that a third of margin asks.
The classic mapper (`abc -lut 4` or `-lut 4:7` in
place of ABC9) was tried once and gave more cells (49,590 LUT4 against 43,931), so it was
not used.

### Floorplan

Run L spread each pipe's cells over the whole width of the die (the 5th to 95th
percentile of pipe 0 ran from column 5 to 110 in run E), because the node-bank blocks were
scattered over all four block-RAM rows. `scripts/pnr/floorplan.py` now fixes the blocks of
each node bank along one row (bank 0 on row 22, bank 1 on row 70), level 2 at the left and
the result array at the right, and leaves the rest to the placer. On the same netlist this
raised the placed estimates:

| Clock | Target | L | M, floorplan |
|---|---|---|---|
| `clk_core` | 50 MHz | 50.10 MHz | 54.23 MHz |
| `clk_core2x` | 100 MHz | 48.08 MHz | 62.06 MHz |
| `clk_tx` | 125 MHz | 78.94 MHz | 72.96 MHz |
| `clk_rx0` to `clk_rx3` | 125 MHz | 107.17, 84.13, 116.00, 130.43 MHz | 70.89, 87.66, 119.95, 109.87 MHz |
| `clk_sdram` | 100 MHz | 73.23 MHz | 109.97 MHz |
| `clk_usb` | 60 MHz | 100.53 MHz | 98.07 MHz |

The floorplan and `-nowidelut` are now the flow of `make pnr`. Run N, that flow on
`8db4651` (synthesis 807 s), placed with estimates of 52.81 MHz for `clk_core`, 51.98 MHz
for `clk_core2x`, 69.29 MHz for `clk_tx`, 79.43 to 118.93 MHz for the receive clocks,
103.28 MHz for `clk_sdram` and 101.08 MHz for `clk_usb`, from 60,452 COMB cells (72%) and
62,628 flip-flops (74%).

### Cause

Every variant leaves the router with about 16,000 to 30,000 overused wires, a little over 1%
of the 1.3 to 1.4 million wires in use, and none converges. Cutting 4,236 LUT sites did not
lower that floor, because the same changes added flip-flops and 12 block RAMs, so the
placement is as full as before (flip-flops 74%, block RAMs 92%). The placer fills every logic
tile, and the overuse follows the density rather than a few nets. The block-RAM rows are
the tightest part: one trie pair alone, out of context at 9% of the LUTs (`runs/ooc_trie.md`),
already needed 126,791 arc routings for its 41,363 arcs around its 56 block RAMs, and with
`-nowidelut` added to the `synth_ecp5` line of that target (at `d8eb2cb`) it took 162,738
arc routings and 2,488 s (closing at 74.68 MHz on `clk` and 162.65 MHz on `clk2x`), while the whole design uses 192 of
the 208 block RAMs. Routing is therefore
expected to finish only once the placed design leaves free tiles, which needs the trie walk
state (about 24,000 flip-flops that mostly wait three cycles for each node read) and the
2R1W wrappers' write-side copies (about 4,400 flip-flops loaded with the same word in every
memory of a bank) taken out, and the resolvers kept apart from the ports on the right half.

Commands, for run M (the others differ as the table says):

    git archive 6ac9ef6 | tar -x -C src && cd src
    sed -i 's/synth_ecp5 -top/synth_ecp5 -nowidelut -top/' scripts/synth/synth.tcl
    make synth
    FLOORPLAN_OUT=floorplan.txt nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
      --json build/flow/fib_top.json --lpf constraints/fib_top.lpf --seed 1 --timing-allow-fail \
      --placer static --pre-place scripts/pnr/floorplan.py --router router2 \
      --report report.json --detailed-timing-report --write routed.json --log pnr.log

The same command with `--no-route --write placed.json` in place of the router options gives
run M's placement, from which `runs/full_pnr_floorplan.png` (`scripts/pnr/placement_map.py`)
and the unit table of `doc/floorplan.rst` (`scripts/pnr/unit_regions.py`) were made.

## Third round: routed to the end

The worst nets of run H were the core and transmit resets, whose 5,637 and 3,008
asynchronous reset pins were reached through an inverter LUT and general routing. Commit
`2b3bf5c` puts each through a DCCA (`fib_global_buffer`) after its synchronizer, active
high, so that both reach their reset pins over a global network and the inversion folds
into the flip-flops' reset polarity. The netlist is otherwise that of `7b97131`: 44,897
LUT4, 5,071 CCU2C, 421 TRELLIS_DPR16X4, 62,737 flip-flops and 2 DCCA.

Seven runs of the flow of `make pnr` (static placer, node-bank floorplan, router1,
`--timing-allow-fail`) were started side by side on one machine, four on the netlist of
`7b97131` and three on that of `2b3bf5c`. Synthesis took 406 and 512 s.

| Run | Commit | Seed | Outcome |
|---|---|---|---|
| O | `7b97131` | 1 | still routing when recorded, 8,636 arcs left after 1,364,000 arc routings and 17,946 s |
| P | `7b97131` | 2 | routed, 11,442 s |
| Q | `7b97131` | 3 | routed, 18,426 s; `clk_tx` 107.46, `clk_rx0` 88.95 and `clk_core2x` 83.93 MHz missed, every other clock met |
| R | `7b97131` | 4 | routed, 15,272 s |
| S | `2b3bf5c` | 1 | routed, 17,171 s; `clk_tx` 98.01 and `clk_core2x` 99.35 MHz missed, every other clock met |
| T | `2b3bf5c` | 2 | routed, 10,588 s |
| U | `2b3bf5c` | 3 | routed, 7,864 s |

At equal numbers of arc routings the runs with the reset buffers had fewer arcs left
(132,640 to 136,827 after 300,000 against 137,606 to 157,429). Run U routed to the end
first, then runs T, P and R. Seed 3 was then committed (`1be948f`), so that `make pnr` on
that commit repeats run U.

| Clock | Target | U (seed 3) | T (seed 2) | P (`7b97131`, seed 2) | R (`7b97131`, seed 4) |
|---|---|---|---|---|---|
| `clk_core` | 50 MHz | 64.05 | 63.52 | 59.81 | 65.60 |
| `clk_core2x` | 100 MHz | 90.37 | 86.27 | 108.52 | 104.26 |
| `clk_tx` | 125 MHz | 90.97 | 94.92 | 106.06 | 92.80 |
| `clk_rx0` | 125 MHz | 144.82 | 145.86 | 125.85 | 144.99 |
| `clk_rx1` | 125 MHz | 162.50 | 137.61 | 154.77 | 143.10 |
| `clk_rx2` | 125 MHz | 144.86 | 118.71 | 108.14 | 130.96 |
| `clk_rx3` | 125 MHz | 116.27 | 142.53 | 151.68 | 136.67 |
| `clk_sdram` | 100 MHz | 120.44 | 127.99 | 115.22 | 123.61 |
| `clk_usb` | 60 MHz | 124.84 | 120.05 | 132.89 | 111.97 |
| router1 | | 6,783 s | 9,438 s | 10,321 s | 13,917 s |

Every routed run misses `clk_tx`, runs U, T and P miss one receive clock each, and runs U,
T and S miss `clk_core2x` (S and Q, routed last, are in the table of runs above). Which receive clock misses changes from seed to seed. In run T the worst
`clk_tx` path ends at the port 2 queue block, which the placer left at column 120, with a
6.78 ns hop across the die, and in run P the worst `clk_rx2` path has a 4.58 ns hop to
column 102. In run P the worst `clk_tx` path stays inside port 1's transmit MAC (9.43 ns).

### Run U

Packing and placement took about 1,080 s (SA refinement 670 s), and router1 routed the
276,954 arcs in 1,022,581 arc routings and 6,783 s. The whole run took 7,864 s and at most
2.4 GB of memory.

```
Info:     Total LUT4s:     57565/83640    68%
Info:         logic LUTs:  44897/83640    53%
Info:         carry LUTs:  10142/83640    12%
Info:           RAM LUTs:   1684/10455    16%
Info:          RAMW LUTs:    842/20910     4%
Info:      Total DFFs:     62737/83640    75%
Info: 	              DP16KD:     192/    208    92%
Info: 	          MULT18X18D:       8/    156     5%
Info: 	          TRELLIS_IO:     140/    365    38%
Info: 	                DCCA:      11/     56    19%
Info: 	        TRELLIS_COMB:   60499/  83640    72%
Info: Routing complete.
Info: Router1 time 6782.86s
```

| Resource | Run U | Plan |
|---|---|---|
| LUT4 (logic, carry and RAM) | 57,565 | 53,000 |
| Flip-flops | 62,737 | 41,000 |
| DP16KD | 192 | 172 |
| MULT18X18D | 8 | 8 |
| I/O | 140 | about 140 |
| Global buffers (DCCA) | 11 (9 clocks, 2 resets) | |

Routed timing of every clock, with its placed estimate and the worst path:

| Clock | Target | Placed | Routed | Worst path |
|---|---|---|---|---|
| `clk_core` | 50 MHz | 55.93 MHz | 64.05 MHz, met | pipe 3 level-3 walk state through the level-3 step into the level-4 state, 15.61 ns (4.39 ns logic), with a 4.59 ns hop from (33,33) to (2,86) |
| `clk_core2x` | 100 MHz | 75.19 MHz | 90.37 MHz, missed | hit-counter pair 0 slot register to the read address of its block RAM, 11.07 ns, the last net 4.12 ns from (81,32) to the block at (17,22) |
| `clk_tx` | 125 MHz | 64.25 MHz | 90.97 MHz, missed | port 2 transmit reader buffer state, 10.99 ns (9.70 ns routing) through three LUTs placed at (38,81), (18,11) and (29,57) |
| `clk_rx0` | 125 MHz | 115.13 MHz | 144.82 MHz, met | port 0 receive byte to the IPv6 flag enable, 6.91 ns |
| `clk_rx1` | 125 MHz | 144.97 MHz | 162.50 MHz, met | port 1 receive error flag to the destination select, 6.15 ns |
| `clk_rx2` | 125 MHz | 122.03 MHz | 144.86 MHz, met | port 2 header port select, 6.90 ns |
| `clk_rx3` | 125 MHz | 82.21 MHz | 116.27 MHz, missed | port 3 key word sequence to the key FIFO stage, 8.60 ns, with a 3.94 ns hop from (33,41) to (110,42) |
| `clk_sdram` | 100 MHz | 97.78 MHz | 120.44 MHz, met | capture command word to the controller's next unit, 8.30 ns |
| `clk_usb` | 60 MHz | 110.62 MHz | 124.84 MHz, met | USB data input register to the bridge state, 8.01 ns |

Three clocks miss. Each worst path is mostly routing between cells that the placer set far
apart. With 192 of the 208 block RAMs in use, the hit counters' blocks take the sites that
are left, and the four of pair 0 lie between columns 17 and 84 on two rows. The transmit
reader of port 2 is spread over three quarters of the die height, and port 3's receive
logic reaches its key FIFO across more than half the die width. The next attempt needs the
hit-counter blocks and each port's logic and FIFOs kept in regions of the floorplan.

nextpnr takes the PLL outputs, receive clocks and USB clock as unrelated and reports only
the largest delay between each pair (the `clk_core` and `clk_core2x` paths are timed as a
pair by `make cdc-routed`):

```
Info: Max delay posedge $glbnet$clk_core    -> posedge $glbnet$clk_core2x  : 7.77 ns
Info: Max delay posedge $glbnet$clk_core    -> negedge $glbnet$clk_core2x  : 5.66 ns
Info: Max delay posedge $glbnet$clk_core2x  -> posedge $glbnet$clk_core    : 5.04 ns
Info: Max delay posedge $glbnet$clk_core    -> posedge $glbnet$clk_sdram   : 3.39 ns
Info: Max delay posedge $glbnet$clk_core    -> posedge $glbnet$clk_tx      : 2.20 ns
Info: Max delay posedge $glbnet$clk_tx      -> posedge $glbnet$clk_core    : 2.82 ns
Info: Max delay posedge $glbnet$clk_sdram   -> posedge $glbnet$clk_core    : 1.37 ns
Info: Max delay <async>                     -> posedge $glbnet$clk_sdram   : 10.03 ns
Info: Max delay <async>                     -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN: 9.94 ns
```

The receive clocks to `clk_core` and `clk_tx` range from 1.42 to 2.66 ns, `clk_core` to the
receive clocks from 3.13 to 4.65 ns. `make cdc-routed` on run U (see
`doc/clock_crossings.rst`, Routed check) finds 325 of the 332 crossing groups within their
bounds, and the `clk_core` and `clk_core2x` endpoints of the 2R1W wrappers and hit counters
(11,628) with no setup or hold failure. The reset requests of receive ports 0, 1 and 3 take
8.03 to 9.59 ns against the 8 ns bound of a reset synchronizer, and the PLL lock's
synchronizer has no routed figure, because nextpnr gives the LOCK output of EHXPLLL no
timing arc.

`ecppack` packs the routed configuration into a bitstream in 3.5 s. The placement of run U
is `runs/full_pnr_routed.png`.

Commands, from a clean clone of `2b3bf5c` with `scripts/pnr/seed` set to 3 (the
committed seed from `1be948f`):

    make synth
    make pnr PNR_OPTIONS=--timing-allow-fail
    ecppack --input build/flow/fib_top.config --bit build/flow/fib_top.bit
    python3 scripts/pnr/placement_map.py build/flow/fib_top.config runs/full_pnr_routed.png
    make cdc-routed

Run U itself was started by hand with the options of `scripts/pnr/nextpnr.sh` and
`--seed 3`, outputs in a folder of its own, and `make cdc-routed CDC_RUN=<that folder>
CDC_SYNTH=<its synthesis folder>`.

## Fourth round: port and hit-counter blocks fixed

In runs U, T and P every missed clock had its worst path to a block RAM that the placer
had put far from its unit, because at 92% block-RAM use it takes whatever sites are
left. `scripts/pnr/floorplan.py` now also fixes the seven blocks of each port at the
left end of row 46 (ports 3 and 2) or row 82 (ports 0 and 1), on the side of the ports'
pins, and the eight hit-counter blocks on row 46 next to the test unit
(`doc/floorplan.rst`). The netlist is that of run U (`2b3bf5c`, whose RTL the later
commits leave unchanged).

| Run | Seed | Outcome |
|---|---|---|
| V | 1 | routed, 3,836 s |
| W | 3 | routed, 4,708 s |
| X | 2 | routed, 4,510 s |
| Y | 4 | still routing when recorded, 905 arcs left after 730,000 arc routings and 4,453 s |

Run V placed with 658,965 of wire length after legalisation against 802,173 for run U,
and router1 routed its 276,740 arcs in 702,025 arc routings and 2,673 s, against
1,022,581 and 6,783 s. Run W routed in 741,791 arc routings and 3,653 s, and run X in
687,871 and 3,264 s. On V and W every clock but `clk_tx` meets its target, and X also
misses `clk_rx3`.

| Clock | Target | V | W | X | Worst path of V |
|---|---|---|---|---|---|
| `clk_core` | 50 MHz | 66.54 MHz | 68.18 MHz | 66.46 MHz | bridge command FIFO word to the reply FIFO's distributed RAM, 15.03 ns |
| `clk_core2x` | 100 MHz | 100.14 MHz | 116.52 MHz | 124.44 MHz | half select of resolver 1's fine table to the clock enable of its write word on the falling edge, 4.99 ns of the 5 ns half period |
| `clk_tx` | 125 MHz | 101.99 MHz, missed | 108.62 MHz, missed | 104.00 MHz, missed | port 0 egress queue read enable, 9.81 ns (7.68 ns routing) between (5,79) and (29,64) |
| `clk_rx0` to `clk_rx3` | 125 MHz | 135.35, 143.00, 146.58, 142.96 MHz | 141.08, 141.04, 141.24, 138.27 MHz | 150.88, 148.96, 138.75, 123.40 MHz (`clk_rx3` missed) | port 0 key word sequence to the key FIFO stage, 7.39 ns |
| `clk_sdram` | 100 MHz | 117.84 MHz | 127.03 MHz | 111.52 MHz | SDRAM reset synchronizer to the controller's return pipe, 8.49 ns |
| `clk_usb` | 60 MHz | 129.58 MHz | 122.85 MHz | 147.60 MHz | USB data input register to the bridge state, 7.72 ns |

Utilization is that of run U (the netlist is the same). `make cdc-routed` on run V finds
331 of the 332 groups within their bounds, the reset requests of the receive ports
included (largest reset-synchronizer delay 7.39 ns of 8 ns, on `clk_tx`), and the 11,628
`clk_core` and `clk_core2x` endpoints with no setup or hold failure (worst hold slack
0.58 ns). The one failing group is the PLL lock's synchronizer, which has no routed
figure. `make hold-routed` finds no hold failure on the 110,577 same-clock endpoints
(worst 0.237 ns on `clk_core2x`, 70 I/O endpoints unchecked by name), and `ecppack`
packs the bitstream. The placement is `runs/full_pnr_floorplan2.png`.

The cross-domain maximum delays that nextpnr reports lie between 1.13 and 4.49 ns for
every pair of PLL, receive and USB clocks, and between 5.51 and 8.85 ns from the
asynchronous inputs.

`clk_tx` still misses, by 1.8 ns in run V, 1.2 ns in run W and 1.6 ns in run X. In X the
worst path is port 0's transmit reader, whose LUTs were placed between rows 11 and 76. On
V and W it is the same read-enable logic of port 0's egress queue, whose blocks are on row 82
while one LUT of the path was placed at row 64 (V) or 53 (W), so the next step is a
region for each port's transmit side next to its blocks, or a register on the read
enable.

Commands, from a clean clone of the commit that adds the port and hit-counter blocks to
the floorplan (seed 1 committed):

    make synth
    make pnr PNR_OPTIONS=--timing-allow-fail
    make cdc-routed
    make hold-routed
    ecppack --input build/flow/fib_top.config --bit build/flow/fib_top.bit

Runs V and W were started by hand with the options of `scripts/pnr/nextpnr.sh`, their
seeds and the floorplan script of that commit, on the netlist of run U.

## Fifth round: causes of the `clk_tx` miss, three fixes

The worst `clk_tx` paths of runs V, W and X each had one or two LUTs 15 to 40 rows away
from the rest of the path. Reading the routed netlists showed why. Port 0's pins are on
rows 47 to 56 while its blocks were on row 82, and port 3's pins on rows 14 to 20 while
its blocks were on row 46, so the transmit logic of those ports was stretched between
pins and blocks. Inside every port, the frame and drop counters that feed the
core-domain snapshot were drawn toward the core, and the LUT that enables each counter
was shared with the frame-end logic of the MAC or the reader, so it was placed between
the two (the LUT at (13,31) of port 1's MAC in run r5-2 enables `tx_frames` at (34,30)
and the MAC's read pointer at (13,60)). The readers of the other ports reach each egress
queue across up to 48 rows, and several transmit and receive decisions were five to ten
LUT levels deep. Three fixes were tried, each on its own netlist and seeds, all with
`--timing-allow-fail` so that the reports are written:

1. Port blocks on the block-RAM row nearest their pins (ports 3, 2 and 0, 1 on rows 22,
   46 and 46, 70, the node banks taking the rest of rows 22 and 70), on the netlist of
   run V (`fp4`).
2. The same floorplan with the copy bus registered at both ends and the grant on arrival,
   the key FIFO's held words shifted instead of a 10:1 mux, and the 2R1W take-over enable
   decoded from the falling-edge toggles (`r5`, the tree of `1f71d8d` before its last
   port changes). A variant that also kept every port's cells in a rectangle beside its
   pins (`constrainCellToRegion`) did not finish the static placer's legalisation within
   33 minutes and was stopped.
3. The committed floorplan of run V with the netlist of `1f71d8d` (`r7v`), which also
   decides the MAC's word request and last byte, the receive header windows, the queue's
   copy size and the reader's grant a cycle ahead (port out of context 173.25 to
   181.32 MHz on `clk_tx` over four seeds, against 151.52 to 175.81 MHz before these
   changes, all with `-nowidelut`). The same netlist with the floorplan of fix 1 (`r7n`)
   still had 32,633 and 41,158 arcs to route after 2,436 and 2,498 s, when `r7v` had 7,688
   and 4,884, and was stopped.

| Run | Seed | `clk_tx` | `clk_rx0` to `clk_rx3` | `clk_core2x` | `clk_core` | `clk_sdram` | `clk_usb` | Time |
|---|---|---|---|---|---|---|---|---|
| V (before) | 1 | 101.99 | 135.35, 143.00, 146.58, 142.96 | 100.14 | 66.54 | 117.84 | 129.58 | 3,836 s |
| fp4 | 1 | 92.76 | 147.41, 132.50, 98.50, 142.17 | 108.70 | 65.92 | 102.52 | 144.91 | 9,349 s |
| r5 | 1 | 109.13 | 165.10, 147.54, 154.73, 107.64 | 98.67 | 63.20 | 113.77 | 135.69 | 6,999 s |
| r5 | 2 | 95.91 | 148.65, 163.91, 159.01, 160.85 | 104.05 | 62.33 | 105.85 | 146.89 | 5,824 s |
| r5 | 3 | 119.36 | 166.47, 154.56, 139.55, 166.36 | 115.46 | 66.18 | 108.27 | 136.69 | 7,972 s |
| r7v | 1 | 111.11 | 154.97, 147.19, 119.70, 155.59 | 118.88 | 67.51 | 119.50 | 138.68 | 4,043 s |
| r7v | 3 | 104.88 | 138.22, 153.19, 133.48, 117.29 | 116.39 | 67.65 | 122.97 | 141.94 | 3,866 s |

Frequencies in MHz, targets 125 (`clk_tx`, receive), 100 (`clk_core2x`, `clk_sdram`), 50
(`clk_core`) and 60 (`clk_usb`). Seed 4 of `r5` was stopped while routing to free cores
for the next runs. The machine ran up to eight place-and-route runs and several
simulations at once, so the run times are longer than those of round 4.

No fix closes `clk_tx`. The floorplan of fix 1 brings each port's blocks to its pins,
which helps the receive clocks in `r5`, but it crowds the left edge: routing took two to
three times as long, and the placer still leaves single cells far from their paths.
Every remaining worst path has that form. In `r5` seed 1 the reader's drop counters put
a LUT at (26,28) between two reader flip-flops on row 62, in `r7v` seed 1 a reader LUT
went to (12,11) and in seed 3 to (7,45), and the receive misses of `r5` seed 1 and `r7v`
are a status FIFO word register at (82,13) for port 3's block at (17,22), a header
field register of port 2 at (82,85) and a key FIFO flag of port 2 at (66,76). Each is a
port cell that the static placer's legaliser put where it found a free site, with
75% of the flip-flops and 92% of the block RAMs in use. `clk_core2x` missed once in
`r5`, on the hit counters' operation select (10 LUT levels, 10.13 ns), which the next
netlist takes from flip-flops. The committed floorplan stays that of run V, because it
routes in about half the time. The counters now count registered events (`904cb38`),
which removes the counter LUTs from the frame-end paths. The release run below uses
that netlist.

    make synth
    FLOORPLAN=<floorplan> nextpnr-ecp5 <options of scripts/pnr/nextpnr.sh> --seed <seed> --timing-allow-fail

The placements of `r5` seed 3 and `r7v` seed 1, coloured by unit, are
`runs/full_pnr_round5_r5s3.png` and `runs/full_pnr_round5_r7v1.png`.

## Release run

The release run of `b8cfc0c` placed and routed seeds 1 to 4 with the committed
floorplan and no allow-fail option (`runs/release.md`). `clk_tx` meets its target on all
four, at 127.55 to 137.44 MHz. Seeds 3 and 4 meet every clock with hold and crossings,
and seeds 1 and 2 miss `clk_rx3` on one stray flip-flop of port 3's status FIFO. Seed 4
is now the committed seed.

| Clock | Target | V (before) | `b8cfc0c`, seed 4 | `a132a2f`, seed 4 |
|---|---|---|---|---|
| `clk_core` | 50 MHz | 66.54 MHz | 68.11 MHz | 67.77 MHz |
| `clk_core2x` | 100 MHz | 100.14 MHz | 119.90 MHz | 115.53 MHz |
| `clk_tx` | 125 MHz | 101.99 MHz, missed | 137.44 MHz | 163.03 MHz |
| `clk_rx0` to `clk_rx3` | 125 MHz | 135.35 to 146.58 MHz | 151.13 to 171.41 MHz | 141.24 to 179.89 MHz |
| `clk_sdram` | 100 MHz | 117.84 MHz | 118.78 MHz | 115.98 MHz |
| `clk_usb` | 60 MHz | 129.58 MHz | 132.78 MHz | 134.01 MHz |

Two more release runs followed, on `ce0508d` (port FIFO blocks written on the rising
edge, the next read slot's gray code in a register) and on `a132a2f` (the receive
parser's L4 ports masked instead of cleared), which is release 1.0. Their records and
the paths that decided each change are in `runs/release.md`.

## Reset inverters and flip-flop cuts

Release 1.0 drove the asynchronous reset pins of most domains through a LUT. Every reset
synchronizer ended in an active-low flip-flop, and Yosys, which maps an active-low
asynchronous reset onto the high LSR pin of `TRELLIS_FF`, put an inverter between that
flip-flop and all its loads. In the run of `ce0508d` seed 1 missed `clk_rx0` on one of them
(`runs/release.md`). `scripts/synth/check_reset_fanout.py` lists every cell that drives more
than 20 asynchronous reset pins and fails unless it is a flip-flop or a global buffer. On the
release netlist (SHA-256 `8acf9a5c...`) it finds twelve gates, one more than the eleven
counted before, because the SDRAM command reset (the core-reset link or `rst_sdram_n`) is a
gate of its own:

```
LUT4 capture.capture_replay.address_pins.rst_n_LUT4_D drives 315 reset pins ..., from capture.capture_replay.link_n
LUT4 host.clock_reset.sdram_sync.first_TRELLIS_FF_DI_Q_LUT4_D drives 277 reset pins ..., from capture.capture_replay.link_n, host.clock_reset.sdram_sync.first_TRELLIS_FF_DI_Q[1]
LUT4 ports.rgmii_ports.port[3].unit.rx_reset_sync.first_TRELLIS_FF_DI_Q_LUT4_D drives 225 reset pins ...
LUT4 ports.rgmii_ports.port[3].unit.rx_count_reset_sync.first_TRELLIS_FF_DI_Q_LUT4_D drives 197 reset pins ...
LUT4 host.clock_reset.usb_sync.first_TRELLIS_FF_DI_Q_LUT4_D drives 151 reset pins ...
LUT4 host.clock_reset.usb_core_sync.first_TRELLIS_FF_DI_Q_LUT4_D drives 39 reset pins ...
reset fanout: 11456 asynchronous reset pins, 14 nets with more than 20, driven by 2 DCCA and 12 other cells
reset fanout: FAIL
```

(The receive and count resets of ports 0 to 2 are listed in the same way.) The synchronizers
(`fib_reset_sync`, `fib_port_reset_sync`, `fib_reset_synchronizer`) now hold the reset
asserted high and give out its inversion, which cancels against the inverter of the loads, so
the last flip-flop drives their pins. They power up asserted, as their flip-flops do at
configuration. The SDRAM subsystem synchronizes the core reset asserted high (`link_sync`),
and its command reset goes to the controller through a third DCCA. No consumer changed. The
check runs in CI as `make reset-check` ahead of packing, and `make test-reset-fanout`
synthesizes the three synchronizers, which must pass, and a planted active-low one, which
must be listed. With the synchronizers of release 1.0 in place of the new ones that target
fails (`reset-fanout: 1 passed, 1 failed`).

The flip-flop cuts are the destination chunks of the walk state, held in distributed RAM,
the walk stamp, rebuilt from the cycle count, and the 2R1W take-over registers, shared by the
memories of a bank. `runs/ooc_trie.md` gives their causes and the out-of-context figures.

Whole-design synthesis with `make synth` (Yosys 0.69, `-nowidelut`) before and after. The
release run's netlist is that of `a132a2f`, whose RTL is that of `8cb67ea`. The figures after
are from a clean export of `8cb67ea` with these changes only, synthesized by `make test-cdc`,
which runs `make synth` in its own folder. `make synth BUILD=build/h_reset` on the working tree
on top of `8cb67ea` also holds the resolver, manager, port and host changes in progress at the
time, so its figures are given for reference only.

| Figure | Release 1.0 | After | Working tree |
|---|---|---|---|
| LUT4 | 45,122 | 45,112 | 48,944 |
| CCU2C | 5,129 | 5,148 | 6,297 |
| TRELLIS_DPR16X4 | 421 | 565 | 853 |
| LUT sites (LUT4, 2 per CCU2C, 6 per DPR16X4) | 57,906 | 58,798 | 66,656 |
| TRELLIS_FF | 63,058 | 52,455 | 55,873 |
| DP16KD | 192 | 192 | 204 |
| DCCA | 2 | 3 | 3 |
| Gates with more than 20 reset pins | 12 | 0 | 0 |
| Synthesis time | 602 s | 752 s | 790 s |

The cuts take 10,603 flip-flops (16.8%) for 892 LUT sites (1.5%), most of them the 144 RAMs
of the destination chunks. Of the flip-flops, 7,352 are walk state of the four pipes and
3,251 the take-over registers of the node banks and ECMP tables. The stamp chain was already
shared by the four pipes in synthesis, so it gives about 500 of them, not four times that.
The stamp is carried again in the committed RTL, because the latency checks measure the
pipe through it, so the committed design has those flip-flops back (56,377 in `1279c1b`).

`make test-cdc` on the netlist after passes (`cdc: 29 passed, 0 failed`): 8,358 registers in
328 groups, with the 42 reset synchronizer registers of release 1.0 all classified. The core
and transmit synchronizers now form one group each where release 1.0 listed the flip-flop
and the inverter ahead of the global buffer as two, which is why there are two groups fewer.
The runs above were synthesis only, and the whole design was not placed or routed with these
changes.

## Release 1.1 RTL, first placement and routing

The RTL of release 1.1 (three-step resolver, receive delay control, MDIO, bus time-out,
counters, and the cuts above) was synthesized on a clean clone of `1279c1b` (`make synth
pin-check reset-check`) and placed and routed with the committed flow on seeds 4 and 1
side by side (`PNR_SEED=4` and `1`, `PNR_OPTIONS=--timing-allow-fail`,
`scripts/pnr/nextpnr.sh route`). Seeds 2 and 3 were started and stopped to leave the
cores to the testbench runs, and seeds 4 and 1 were stopped unfinished when the build
disk filled. An earlier run of the working tree of the same changes
(the hit counters then had a per-slot owed bit, and the stamp was not carried) was
routed on seeds 4 and 1 for 95 minutes and stopped unfinished.

| Figure | Release 1.0 (`a132a2f`, seed 4) | Working tree, seed 4 | `1279c1b`, seed 4 | `1279c1b`, seed 1 |
|---|---|---|---|---|
| `TRELLIS_COMB` | 60,908 (72.8%) | 71,160 (85.1%) | 70,214 (83.9%) | 70,214 |
| `TRELLIS_FF` | 62,949 (75.3%) | 55,528 (66.4%) | 56,265 (67.3%) | 56,265 |
| `TRELLIS_RAMW` | 421 | 917 | 853 | 853 |
| DP16KD | 192 | 204 | 204 | 204 |
| Arcs to route | 277,513 | 310,586 | 307,031 | 306,952 |
| Placer estimate, `clk_core` | 54.31 MHz | 45.26 MHz | 42.35 MHz | 50.09 MHz |
| Placer estimate, `clk_core2x` | 109.97 MHz | 94.74 MHz | 72.57 MHz | 82.69 MHz |
| Placer estimate, `clk_sdram` | 77.37 MHz | 82.83 MHz | 97.11 MHz | 85.86 MHz |
| Routing | complete in 3,293 s | 45,158 arcs overused after 5,712 s, stopped | 92,848 arcs overused after 2,211 s, stopped | 124,351 after 2,106 s, stopped |

The placer's estimate is pessimistic (release 1.0's seed 4 routed at 67.77 MHz on
`clk_core` from an estimate of 54.31), but the router's progress is the clearer sign.
Release 1.0 routed its 277,513 arcs in 3,293 s with no overuse left after 683,812
iterations, while the working tree still had 45,158 overused arcs after 990,000
iterations and 5,712 s, falling by about 1,000 every 10,000 iterations:

```
release 1.0:    600000 |   188597     406735 |  244   756 |     21888|       3.01    2556.67|
working tree:   600000 |   180109     414812 |  258   728 |     83955|       4.33    1997.90|
working tree:   990000 |   355117     629385 |  607   393 |     45158|      10.95    5711.97|
```

The logic cells rose by 9,306 over release 1.0. The four resolvers take about 6,300 of
them (4,480 cells each out of context against 2,899, `runs/ooc_resolver.md`), of which
the third search's delay line of row-end sums, base row and live mask to cycle 80 is 43
distributed RAMs per resolver. The destination chunks of the trie walk add 144 RAMs (about
580 cells) for 7,352 fewer flip-flops, and the four ports about 1,800 by their
out-of-context counts (`runs/ooc_port.md`). Flip-flops
fell to 67% while the logic cells rose to 84%, so the balance of the cuts is now against
the logic cells. The next round should move waiting values back from distributed RAM to
flip-flops where the logic cells are scarce (the resolvers' third line first), revise the
floorplan regions for the larger resolvers (`scripts/pnr/floorplan.py` sizes them for
release 1.0), and then run the release target. None of that was done here, and no routed
figure of release 1.1 exists yet. nextpnr writes its outputs only at the end, so these
stopped runs left no placement picture.

## Release 1.1: short delay lines in flip-flops

The release 1.1 RTL places with 84% of the logic cells in use, and router1 converges far
slower than on release 1.0. Flip-flops were at 67%, so the delay lines of four and five
words (`fib_delay_line`, the resolvers' weight, first-step, decision and low-hash lines)
were moved from distributed RAM to flip-flops, and a variant with lines of up to seven
words (adding the second-search line) was run beside it. Each netlist was synthesized
with `make synth` on a clone of `dabd3c3` (whose RTL differs from `44a4c38` only in
comments) with `fib_delay_line`'s threshold changed, and placed and routed with the
committed flow, `PNR_SEED=4` or `1`, `PNR_OPTIONS=--timing-allow-fail` and
`scripts/pnr/nextpnr.sh route`, the runs side by side on one machine.

| Netlist | TRELLIS_COMB | TRELLIS_FF | RAMW | Placer estimate `clk_core` / `clk_core2x` / `clk_sdram`, seed 4 |
|---|---|---|---|---|
| lines of three words in flip-flops (as committed before) | 70,214 (83.9%) | 56,265 | 853 | 42.35 / 72.57 / 97.11 MHz |
| five words | 68,902 (82.4%) | 59,425 (71.0%) | 661 | 48.81 / 96.42 / 82.60 MHz |
| seven words | 67,910 (81.2%) | 62,093 (74.2%) | 489 | 47.92 / 88.54 / 79.11 MHz |

Overused arcs left by router1 after a number of arc routings, and the seconds taken
(the machine also ran the testbenches, so the times are only comparable within a row):

| Run | 300,000 | 600,000 | 900,000 |
|---|---|---|---|
| three words, seed 4 | 173,674 (627 s) | 85,902 (1,849 s) | 49,493 (4,243 s) |
| three words, seed 1 | 180,882 (740 s) | 95,258 (2,360 s) | stopped |
| five words, seed 4 | 159,613 (558 s) | 70,672 (1,579 s) | 36,778 (4,049 s) |
| five words, seed 1 | 159,601 (489 s) | 69,038 (1,380 s) | 39,865 (3,273 s) |
| seven words, seed 4 | 154,996 (654 s) | stopped | |

Five-word lines leave about a fifth fewer overused arcs at each point, and the
seven-word variant was no better at 300,000 on its one seed while adding 2,700
flip-flops, so it was stopped. The five-word threshold is committed. router2
(`--router router2 --threads 4`, five words, seed 1) came down to 31,000 overused wires
at its eighth iteration and then rose again (34,081 at the eleventh), as in the earlier
rounds, and was stopped. The resolver with five-word lines closes out of context at
76.65 MHz on `clk` and 234.80 MHz on `clk2x` on seed 1 (`runs/ooc_resolver.md`).

Even with the change, router1 needs far longer than release 1.0. Seed 1 of the
five-word netlist still had 17,868 overused arcs after 5,994 s and then converged
quickly (760 after 7,258 s), and routed completely in 7,333 s (8,039 s with packing and
placement, 2.6 GB). Seed 4 still had 13,018 overused arcs after 7,302 s. A release run,
four seeds side by side with the full-length testbenches, is therefore expected to take
about three hours.

Seed 1 meets every clock:

| Clock | Target | Five-word lines, seed 1 |
|---|---|---|
| `clk_core` | 50 MHz | 57.07 MHz |
| `clk_core2x` | 100 MHz | 110.34 MHz |
| `clk_tx` | 125 MHz | 157.65 MHz |
| `clk_rx0` to `clk_rx3` | 125 MHz | 151.38 to 173.34 MHz |
| `clk_sdram` | 100 MHz | 121.18 MHz |
| `clk_usb` | 60 MHz | 126.42 MHz |

The worst `clk_core` path is the third search's row select and result of resolver 3
(`position3_83` to `res`), 17.52 ns of which 14.36 ns is routing. `make hold-routed`
on the run passes (115,888 endpoints on 9 clocks, 0 failures, 70 unchecked as in
`doc/hold.rst`). `make cdc-routed` with the committed check fails: its structural part
lists the reset assertions of this RTL, which are the faults fixed in `230d8ff` and
`565b684`, and the routed part finds two related-clock endpoints in the hit counters
late by 2.80 ns, from `read_done_toggle` of a pair (`clk_core2x`, between core edges)
through the read compare into `read_toggle` (12.30 ns against a 10 ns window). Every
other crossing meets its bound. `runs/full_pnr_r11_lines5_s1.png` is the placement
(`scripts/pnr/placement_map.py`).

Seed 4 of the same netlist came down to 140 overused arcs after 14,833 s and was
still routing, at several hundred seconds per 1,000 arc routings, when it was stopped.

The RTL of `3a0c2ca` (the reset and flush fixes with the five-word lines) was placed
and routed on seeds 1 and 2 from the netlist of its clean-clone CI run, in the same
way. Both were stopped unfinished, seed 1 with 30,993 and seed 2 with 39,866 overused
arcs after about 6,120 s, so neither has a routed figure. Runs of `9578146` on seeds 1
and 3 were stopped during routing to leave the cores to them.

The netlist of the first runs is not a commit: it is `dabd3c3` with the threshold of
`fib_delay_line` set to five, which `3a0c2ca` commits together with the reset and flush
fixes. The RTL of `3a0c2ca` synthesizes to 48,804 LUT4, 6,304 CCU2C, 661 distributed
RAMs, 59,565 flip-flops, 204 block RAMs and 16 multipliers (`.ci/run` on a clean
clone).

## Not checked

nextpnr-0.11.1 reports no hold check, so `make hold-routed` checks hold on every routed
run (`doc/hold.rst`), and `make cdc-routed` checks hold between `clk_core` and
`clk_core2x`. Without `--timing-allow-fail` nextpnr exits 1 when a clock misses but
still writes its report, routed netlist and configuration, so the release run reports
every seed. The I/O timing is not checked inside nextpnr (`doc/io_timing.rst`).
