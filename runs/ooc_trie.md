# Trie pipe out of context

One `fib_trie_pipe` with its pair's `fib_node_bank` and `fib_key_delay` (harness
`tests/unit/trie/fib_trie_ooc.sv`) on the LFE5U-85F-7, CABGA554, with the FPGA macro wrappers
of `rtl/fpga`. Port B of the bank and the second payload slot of the delay line are driven from
registered ports, so both read ports of every memory are built. Every harness input and output
is registered, and the outputs are folded into 72 bits. The target is `clk` at 67 MHz, a third
above the 50 MHz core clock, and `clk2x` at 134 MHz. Run by `make ooc-trie` (seed 1) and
`make ooc-trie TRIE_OOC_SEED=2`, which run:

```
yosys -q -l build/trie/ooc/synth.log -p "read_slang -D SYNTHESIS rtl/fpga/fib_ecp5_cells.sv \
  rtl/common/fib_pkg.sv rtl/asic/fib_trie_pkg.sv rtl/fpga/fib_fpga_pkg.sv rtl/fpga/fib_ebr_block.sv \
  rtl/fpga/fib_mem_2r1w.sv rtl/fpga/fib_mem_1r1w.sv rtl/asic/fib_secded_decoder.sv \
  rtl/asic/fib_trie_step.sv rtl/asic/fib_trie_pipe.sv rtl/asic/fib_node_bank.sv \
  rtl/asic/fib_key_delay.sv tests/unit/trie/fib_trie_ooc.sv --top fib_trie_ooc; \
  synth_ecp5 -top fib_trie_ooc -json build/trie/ooc/trie.json; tee -q -o build/trie/ooc/stat.txt stat"
nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --seed 1 \
  --pre-pack tests/unit/trie/fib_trie_ooc_clocks.py --json build/trie/ooc/trie.json \
  --report build/trie/ooc/report_1.json -l build/trie/ooc/pnr_1.log
```

Tools: Yosys 0.69 (`synth_ecp5` with its default ABC9 mapping), nextpnr-0.11.1. The clocks are
declared in `fib_trie_ooc_clocks.py`, because an LPF makes nextpnr require a site for every port
even out of context.

## Result

```
Info:     Total LUT4s:      8102/83640     9%
Info:         logic LUTs:   7318/83640     8%
Info:         carry LUTs:    784/83640     0%
Info:      Total DFFs:     13552/83640    16%
Info:           DP16KD:      56/    208    26%
Info: Max frequency for clock   'clk': 80.44 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'clk2x': 164.96 MHz (PASS at 134.01 MHz)
Info: Max delay posedge clk   -> posedge clk2x: 5.30 ns
Info: Max delay posedge clk   -> negedge clk2x: 2.63 ns
Info: Max delay posedge clk2x -> posedge clk  : 3.66 ns
```

The worst `clk` path of seed 1 starts at the registered level-8 state (`level_walk[8].checked`),
runs through the tree-bitmap step of level 8, where IPv4 keys take their full-length prefix, and
ends in the level-9 state register, 12.43 ns with 4.55 ns of logic and 7.88 ns of routing over 17
cells. Seed 2 gave 81.95 MHz for `clk` and 171.06 MHz for `clk2x`, with cross-domain delays of
5.37, 3.24 and 4.24 ns. Its worst `clk` path is the child index of the level-4 step into the
level-5 read-address register of the wrapper, 12.20 ns.

The totals include the harness, about 1,400 flip-flops and the LUTs of the output fold. Synthesis
of the parts alone gives the following.

| Part | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|
| `fib_trie_pipe` | 6,369 | 383 | 6,165 | 0 |
| `fib_node_bank`, both ports | 348 | 0 | 5,267 | 46 |
| `fib_key_delay`, both slots | 5 | 4 | 715 | 10 |

For four pipes and two pairs this comes to about 29,300 LUT4 (a CCU2C counted as two), 36,600
flip-flops and 112 blocks. The requirements give the trie pipes 19,200 LUTs and 56 blocks, and
the plan 22,000 LUTs, 20,000 flip-flops and 92 node and result blocks plus 12 for the delay
lines. Of the bank's flip-flops, about 2,200 are the wrappers' write-side sample and apply
registers, 144 per memory, which every memory of a bank loads with the same word.

## SECDED decoder cost per level

`make cost-trie` synthesizes the pipe once as built and once with the fifteen decoders replaced by
a pass-through (`tests/unit/trie/fib_secded_bypass.sv`), and the decoder alone between registers
with the 53 data bits that the walk uses (`tests/unit/trie/fib_secded_cost.sv`).

| Measure | LUT4 | Flip-flops |
|---|---|---|
| In the pipe, difference of the two pipe runs over 15 levels | 189 per level | 65 per level |
| Decoder alone, `synth_ecp5` | 310 | (harness only) |
| Decoder alone, `abc -lut 4` in place of ABC9 | 183 | (harness only) |

The flip-flops in the pipe difference are the error record and the syndrome flags, which are
constant without decoders. The plan assumed 176 LUTs per decoder. ABC9 maps the same decoder to
about 40% more LUT4 than the classic mapper when it is alone.

## Runs

| Run | RTL | LUT4 logic | CCU2C | Flip-flops | `clk` Fmax | `clk2x` Fmax | Worst `clk` path |
|---|---|---|---|---|---|---|---|
| 1 | popcounts as adders, one compare per data bit in the decoder, write bus registered in the bank | 7,684 | 436 | 13,421 | 55.71 MHz, fail | 139.82 MHz | level-16 step to the result-array address, 17.95 ns |
| 2 | popcounts in logic, candidate sums in parallel at level 16, nibble-decoded flips and a syndrome class table | 7,571 | 399 | 13,629 | 79.13 MHz | 138.62 MHz | level-5 word through the decoder into the error record, 12.6 ns |
| 3 | as 2, bank writes straight from the write bus | 7,743 | 392 | 13,529 | 77.93 MHz (seed 2: 71.64 MHz) | 170.71 MHz | level-13 word into the error record, 13.96 ns (seed 2) |
| 4 | as 3, error record updated in the step cycle (final) | 7,318 | 392 | 13,552 | 80.44 MHz (seed 2: 81.95 MHz) | 164.96 MHz | level-8 step to the level-9 state, 12.43 ns |

## Cause and fix

Run 1 failed at 55.7 MHz. Yosys turned every population count into chains of small adders, and
the level-16 step went from the decoded node through three carry chains and the 12-bit add of the
result base into the address register of the result array. The counts are now written as nibble
tables and a ripple of plain gates, which ABC9 balances, and the last level forms its four
internal candidate sums and the full-length sum in parallel before the priority select. The
other levels keep one shared add, because their best match goes to a nearby state register and
not to a memory.

In runs 2 and 3 the worst path was the decode, from the macro's output register across the
block-RAM column into the error record. Its last cells were the syndrome class (an 8-input
function) and the multiplexer of the recorded level and index. The pipe now registers the two
syndrome flags with the corrected node and updates the error record in the step cycle, where it
runs beside the step and has slack. The LUT4 count fell by 425 in the same run.

The write-bus register in the bank was removed in run 3 because each wrapper samples its write
port at the core edge anyway. A `NODE` or `RESULT` command now reaches both pairs at the edge that
ends its `tw_en` cycle, as the ECMP tables do.

## Not checked

`clk` and `clk2x` are declared as two unrelated clocks, so nextpnr reports the paths between them
(listed above) but does not check them against the wrappers' edge plan. Against that plan at the
OOC target (7.46 ns from a core edge to the next `clk2x` rising edge, 3.73 ns to the next falling
edge, 7.46 ns from a `clk2x` edge to the next core edge) the reported delays fit. Out of
context the clocks stay on fabric routing. The area is over both budgets above. The whole
design with its four pipes is placed and routed in `runs/full_pnr.md`.
