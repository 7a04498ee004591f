# Resolver out of context

One `fib_resolver` with one `fib_ecmp_pair_tables` (harness `tests/unit/resolver/fib_resolver_ooc.sv`,
port B of the pair tables brought out) on the LFE5U-85F-7, CABGA554, with the FPGA macro wrappers
of `rtl/fpga`. The target is `clk` at 67 MHz, a third above the 50 MHz core clock, and `clk2x` at
134 MHz. Run by `make ooc-resolver`, which runs these commands and then the same pair with
`-G ALL_FIELDS=1` on `read_slang`, which fixes the field select to all five fields:

```
yosys -q -p "read_slang rtl/common/fib_pkg.sv rtl/fpga/fib_fpga_pkg.sv rtl/fpga/fib_ebr_block.sv \
  rtl/fpga/fib_mem_2r1w.sv rtl/fpga/fib_mem_1r1w.sv rtl/fpga/fib_ecp5_cells.sv \
  rtl/asic/fib_ecmp_pair_tables.sv rtl/asic/fib_resolver.sv tests/unit/resolver/fib_resolver_ooc.sv \
  --top fib_resolver_ooc; synth_ecp5 -top fib_resolver_ooc -json build/resolver/ooc/resolver.json; \
  tee -q -o build/resolver/ooc/stat.txt stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --seed 1 \
  --pre-pack tests/unit/resolver/fib_resolver_ooc_clocks.py --json build/resolver/ooc/resolver.json \
  --report build/resolver/ooc/report.json -l build/resolver/ooc/pnr.log
```

Tools: Yosys 0.69 (`synth_ecp5` with its default ABC9 mapping), nextpnr-0.11.1.

## Result

```
Info:           DP16KD:      10/    208     4%
Info:       MULT18X18D:       2/    156     1%
Info:       TRELLIS_FF:    5839/  83640     6%
Info:     TRELLIS_COMB:    2559/  83640     3%
Info: Max frequency for clock 'clk2x': 191.72 MHz (PASS at 134.01 MHz)
Info: Max frequency for clock   'clk': 93.81 MHz (PASS at 67.00 MHz)
```

The worst `clk` path starts at `hash_stage[74]` (`h2`), goes through the second `MULT18X18D`
(3.50 ns), the comparison with the start of `m1`'s interval and the add of `w1`, and ends at
`x2_75`, 10.66 ns in all, 4.3 ns inside the 67 MHz period. Synthesis gave 1,749 LUT4 and 314 CCU2C.

| Run | LUT4 | CCU2C | Logic cells | Flip-flops | DP16KD | `clk` Fmax | Cells, all fields fixed |
|---|---|---|---|---|---|---|---|
| 1. first RTL, inferred stand-in macros | 2,539 | 500 | not recorded | 6,485 | 19 | 87.0 MHz | not run |
| 2. first RTL, wrappers | 1,808 | 500 | 3,210 | 6,134 | 10 | 98.1 MHz | not run |
| 3. live mask and ring search reworked, skip moved into cycle 74 | 1,887 | 314 | 2,697 | 5,722 | 10 | 98.8 MHz | 2,827 |
| 4. as 3, wrappers with the revised half select | 2,092 | 314 | 2,902 | 5,755 | 10 | 97.2 MHz | 2,601 |
| 5. row 2 start from the registered row | 2,024 | 314 | 2,834 | 5,839 | 10 | 99.7 MHz | 3,287 |
| 6. one-hot fine search (final) | 1,749 | 314 | 2,559 | 5,839 | 10 | 93.8 MHz | 2,431 |

Run 1 used an inferred stand-in for the macros, because the wrappers had not landed, and counts
both read ports of every 2R1W memory as separate block copies. Its figures are not comparable.

## Cause and fix

The first RTL masked the live bits at or above `member_count` with 64 comparisons against a
constant, and Yosys mapped each to a carry chain (383 cells). A shift of an all-ones word by
`member_count` does the same in 107. The ring search used a 64-bit subtract for its mask and two
64-bit priority encoders (about 540 cells). It now searches by groups of eight: the tail of the
group that holds `s`, the first later group with a live member, else the first live member
(about 220 cells, and the intermediate 64-bit register is gone). The skip past `m1`'s interval
moved into the multiplier cycle (74) and the second coarse search to cycle 75, so the group entry
and live mask are carried one stage less.

Runs 3 to 5 showed that the mapping of the same logic moved by several hundred cells from run to
run (runs 3 and 4 differ only in the wrapper). Each time one deep cone, the fine search (compare,
count, then two 8-way selects) or the second coarse search with its row-start select, was
duplicated for depth: the fine search of run 5's all-fields netlist took about 1,000 cells. The
row start of search 2 is now selected from the registered row in cycle 76 (98 more flip-flops),
and the fine searches pick the first sum above the position as a one-hot word and select with it,
which is exact for well-formed rows. The field-select difference then came to 128 cells, close to
the 140 LUT4 that the cycle-67 XOR and mix take when synthesized alone (a scratch run not kept in
the repository: 308 LUT4 with the select bits, 168 without).

## Flip-flops against the plan

The plan budgets 2,000 flip-flops per resolver. The resolver itself takes 4,380, and the wrappers
1,459 more, of which the pair tables' 923 are shared by two resolvers.

| Carried state | Flip-flops |
|---|---|
| group entry and live mask, cycles 68 to 76 | 1,551 |
| seq, tag and source, cycles 68 to 83 | 1,072 |
| search and selection | 705 |
| hash, cycles 68 to 83 | 512 |
| walk state and valid, cycles 65 to 83 | 404 |
| result register | 136 |

The payload and hash alone need 1,584, because the payload enters at cycle 67 and leaves at 84.
Four resolvers and two pair tables come to about 21,500 flip-flops against 8,000 in the plan.

## Not checked

Only seed 1 was run, and the LUT figure moves by a few hundred cells with unrelated changes, as
the table shows. Hold time was not reported. `clk` and `clk2x` are independent inputs in this
run, so nextpnr reported the paths between them (worst 3.5 ns, from a read-address register of
the fine-row wrapper to its block) without a clock relation. In the design both clocks come from
one PLL. The harness ports are not timed.

## Delay lines

The whole design did not place: it used 70,380 of the 83,640 flip-flops, and nextpnr
stopped with "Unable to find legal placement for all cells, design is probably at
utilisation limit". The resolver carried the group entry, the payload and the hash in
pipeline registers from cycle 67 to the cycle that read them, about 4,350 flip-flops each.

Each group-entry field is now carried only to its last reader, and every value that only
waits goes through a `fib_delay_line` (distributed RAM, written every cycle and read at a
fixed offset). Eight lines hold the row-end sums for the two coarse searches, the live
mask, the total weight, the payload with the walk fields, the hash, `h2`, and the two
candidate members from cycle 74 to 80. The boundary cycles are unchanged, and
`make test-resolver` (21 passed) and `make test-trie` (32 passed) pass as before.

Both rows were run with `make ooc-resolver` on seed 1 with the same tools, row 7 on the
committed RTL in a separate folder.

```
Info:       TRELLIS_FF:    2538/  83640     3%
Info:     TRELLIS_COMB:    3236/  83640     3%
Info:     TRELLIS_RAMW:     135/  10455     1%
Info: Max frequency for clock 'clk2x': 248.88 MHz (PASS at 134.01 MHz)
Info: Max frequency for clock   'clk': 84.52 MHz (PASS at 67.00 MHz)
```

| Run | LUT4 | CCU2C | DPR16X4 | Logic cells | Flip-flops (resolver) | DP16KD | `clk` Fmax | Cells, all fields fixed |
|---|---|---|---|---|---|---|---|---|
| 7. as 6, rerun | 1,701 | 314 | 0 | 2,511 | 5,839 (4,354) | 10 | 99.1 MHz | not run |
| 8. delay lines | 1,616 | 314 | 135 | 3,236 | 2,538 (1,052) | 10 | 84.5 MHz | 3,187 |

The resolver's flip-flops are counted from the names in the netlist, with the result
register and the line pointers and without the macro wrappers (1,486). The worst `clk`
path now starts at the pointer of the line that feeds the first coarse search and runs
through its read address and RAM (2.8 ns) into the coarse search and the fine-row address,
11.8 ns in all. Fmax fell from 99.1 to 84.5 MHz, still above the 67 MHz target.

Not checked: the whole design was not placed again here, so whether it now places is open.
Only seed 1 was run.

## Three-step weighted choice

The resolver now makes a third weighted search (`m3`) before the ring, at the same latency
of 84, and carries each member's port in its fine row. It has a second fine-row copy
(1R1W, 512 x 108, three more DP16KD), two more multipliers, and the lines `third_line`,
`first_line` and `decision_line` in place of `choice_line`. The cycle table is the one in
the resolver document. Commit: working tree on top of `8cb67ea`. The files of the run
(`rtl/common/fib_pkg.sv`, `rtl/fpga/*.sv`, `rtl/asic/fib_ecmp_pair_tables.sv`,
`rtl/asic/fib_resolver.sv`, the harness and `mk/resolver.mk`) were copied from the working
tree into a separate folder first, because other files of the tree were changing, and run
there with

```
make -f mk/resolver.mk ooc-resolver BUILD=build/h_resolver
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --seed 2 \
  --pre-pack tests/unit/resolver/fib_resolver_ooc_clocks.py --json build/h_resolver/resolver/ooc/resolver.json \
  --report build/h_resolver/resolver/ooc/report_s2.json -l build/h_resolver/resolver/ooc/pnr_s2.log
```

The release 1.0 rows were made the same way from `fib_resolver.sv`, `fib_pkg.sv` and
`fib_ecmp_pair_tables.sv` of `8cb67ea` with the same macro wrappers, so both columns of a
pair share tools and wrappers. Tools: Yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-0.11.1.

```
Info: 	              DP16KD:      13/    208     6%
Info: 	          MULT18X18D:       4/    156     2%
Info: 	          TRELLIS_FF:    3188/  83640     3%
Info: 	        TRELLIS_COMB:    4480/  83640     5%
Info: 	        TRELLIS_RAMW:     164/  10455     1%
Info: Max frequency for clock 'clk2x': 245.22 MHz (PASS at 134.01 MHz)
Info: Max frequency for clock   'clk': 82.84 MHz (PASS at 67.00 MHz)
```

| Run | LUT4 | CCU2C | DPR16X4 | Logic cells | Flip-flops | DP16KD | MULT18X18D | `clk` seed 1 / 2 | `clk2x` seed 1 / 2 | Cells, all fields fixed |
|---|---|---|---|---|---|---|---|---|---|---|
| 9a. release 1.0, wrappers of `8cb67ea` | 1,541 | 314 | 92 | 2,903 | 2,934 | 10 | 2 | 82.81 / 89.07 MHz | 263.02 / 263.57 MHz | not run |
| 9b. three steps, weights formed beside the compares | 2,199 | 567 | 164 | 4,651 | 3,386 | 13 | 4 | 74.77 / 78.72 MHz | 246.00 / 226.40 MHz | 4,626 |
| 10a. release 1.0, working-tree wrappers | 1,537 | 314 | 92 | 2,899 | 2,736 | 10 | 2 | 86.12 / 82.43 MHz | 268.10 / 218.96 MHz | 2,885 |
| 10b. three steps, weight after the select (final) | 2,220 | 495 | 164 | 4,480 | 3,188 | 13 | 4 | 82.84 / 79.03 MHz | 245.22 / 238.27 MHz | 4,454 |

Run 9b's all-fields figure was synthesized after the 2R1W wrapper of the working tree had
changed (its take-over registers lost their enable), so it belongs with row 10 rather
than 9. That wrapper change alone takes 198 flip-flops and 4 LUT4 off both designs (9a to
10a), and adds no carry cells.

Both seeds meet 67 MHz in every row. In 10b the worst `clk` path on seed 1 starts at the
pointer of `third_line` and runs through the RAM read, the third coarse search and the add
of `base_row` into the address of fine row C (12.07 ns, 3.69 ns of logic). On seed 2 it is
the same path of `second_line` into fine row B (12.65 ns). Release 1.0 is limited by the
same kind of path (`second_line` into the live byte of row 2, 11.61 and 12.13 ns).

```
Info:      setup  0.00  12.07 Source resolver.third_fine_table.read_address_TRELLIS_FF_Q_7.DI
Info: 3.69 ns logic, 8.39 ns routing
```

With the delay lines of four and five words in flip-flops (the resolver's weight,
first-step, decision and low-hash lines), `make ooc-resolver` on seed 1 gives 76.65 MHz
on `clk` and 234.80 MHz on `clk2x`, with 2,230 LUT4, 495 CCU2C, 116 distributed RAMs
and 3,978 flip-flops (4,202 logic cells placed). The worst `clk` path runs from the
pointer of `second_line` through its read address into the RAM. The run was made on a
clone of `dabd3c3` with the threshold of `fib_delay_line` changed, and only seed 1 was
run.

## Cause and fix

Run 9b formed the weights of all eight positions beside the fine-search compares, so that
the one-hot pick selected a finished weight and the reduced total `W2` needed only one
subtract after the select. It met 67 MHz on both seeds, but its worst paths were the
line-to-address paths, not the fine-search cycles, and the sixteen 11-bit subtracts of
searches 1 and 2 cost 72 CCU2C. In 10b the two selected sums are subtracted after the
select. It saves those 72 CCU2C for 21 LUT4 more, and its worst paths are again the
line-to-address paths on both seeds, so the fine-search cycles 72 and 77 stay below
12.07 and 12.65 ns.

Against release 1.0 (10a to 10b) the resolver takes 683 LUT4, 181 CCU2C, 72 distributed
RAMs, 452 flip-flops, 3 block RAMs and 2 multipliers more, 1,581 logic cells (55%). The
lines grow by the 171-bit `third_line` (43 RAMs) and the 109-bit `first_line` (28 RAMs)
and lose the 36-bit `choice_line`. Of the flip-flops, 134 are in the macro wrappers,
mostly the third fine-row copy, and 318 in the resolver, of which 98 are the row-end sums
for the row start of cycle 81. Counting six LUT sites per RAM and two per CCU2C, four resolvers add about
5,900 LUT sites to the design.

With the RTL of row 10b, `make test-resolver` (seed 1) passed 30 of 30 cases and
`make test-resolver-planted` caught all eight planted faults.

## Not checked

Only seeds 1 and 2 were run, hold was not reported, and `clk` and `clk2x` are unrelated
inputs here, as before. The whole design was not placed with the larger resolvers.
