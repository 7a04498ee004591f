# Whole-design place and route, first attempts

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

## Not checked

Hold, the cross-clock paths (nextpnr does not time paths between the PLL outputs or
between the receive clocks and the core), the committed seed against three others, and
the I/O timing inside nextpnr were not checked by these runs.
