# One port out of context

One `fib_port` (receive, core side, reader, egress queue and transmit MAC) was
synthesized and placed and routed alone on the LFE5U-85F-7 in CABGA554, with
`clk_rx` and `clk_tx` at 6.0 ns (167 MHz) and `clk_core` at 15.0 ns (67 MHz), a
third above their 125 MHz and 50 MHz. The DDR cells need pads, which an
out-of-context run has none of, so the run replaces them with single-edge flip-flops.
Their timing belongs to the pin budget of the top level.

```
make ooc-port PORT_OOC_SEED=<seed>
# yosys:   read_slang -D SYNTHESIS -D FIB_OUT_OF_CONTEXT --top fib_port ...; synth_ecp5 -top fib_port
# nextpnr: nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed <seed>
#            --json build/port/ooc/fib_port.json --sdc rtl/port/fib_port_ooc.sdc
```

Yosys 0.69, nextpnr-ecp5 0.11. The machine carried other jobs throughout, and each
run took about 10 minutes.

## Result

All three clocks pass on seeds 1 to 4, with no allow-fail option.

| Seed | clk_rx | clk_tx | clk_core |
|---|---|---|---|
| 1 | 193.12 MHz | 185.80 MHz | 176.71 MHz |
| 2 | 193.24 MHz | 182.48 MHz | 144.65 MHz |
| 3 | 171.64 MHz | 180.86 MHz | 178.28 MHz |
| 4 | 197.71 MHz | 172.41 MHz | 187.72 MHz |

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:    2449/  83640     2%
Info: 	        TRELLIS_COMB:    3620/  83640     4%
Info: 	        TRELLIS_RAMW:     153/  10455     1%
```

Worst routed path between each pair of clocks, all of them gray pointers,
synchronizer inputs or held snapshot data:

| From | To | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_tx | 1.60 ns | 1.41 ns | 1.63 ns | 1.40 ns |
| clk_core | clk_rx | 1.99 ns | 2.28 ns | 2.07 ns | 2.00 ns |
| clk_tx | clk_core | 1.36 ns | 1.57 ns | 1.34 ns | 1.56 ns |
| clk_tx | clk_rx | 1.55 ns | 1.56 ns | 1.55 ns | 1.46 ns |
| clk_rx | clk_core | 1.62 ns | 2.32 ns | 1.89 ns | 1.81 ns |
| clk_rx | clk_tx | 1.40 ns | 1.41 ns | 1.41 ns | 1.69 ns |

Each is well inside the 8 ns period that the crossings need (see the clock crossings
of the port specification).

## Closing the transmit and receive clocks

The first complete port reached 103 MHz on `clk_rx` and 93 MHz on `clk_tx`. The
FIFO flags were computed from the gray pointers through an adder and a decoder
into the write enables, the reader compared the sequence numbers straight out of LUT
RAM with a 32-bit subtract, and the frame decision ran through the full flags into
the LUT RAM write enables. The flags became registers prepared for both outcomes of
the request, the reader holds the FIFO heads in registers and registers its
comparison, and the decision is registered a cycle ahead of the write.

The second limit was the block RAM. Without its output register the DP16KD has a
clock-to-out of 5.05 ns at speed grade 7, against 0.78 ns with it:

```
clk-to-q  5.05  queue.storage.memory.0.0
```

`fib_port_ram` now instantiates the blocks with `REGMODE_B = "OUTREG"`, and the
reader and the transmit MAC were rebuilt around a two-cycle read. The rest were
adders in series (the transmit MAC's end pointer, the queue's free space), a
combinational read address, and decoders in front of high-fanout enables, each split
over a cycle where the protocol had room for it.

| Run | Change | clk_rx | clk_tx | clk_core | COMB | FF |
|---|---|---|---|---|---|---|
| 0 | first complete port | 103.44 | 93.14 | 131.72 | 3,833 | 2,235 |
| 1 | registered FIFO flags, frame decision and pairing heads, address bytes written in place | 139.31 | 107.26 | 144.78 | 3,558 | 2,343 |
| 2 | sequence compare and flush stop registered, header fields written a cycle after their byte | 151.06 | 140.98 | 133.05 | 3,529 | 2,433 |
| 3 | full flags prepared from registers, equality apart from the subtract | 144.11 | 140.35 | 156.67 | 3,627 | 2,433 |
| 4 | block output registers, two-cycle reads | 147.08 | 165.84 | 149.61 | 3,560 | 2,383 |
| 5 | FIFO memory enabled by the request alone, queue read address from the fetch step | 162.79 | 151.70 | 167.95 | 3,492 | 2,406 |
| 6 | frame outcome registered at the frame end | 178.25 | 146.63 | 154.32 | 3,492 | 2,408 |
| 7 | one adder per step in the transmit fetch | 190.88 | 159.08 | 137.53 | 3,511 | 2,431 |
| 8 | queue free space over two cycles (seed 2: clk_tx 164.91, fail) | 168.83 | 181.29 | 165.59 | 3,506 | 2,443 |
| 9 | length limits, buffer full and words-left flags registered | 169.06 | 186.46 | 185.80 | 3,569 | 2,447 |
| final | flush requests from flip-flops | 193.12 | 185.80 | 176.71 | 3,620 | 2,449 |

Runs 0 to 7 used seed 1 only. Each change was simulated with `make test-port`
before the run.

## Open

* Hold is not reported by nextpnr-ecp5 and was not checked.
* One port takes 3,620 COMB cells (LUT4s, both halves of each carry cell and the
  LUT RAM's logic) and 2,449 flip-flops. Four ports therefore need about 14,500 and
  9,800, against the 9,600 LUTs of the requirements' table and the 6,000 flip-flops
  of the plan's budget. The eleven 32-bit counters, their copies for the core and the
  340-bit key FIFO account for much of it.
* The crossing paths are reported but not constrained, since the run has no
  max-delay constraint between unrelated clocks. The figures above are read from the
  report.
* The DDR cells and the RGMII pin timing are not part of this run.
