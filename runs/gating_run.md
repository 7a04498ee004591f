# Gating run: one pipe pair's node memories on the 2R1W wrapper

The run places and routes one pair's node memories (levels 2 to 16, 512 and
1,024 x 72) and its 4,096 x 18 result array, all `fib_mem_2r1w`, with core
registers driving every address and write port and core registers capturing
every read word. It was made from a working tree based on commit 383658d, with
the wrapper library, the harness and the flow files of this record not yet
committed. Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, LFE5U-85F, CABGA554,
speed grade 7.

```
make gating-run                      # seed 1, both variants, both checks
make build/fpga/gating/ooc.seed2.done build/fpga/gating/ooc.seed3.done build/fpga/gating/ooc.seed4.done
```

which run, per variant (`ooc`, `pll`):

```
yosys -q -l build/fpga/gating/ooc.synth.log -p "read_slang rtl/fpga/fib_ecp5_cells.sv rtl/common/fib_pkg.sv \
  rtl/fpga/fib_fpga_pkg.sv rtl/fpga/fib_ebr_block.sv rtl/fpga/fib_mem_2r1w.sv rtl/fpga/fib_pll.sv \
  scripts/ooc/fib_node_pair.sv --top fib_node_pair_ooc; synth_ecp5 -top fib_node_pair_ooc -json build/fpga/gating/ooc.json"
CLOCK_SINKS_OUT=build/fpga/gating/ooc.seed1.clocks.json nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --out-of-context --json build/fpga/gating/ooc.json --lpf scripts/ooc/node_pair_ooc.lpf --lpf-allow-unconstrained \
  --seed 1 --report build/fpga/gating/ooc.seed1.report.json --detailed-timing-report \
  --write build/fpga/gating/ooc.seed1.routed.json --post-route scripts/ooc/clock_sinks.py
python3 scripts/ooc/check_crossings.py --clock clk_core=20 --clock clk_core2x=10 --min-paths 1000 \
  --scale 1 --uncertainty 0.5 --mid-capture '\.(apply_address|apply_data|held_address_b|slice_armed)_TRELLIS_FF|\.block\.block\.ADB' \
  --mid-launch '\.word_a_TRELLIS_FF' --report ... --netlist ... --clocks ...
```

The `pll` variant takes both clocks from one `fib_pll` (EHXPLLL) on a 25 MHz
input at A2 (`scripts/ooc/node_pair_pll.lpf`), without `--out-of-context`.
`--lpf-allow-unconstrained` is used for the out-of-context variant only,
whose 72 outputs have no pins.

## Result

| Variant, seed | clk_core2x Fmax | vs 100 MHz | vs 133 MHz target | clk_core Fmax | vs 50 MHz | vs 67 MHz target |
|---|---|---|---|---|---|---|
| out of context, 1 | 161.81 MHz | +61.8% | +21.4% | 190.73 MHz | +281% | +186% |
| out of context, 2 | 146.76 MHz | +46.8% | +10.1% | 179.69 MHz | +259% | +169% |
| out of context, 3 | 172.71 MHz | +72.7% | +29.6% | 174.46 MHz | +249% | +162% |
| out of context, 4 | 181.95 MHz | +82.0% | +36.5% | 189.75 MHz | +279% | +184% |
| one PLL, 1 | 181.09 MHz | +81.1% | +35.9% | 205.72 MHz | +311% | +208% |

Seeds 2 to 4 ran on the same sources before a comment-only change to the
wrapper; seed 1 gave the same figures before and after it. The memories meet
the target about a third above each clock on all four seeds, so the
architecture stands. They use 46 of 208 DP16KD blocks (2 + 6 x 4 + 8 x 2
+ 4). With the harness the placed design has 1,356 LUT cells and 7,649
flip-flops, most of them the wrappers' write and read registers. Synthesis took
15.6 s, placement and routing 186.7 s out of context and 434.3 s with the PLL,
both measured while the unit tests ran on the same machine; the previous
version took 99 s and 165 s when run alone. nextpnr reported no hold violation inside either
clock. Its worst clk_core2x paths:

```
Info: Critical path report for clock 'clk_core2x' (negedge -> posedge):          out of context
Info:   clk-to-q  0.46  0.46 Source harness.memories[5].memory.toggle_late_TRELLIS_FF_Q.Q
Info:    routing  2.30  2.76 Net harness.memories[5].memory.toggle_late (40,3) -> (26,24)
Info:      setup  0.00  3.09 Source harness.memories[5].memory.second_half_TRELLIS_FF_Q.DI
Info: Critical path report for clock '$glbnet$clk_core2x' (posedge -> negedge):   one PLL
Info:   clk-to-q  0.46  0.46 Source harness.memories[3].memory.second_half_TRELLIS_FF_Q.Q
Info:    routing  2.30  2.76 Net harness.memories[3].memory.second_half (5,9) -> (21,26)
Info:      setup  0.00  2.76 Source harness.memories[3].memory.apply_data_TRELLIS_FF_Q_3.CE
```

## nextpnr does not time clk_core against clk_core2x

In both variants nextpnr lists the paths between the two clocks only as
cross-domain maximum delays and never compares them with a period:

```
Info: Max delay posedge $glbnet$clk_core   -> posedge $glbnet$clk_core2x: 5.64 ns
Info: Max delay posedge $glbnet$clk_core   -> negedge $glbnet$clk_core2x: 2.96 ns
Info: Max delay posedge $glbnet$clk_core2x -> posedge $glbnet$clk_core  : 4.70 ns
```

It relates two clocks only when a walk back through combinational cells
reaches a single common driver net. The EHXPLLL is not a combinational cell to
its timing model, so CLKOP and CLKOS2 have different drivers even from one PLL,
and out of context the two clocks come from separate ports. It also gives the
global clock nets no delay (0.15 ns from each PLL output into its DCCA, then 0),
so it could not see skew between the two trees either way.

`scripts/ooc/check_crossings.py` therefore checks every endpoint whose launch
and capture clocks are clk_core and clk_core2x. It takes nextpnr's own minimum
and maximum arrival per endpoint (`--detailed-timing-report`), adds the routed
clock insertion delays that `scripts/ooc/clock_sinks.py` writes after routing,
and takes setup and hold of each endpoint pin from the Trellis timing database.
The window is the time to the next capture edge (setup) and back to the capture
edge at or before the launch (hold). Registers that the wrapper loads only in
the second half of a core cycle get the windows of those edges; the wrapper
stops simulation if the half select is ever low at a core edge, which the unit
tests run. An assumed 0.5 ns of skew and phase error between the two PLL
outputs is taken off every margin, because neither is modelled.

| Class (one PLL, seed 1) | Endpoints | Window | Worst setup slack | Worst hold slack |
|---|---|---|---|---|
| clk_core to clk_core2x falling (half select) | 16 | 5 ns | 2.905 ns | 5.200 ns |
| clk_core to clk_core2x falling, n+0.75 (write) | 1,250 | 15 ns | 11.541 ns | 5.206 ns |
| clk_core to clk_core2x rising, n+0.5 (port B, port A mux) | 529 | 10 ns | 3.962 ns | 10.036 ns |
| clk_core2x to clk_core, same edge (port B word) | 1,098 | 10 ns | 4.800 ns | 0.500 ns |
| clk_core2x, n+1.5, to clk_core (port A word) | 1,098 | 10 ns | 6.939 ns | 10.036 ns |

At 3/4 of both periods (the target) the worst setup slack is 1.462 ns, and the
check passes at both scales in all five runs. The port B word is the only
same-edge crossing. Its hold margin was 0.500 to 0.836 ns across the five runs
with 0.5 ns assumed, so it holds for skew up to about 1.0 ns.

The check fails where it should. On the written cases in
`tests/cases/fpga/crossings` (late arrival, early arrival, late half-cycle
arrival, no net timings, no crossing, unknown pin) it fails every bad case and
passes the good one (`make test-fpga`). On real runs of the previous version it
failed seed 3 with 1.0 ns assumed skew (`hold -0.242 ns ...
memories[7].memory.block_word[43] -> ...data_b_TRELLIS_FF_Q_44.M`), and the
PLL run at half the periods with 66 setup failures.

## Cause and fix

The first wrapper took the write into clk_core registers at n+1 and gated the
block's write enable with the half select through a LUT, so a core-to-clk2x
crossing and a half-cycle path met in one LUT, and clk_core2x failed at
97.09 MHz out of context. Registering the strobe and moving the write copy into
clk2x fixed the Fmax, but the crossing check then showed every transfer
between the clocks sampled on the edge where the other clock changed it, with
0.036 ns of hold left after the assumed 0.5 ns. The half select is now rebuilt
from the toggle on falling clk2x edges, every clk_core value is taken over in
the second half of the core cycle, and the write copy and strobe sit in
falling-edge registers so that the paths into the block's write port are a
full clk2x cycle. That also lifted the PLL variant from 113.51 to 181.09 MHz,
whose limit had been the half-cycle path from the write copy to the block.

| Version | clk_core2x, out of context, seed 1 | clk_core2x, one PLL | Worst hold across the clocks, one PLL, 0.5 ns assumed |
|---|---|---|---|
| write strobe through a LUT | 97.09 MHz, fails 100 | not run | not checked |
| registered strobe, write copied on core edges | 142.65 MHz | 108.70 MHz | 0.036 ns, every crossing same-edge |
| takeover between core edges | 151.65 MHz (seed 2: 132.07) | 113.51 MHz | 0.757 ns, port B word only |
| write registers on falling edges | 161.81 MHz (seeds 2 to 4: 146.76 to 181.95) | 181.09 MHz | 0.500 ns, port B word only |

## Not checked

- The phase alignment of clk_core and clk_core2x on the device. The PLL uses
  equal coarse phase counts for both, which is the open tools' reading of the
  EHXPLLL; the skew and phase error between the outputs are an assumed 0.5 ns,
  not a datasheet figure.
- Clock tree delays. nextpnr gives global nets zero delay and out of context
  routes no clock at all, so the insertion delays in the check are 0.15 ns or 0.
- Hold inside each clock beyond nextpnr's own analysis on that zero-delay model.
- The real pipes: the harness drives addresses and writes from xorshift
  registers, not from the tree-bitmap step, and its outputs are folded into 72
  (or 8) pins. The full design, with two pairs and the ECMP tables, is not placed.
- The one-PLL variant on seeds other than 1, and any slow or fast corner (nextpnr
  has one speed model per grade).
