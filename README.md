# canvasback-fib

FPGA prototype of a spine switch ASIC's forwarding-lookup subsystem on an
LFE5U-85F-7 in CABGA554: four tree-bitmap trie pipes with weighted ECMP resolution,
four gigabit RGMII ports, SDRAM capture and replay, an on-chip key generator and a USB
FIFO host bridge, with the core clocked at 50 MHz. The lookup latency is fixed at
L = 84 core cycles.

## Build and test

The test command is

    make ci

It lints every RTL module with Verilator, then runs every test target in parallel
(reference-model tests, unit testbenches, pin and I/O checks, the top-level testbench
at its CI length) beside the whole-design synthesis (Yosys `synth_ecp5`), the pin check
and the nextpnr packing of the netlist. The last line sums the test counts.
`.ci/run` installs the Debian packages it needs, checks that the EDA tools of the
machine image (Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator, Icarus) are
present, and runs `make ci`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make model` | Murphi models of the commit protocol and the member-state pipeline (rumur) |
| `make pnr` | whole-design place and route with the committed seed |
| `make bitstream` | place, route and pack the bitstream |
| `make model-shares` | member shares over 1,000,000 flows, `runs/member_shares.md` |
| `make test-model-full` | model tests at full length |
| `make gating-run` | out-of-context run of one pair's node memories |
| `make ooc-trie`, `ooc-resolver`, `ooc-manager`, `ooc-port`, `ooc-sdram` | out-of-context timing of each unit |

`build/` holds every product. A stage is redone when the content of its inputs
changes.

## Documents

| Document | Contents |
|---|---|
| `doc/lookup_spec.rst` | lookup specification: key record, hash, trie, ECMP, latency, update and commit, resets |
| `doc/interface.rst` | host protocol, register map, meeting points |
| `doc/pins.rst`, `doc/clocks_resets.rst` | pin and bank plan, clocks and per-domain resets |
| `doc/io_timing.rst`, `doc/clock_crossings.rst` | external interface budgets, clock crossings |
| `doc/lookup_pipeline.rst`, `doc/resolver.rst`, `doc/commit_protocol.rst` | lookup core as built |
| `doc/fpga_wrappers.rst`, `doc/port.rst`, `doc/sdram.rst`, `doc/test_unit.rst` | the other units |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `runs/` | run records |

## Status

Each figure below names the run record or the make target that produced it. The run
records give the commit and the command of every figure; the whole-design figures are
from commit `87c5ca2`.

Met:

- The lookup specification, the interface document and the review table are written.
  Every lookup leaves its pipe exactly L = 84 core cycles after it entered. The top-level
  testbench counts the latency of every lookup (`lookup_latency`), and the latency
  monitor is seen to fail on a wrong `LAT_EXPECT`.
- The reference model matches the linear longest-prefix search over 100,000 keys at
  the stated capacity (`make test-model`), and member shares over 1,000,000 flows are
  recorded in `runs/member_shares.md`.
- Both Murphi models pass in their fixed form, and every planted protocol fault gives its
  counterexample (`make model`, `formal/results.md`).
- The gating run of one pair's node memories closes out of context at 161.8 MHz on
  `clk_core2x` and 190.7 MHz on `clk_core` (`runs/gating_run.md`).
- Every unit closes out of context at least a third faster than its clock: trie pipe
  80.4 MHz, resolver 84.5 MHz, manager 123.7 MHz, port receive and transmit at least
  171.6 MHz, SDRAM 140.4 MHz (`runs/ooc_*.md`).
- Capture at 5.95 Mpps and replay at 2.48 M keys/s run together with no loss at
  261 MB/s (`make test-sdram`).
- The top-level testbench drives only the pins and checks every lookup against the
  model. At full length the generator ran 800,060 keys in 200,015 core cycles (4.000 a
  cycle, 200 million lookups a second) and every result left exactly 84 cycles after
  its key (`runs/tb_full.md`).
- Every port has its site and I/O standard (`make pin-check`), and each external
  interface has a timing budget with its assumed figures marked (`doc/io_timing.rst`).

Open:

- The whole design has not been placed and routed to the end, so no clock is known to
  meet timing at full size (`runs/full_pnr.md`).
- The top-level testbench passes 27 of its 30 checks at CI length, listed below.
- The release items (four seeds, the netlist smoke test and the four-state run of the
  whole top) have not been run.

## Known issues

Each item stays here until it is fixed. Figures name their run record.

1. **Whole-design place and route does not finish.** With every unit, the netlist of
   commit `5c2bb0d` held 70,489 flip-flops (84% of the device) and neither placer could
   legalise it. Commit `87c5ca2` moved the resolvers' waiting values into
   distributed-RAM delay lines (58,508 flip-flops, 69%) and places, but the router had
   not converged when the session's runs were stopped, and the placed estimates are far
   from the targets: `clk_core` 37.1 MHz, `clk_core2x` 52.0 MHz, `clk_tx` 79.5 MHz,
   receive clocks 71.7 to 90.2 MHz, `clk_sdram` 61.2 MHz (`runs/full_pnr.md`). Closure
   needs a floorplan that keeps each pipe pair beside its block-RAM columns and fewer
   flip-flops in the trie walk state.
2. **Area is over the estimates.** The whole design takes 61,872 LUT4 against the
   requirements' 50,000 and the plan's 53,000, 58,508 flip-flops against the plan's
   41,000 and 180 block RAMs against 132 and 172. The trie pipes (about 29,300 LUT4 and
   36,600 flip-flops for four pipes, two banks and two delay lines) and the ports
   (about 14,500 LUT4 and 9,800 flip-flops) are the largest overruns
   (`runs/ooc_trie.md`, `runs/ooc_port.md`). The manager takes 12 block RAMs against the
   requirements' 4, and the key delay lines 20 against the plan's 12.
3. **The ring fallback ignores weights.** With two or more members down, flows whose
   first two choices are both down take the unweighted ring. With members of weight 128
   and 64 down, a weight-1 member carries 15.7% of the flows against 1.6% by weight
   (`runs/member_shares.md`). With one member down the shares follow the weights.
4. **Trie capacity is small.** Every distinct /24 needs its own level-7 node, so the
   node memory depths of the plan hold at most 1,024 /24 routes, and about 1,540 routes
   of the stated mix (`doc/lookup_spec.rst`, Capacity).
5. **Cross-clock paths are not timed by nextpnr.** Only the `clk_core` to
   `clk_core2x` paths inside the 2R1W wrapper have a check of their own
   (`scripts/ooc/check_crossings.py`, run on the gating run). The inventory and routed
   bounds of the other crossings are in `doc/clock_crossings.rst` where the routed
   figures exist.
6. **I/O timing rests on assumed figures.** 28 of the 48 figures in
   `doc/io_timing.rst` are assumed (clock network insertion, delay tap size, PHY and
   FT232H figures). The thinnest margins are 0.10 ns (RGMII transmit) and 0.12 ns
   (RGMII receive).
7. **Replay runs 0.8% slow.** `RPL_RATE` is the minimum spacing counted from the key
   taken, so its reset value of 20 gives 2.48 M keys/s against 2.5 M/s
   (`make test-sdram`).
8. **Model differences.** The reference model applies the ECC injection words when a
   command is applied, the RTL when it is staged, so they differ if the injection
   registers change while node writes wait in a commit window. The model does not
   compile under Icarus 13, which has no unpacked structs.
9. **Four-state run of the whole top is not possible.** Icarus 13 does not compile
   several RTL files of the core, host and SDRAM units, so the four-state check runs
   only at unit level (ports, SDRAM, memory wrappers, delay line).
10. **Release items not run.** Four seeds, the smoke test on the synthesized netlist,
    and hold checking. Line coverage of the RTL over the full-length testbench was
    96.7% (`runs/tb_full.md`), from a binary built a few testbench edits before the
    final run.
11. **Hit counter reads can wait.** While both pipes of a pair forward a result in
    every cycle and none is for the slot read, the read waits for a bubble.
12. **Port limits.** Only 1000 Mb/s links are handled, MDIO is not built, a frame
    accepted during a flush is counted in `RX_FRAMES` and then lost, and a reader that
    waits for a busy egress queue holds back its port's later frames.
13. **The register bus has no time-out.** A block that never answers a read hangs the
    bus until a board reset.
14. **Core reset clears the tables.** After a core reset the manager clears every table
    and its mirror in 40,960 core cycles before it applies staged commands.
15. **Top-level testbench misses.** At CI length 27 of 30 checks pass. `reset_core`
    and `reset_pin` fail because the testbench reloads only the roots after a core
    reset, while the specification now clears every table after it. `four_state`
    cannot run under Icarus. At full length `reset_sdram` and `sdram_pins` also fail:
    the SDRAM controller issued a REFRESH 20 ns after `CKE` rose during an sdram-domain
    reset, before the power-up wait (`runs/tb_full.md`). Each is listed in
    `tests/known_misses.txt`, which lets CI report them without stopping.
16. **Unclassified clock crossings.** The structural crossing check (`make test-cdc`)
    reports 88 unsynchronized crossings in the whole netlist, among them the hit
    counters' clear toggle and the PLL lock into the LED register. They are not yet
    resolved or shown to be false, and the routed bounds of `make cdc-routed` have not
    been run on a routed whole design.
