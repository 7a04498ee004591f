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

## Not checked

Hold, the cross-clock paths (nextpnr does not time paths between the PLL outputs or
between the receive clocks and the core), the committed seed against three others, and
the I/O timing inside nextpnr were not checked by these runs.
