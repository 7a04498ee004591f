# Capture, replay and SDRAM controller out of context

`fib_sdram_subsystem` on the LFE5U-85F-7, CABGA554, with the FIFOs and synchronizers of `rtl/fpga`.
The targets are a third above the design clocks: `clk_sdram` and `clk_core2x` at 133.3 MHz (7.5 ns)
and `clk` at 66.7 MHz (15 ns), in `tests/unit/sdram/fib_sdram_ooc.sdc`. The I/O registers and the
clock ODDR need pads, which an out-of-context run does not have, so `make ooc-sdram` replaces
`fib_io_out`, `fib_io_inout` and `fib_ddr_output` with fabric flip-flops (generated into
`build/sdram/stand_in` from `mk/sdram.mk`), and the data pins read back their own output. The run
therefore times the fabric side of every pin register and nothing beyond it. The same target also
places the controller alone against 133.3 MHz. Commands, for seeds 1 to 4:

```
make ooc-sdram SDRAM_OOC_SEED=<seed>
# which runs
yosys -q -p "read_slang -D SYNTHESIS <rtl and stand-ins> --top fib_sdram_subsystem; synth_ecp5 -top fib_sdram_subsystem -json ..."
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed <seed> \
  --json build/sdram/ooc/fib_sdram_subsystem.json --sdc tests/unit/sdram/fib_sdram_ooc.sdc ...
```

Tools: Yosys 0.69 (`synth_ecp5`, default ABC9 mapping), nextpnr-0.11.1.

## Result

Run 14 below, on the RTL with the controller's stop, its `running` register, the dropped
returns of a stopped slot (`discard`) and the core-side ends held until the link reset has been
seen (`crossing_reset`), with the four seeds side by side:

```
seed 1: 'clk': 84.57 MHz (PASS at 66.67 MHz)  'clk_sdram': 142.51 MHz (PASS at 133.33 MHz)
seed 2: 'clk': 85.04 MHz (PASS at 66.67 MHz)  'clk_sdram': 143.33 MHz (PASS at 133.33 MHz)
seed 3: 'clk': 91.81 MHz (PASS at 66.67 MHz)  'clk_sdram': 150.76 MHz (PASS at 133.33 MHz)
seed 4: 'clk': 92.28 MHz (PASS at 66.67 MHz)  'clk_sdram': 140.73 MHz (PASS at 133.33 MHz)
controller alone, seeds 1 to 4: 186.22, 181.46, 189.65, 180.38 MHz (PASS at 133.33 MHz)
Info:              DP16KD:       8/    208     3%
Info:          TRELLIS_FF:    2292/  83640     2%
Info:        TRELLIS_COMB:    2486/  83640     2%
Info:        TRELLIS_RAMW:      26/  10455     0%
```

Every seed meets both clocks, `clk_sdram` with at least 0.39 ns to spare. The worst `clk_sdram`
path of seed 1 is again the queue's block RAM output, which `fib_async_fifo` reads without the
block's output register, routed straight into the slot register (5.05 ns clock-to-out, 1.97 ns
routing, no logic). The worst `clk` path of seed 1 runs through the LUTs behind the ready
synchronizer.

## Cause and fix

The first netlist reached 78.4 MHz on `clk_sdram`. Its worst path started at the queue's block RAM
output, which has a 4.85 ns clock-to-out without its output register, and went through the choice
of the next slot into the activate and its fan-out. The choice is now made a cycle ahead into
registers, from a registered copy of the queue head, and the queue is popped at the activate with
the record held in a slot register, so slots still come every four cycles. The priority became a
one-hot select with registered keys-left and host-age flags.

The same report showed the key credit count entering its synchronizer from combinational logic,
the gray code of a binary counter. Such a bus can glitch through values that are not one step
apart, so the count is now kept in gray code in a register. The simulation could not have shown it.

Around 120 MHz the worst path carried the names of the queue FIFO's nets and looked like the
library FIFO's read side, which cannot be changed here. Its cells showed a gray-to-binary chain, a
subtract and a compare in one cycle, which is the controller's key credit check. It now takes three
register stages, which is safe because a key can start only three slots after the last unit it
reserves. The gray-to-binary conversion is written as one parity per bit, which maps as a tree. The
queue pop, the command FIFO pop and the replies now leave from flip-flops a cycle after their event.

| Run | Change | `clk_sdram`, seed 1 | Other seeds | `clk`, seed 1 |
|---|---|---|---|---|
| 1 | first RTL, real I/O wrappers | pack fails: flip-flop with `syn_useioff` has no IOLOGIC | | |
| 2 | first RTL, stand-in I/O cells | 78.43 MHz | | 77.29 MHz |
| 3 | slot choice registered, queue popped at the activate (a stale queue head, which the bench found next) | 124.58 MHz | | 101.24 MHz |
| 4 | one-hot choice, registered flags | 122.34 MHz | | 92.70 MHz |
| 5 | queue popped from a register | 117.45 MHz | 121.43, 125.17, 123.11 | |
| 6 | queues of 512 cut to 64 entries | 123.84 MHz | 117.00, 126.10, 120.18 | 94.02 MHz |
| 7 | credit check over three registers | 127.18 MHz | 125.66, 134.75, 132.26 | 98.55 MHz |
| 8 | command pop and replies from registers | 142.86 MHz | 131.30, 139.82, 134.10 | 104.14 MHz |
| 9 | gray-to-binary as one parity per bit | 143.80 MHz | 133.60, 145.94, 135.78 | 103.75 MHz |
| 10 | reset value for the write beat register, which Yosys had built with an asynchronous load | 117.72 MHz | 132.93, 126.50, 131.22 | 96.32 MHz |
| 11 | read or write strobe as a register delay of the activate | 140.35 MHz | 145.26, 141.76, 148.21 | 104.73 MHz |
| 12 | stop term in `activate` and `refresh` | 142.23 MHz | 140.71, 142.19, 129.85 (fails) | |
| 13 | `running` register a cycle ahead, returns of a stopped slot dropped | 140.11 MHz | 143.99, 144.18, 142.51 | 86.70 MHz |
| 14 | core-side ends held until the link reset is seen (`crossing_reset`, final) | 142.51 MHz | 143.33, 150.76, 140.73 | 84.57 MHz |

Run 10 failed on every seed. Its paths ran from the slot state through the decode of the
read-or-write cycle into the data mask and the host completion, 8 levels with long routes, and
run 9 had passed on the same logic only by placement. The strobe is now a two-flop delay of the
activate, since the access always follows it by `T_RCD` cycles, and run 11 passes on every seed.

Runs 5 and 6 were aimed at the library FIFO before the path was traced to the credit check. The
smaller queues stay, because 64 entries cover every stall that the controller can cause and keep
both FIFOs at four block RAMs each with shorter pointers. The target's own check was seen to fail
with a 5 ns clock in the SDC (`make ooc-sdram SDRAM_OOC_SEED=9 SDRAM_OOC_SDC=...`, exit status 2).

## Crossings

nextpnr reports the paths between `clk` and `clk_sdram` as cross-domain delays. They are the gray
pointers and counts into their first synchronizer stages.

| Seed | `clk` to `clk_sdram` | `clk_sdram` to `clk` |
|---|---|---|
| 1 | 1.10 ns | 1.31 ns |
| 2 | 1.11 ns | 1.31 ns |
| 3 | 1.31 ns | 1.30 ns |
| 4 | 1.30 ns | 1.16 ns |

## Against the plan

The plan gives this unit 3,200 LUTs, 2,000 flip-flops and 8 block RAMs (the requirements say 12).
The netlist takes 2,503 logic cells, 8 block RAMs and 26 distributed RAM write ports, within the plan,
and 2,278 flip-flops, 14% over it. The largest carried state is the four holding registers of the
result intake (about 570), the first two bursts of the key being assembled (256), the write slot
and its beats (224) and the read return (128). No multiplier is used.

## Pin registers

`make test-sdram-pack` synthesizes the unit with the real I/O wrappers and packs it alone against
the SDRAM pins of `constraints/fib_top.lpf` (`nextpnr-ecp5 --pack-only --lpf-allow-unconstrained`,
the unit's other ports left to float). Every command, address and mask output and every data input
and output is registered in its IOLOGIC, and `sdram_clk` leaves through an ODDRX1F
(`pass  sdram_dq: 32 of 32 pins with input and output registers in the I/O cell`, 10 of 10 checks).
The output enable of the data pins stays in the fabric, as the wrapper intends and the budget
assumes. The same check on the stand-in netlist of the timing run fails 10 of 10.

## Not checked

Hold time was not reported. The pads, the I/O registers in their I/O cells and the clock ODDR were
not in the timing run, so the pin timing rests on the budget in `doc/sdram.rst`, whose figures are
assumed. `clk_core2x` drives only the stand-in of the clock ODDR, which has no timed path. The unit
was placed alone, without the block RAM columns and congestion of the full design.

## After the sdram-domain reset fix

The controller now takes `rst_sdram_n` directly: its command side, the refresh counter and the
`CS_N` pin register are reset at once, and work cut short by the reset is redone afterwards
(`doc/sdram.rst`, Resets). The slot bookkeeping moved one cycle after the ACTIVE to keep the
margin. `make ooc-sdram SDRAM_OOC_SEED=1` to `=4`, targets `clk` 66.67, `clk_sdram` 133.33 MHz:

| Seed | `clk_sdram` | `clk` | Controller alone |
|---|---|---|---|
| 1 | 145.03 MHz | 100.95 MHz | 169.95 MHz |
| 2 | 143.84 MHz | 100.47 MHz | 179.12 MHz |
| 3 | 144.53 MHz | 99.22 MHz | 173.19 MHz |
| 4 | 138.56 MHz | 106.80 MHz | 170.15 MHz |

Seed 1 takes 2,865 logic cells (was 2,503) and 2,652 flip-flops (was 2,278), with 8 block RAMs.
`make test-sdram` passes 43 of 43, among them ten idle resets around the refresh-counter wrap and
eight resets under capture, replay and host traffic, with a pin monitor that allows nothing but
NOP or INHIBIT until the power-up wait ends. The controller of the previous commit fails 4 of them.

## With the flow's synthesis options and the replay due grid

`make ooc-sdram` now passes `-nowidelut` to `synth_ecp5`, as `scripts/synth/synth.tcl` does for the
whole design, and its netlists are rebuilt when `mk/sdram.mk` changes. The replay reader now keeps
a due grid (`runs/sdram_rate.md`). The working tree of `596e292` with these changes, and for
comparison the same tree with the reader of `596e292`, `make ooc-sdram BUILD=build/h_sdram
SDRAM_OOC_SEED=1` to `=4`, targets `clk` 66.67 and `clk_sdram` 133.33 MHz:

| Seed | `clk_sdram` | `clk` | Controller alone | `clk_sdram`, old reader | `clk`, old reader |
|---|---|---|---|---|---|
| 1 | 143.18 MHz | 88.11 MHz | 170.71 MHz | 144.91 MHz | 83.61 MHz |
| 2 | 143.29 MHz | 85.59 MHz | 167.03 MHz | 141.76 MHz | 88.58 MHz |
| 3 | 143.72 MHz | 90.00 MHz | 170.30 MHz | 139.49 MHz | 91.76 MHz |
| 4 | 137.46 MHz | 83.14 MHz | 171.59 MHz | 143.95 MHz | 85.40 MHz |

```
Info: Max frequency for clock       'clk': 83.14 MHz (PASS at 66.67 MHz)
Info: Max frequency for clock 'clk_sdram': 137.46 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock 'clk': 171.59 MHz (PASS at 133.33 MHz)
Info:               DP16KD:       8/    208     3%
Info:           TRELLIS_FF:    2653/  83640     3%
Info:         TRELLIS_COMB:    2812/  83640     3%
Info:         TRELLIS_RAMW:      26/  10455     0%
```

Every seed keeps a third of margin over 100 MHz on `clk_sdram` (137.46 MHz at worst) and over
50 MHz on `clk` (83.14 MHz). The fall of `clk` from about 100 to 83 to 92 MHz comes with
`-nowidelut` and not with the reader, whose old copy gives the same spread. Its worst path
(12.03 ns on seed 4, 8.30 ns of it routing) runs from the result intake's holding logic through the
carry chain of the `CAP_OVERFLOW` count in `fib_sdram_registers.sv`. The worst `clk_sdram` path is
still the queue's block RAM output into the slot register (7.28 ns on seed 4, no logic). The new reader takes one flip-flop more and three logic
cells fewer than the old one.

## Stop before the command reset

The controller now ends the slot in progress before a reset reaches its command side and
the pins (`doc/sdram.rst`, Resets), so the re-write of cut queue writes and the replay
fetch rewind are gone, and `activate` and `refresh` take one more term (`stopping`).
`make ooc-sdram` had not routed since the command reset went onto a DCCA: out of context
router1 stops on an assertion (`it->second.pip != PipId()`, `router1.cc:445`) and router2
fails the arc from the global to a slice's LSR, on `f39dd7d` as on the new RTL. The run
now puts a plain net in place of `fib_global_buffer`, so the command reset's fan-out of
275 LSR pins is timed in general routing, which the full design does not do. Tree of
`07d95c7` with that change, `make ooc-sdram SDRAM_OOC_SEED=1` to `=4`, targets `clk` 66.67
and `clk_sdram` 133.33 MHz:

| Seed | `clk_sdram` | `clk` | Controller alone |
|---|---|---|---|
| 1 | 142.23 MHz | 86.54 MHz | 187.72 MHz |
| 2 | 140.71 MHz | 90.51 MHz | 179.60 MHz |
| 3 | 142.19 MHz | 87.60 MHz | 178.48 MHz |
| 4 | 129.85 MHz | 87.82 MHz | 187.09 MHz |

```
ERROR: Max frequency for clock 'clk_sdram': 129.85 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock       'clk': 87.82 MHz (PASS at 66.67 MHz)
Info: Max frequency for clock 'clk': 187.09 MHz (PASS at 133.33 MHz)
Info:           TRELLIS_FF:    2287/  83640     2%
Info:         TRELLIS_COMB:    2476/  83640     2%
```

The unit is 336 flip-flops and 336 logic cells smaller (seed 1). Seed 4 misses the third
of margin on `clk_sdram` by 0.20 ns. Its worst path (7.70 ns, 5.58 ns of it routing) runs
from the initialization state through the `stopping` term and four LUTs of `activate` into
the slot choice (`next_write` and the registered candidate), with the LUTs spread over 13
columns. The other three seeds keep the margin. The controller alone gains about 10 MHz
from the removed retry path. Not done: the `activate` term is not registered ahead, so the
miss stays listed in the README.

Run 12 failed on seed 4. The controller's stop had added `!stopping` beside `state == RUN` in
`activate` and `refresh`, and `activate` chooses the next slot in the same cycle. The worst path
ran from the initialization state register through the stop term and four LUTs of `activate`
into the slot choice (`next_write`), 7.70 ns with 5.58 ns of routing. Both terms are now one
register, `running`, set a cycle ahead from the next state and the stop request, so it equals
`state == RUN && !stopping` in every cycle and the stop's edges to `CKE` low are unchanged
(`make test-sdram` logs the same restart figures before and after). Run 13 also carries the
`discard` register, which holds the read data and write acknowledgement of a slot begun before
a core reset out of the FIFOs. `clk` reaches 86.70 to 94.36 MHz against 102.28 to 106.92 MHz in
run 11, still at least 20 MHz above its target. The cause of that loss was not looked into.
Run 14 adds `crossing_reset`, a `clk` register that holds the core-side ends of the FIFOs, the
replay reader and the ready synchronizer from the core reset until the link reset has been seen,
and it meets both clocks on every seed (`clk` 84.57 to 92.28 MHz).
