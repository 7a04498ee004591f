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
(reference-model tests, unit testbenches, pin and I/O checks, the structural clock-crossing
check, the planted faults of `doc/planted_faults.rst`, the top-level testbench at its CI
length with its four-state start-up run) beside the whole-design synthesis (Yosys
`synth_ecp5`), the pin check and the nextpnr packing of the netlist. The last line sums
the test counts. `.ci/run` installs the Debian packages it needs, checks that the EDA
tools of the machine image (Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator,
Icarus) are present, and runs `make ci`.

Runs outside CI:

| Command | What it does |
|---|---|
| `make model` | Murphi models of the commit protocol and the member-state pipeline (rumur) |
| `make pnr` | whole-design place and route with the committed seed and floorplan (`PNR_OPTIONS=--timing-allow-fail` only for a record of a run that misses timing) |
| `make bitstream` | place, route and pack the bitstream |
| `make cdc-routed` | routed delay of every clock crossing, on the products of `make pnr` |
| `make netlist-smoke` | top-level testbench on the synthesized netlist, with a short subset of its checks |
| `make hold-routed` | hold on every same-clock path of a routed run (`doc/hold.rst`) |
| `make test-tb-full`, `make coverage-tb` | top-level testbench at full length, and its RTL line coverage |
| `make test-tb-planted` | hand-written faults that the top-level testbench must catch |
| `make four-state` | four-state start-up run alone, on every unit |
| `make mutate-draw` | draws further planted faults into `tests/cases/mutants/table.tsv` |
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
| `doc/io_timing.rst`, `doc/clock_crossings.rst`, `doc/hold.rst` | external interface budgets, clock crossings, hold check of a routed run |
| `doc/lookup_pipeline.rst`, `doc/resolver.rst`, `doc/commit_protocol.rst` | lookup core as built |
| `doc/fpga_wrappers.rst`, `doc/port.rst`, `doc/sdram.rst`, `doc/test_unit.rst` | the other units |
| `doc/floorplan.rst` | floorplan of the whole design |
| `doc/planted_faults.rst` | faults planted in CI and the checks that catch them |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `runs/` | run records |

## Status

Each figure below names the run record or the make target that produced it, and the run
records give the commit and the command of every figure. The place-and-route figures are
from run V of `runs/full_pnr.md` (the netlist of `2b3bf5c`, whose RTL is that of this
commit, with the floorplan and seed of this commit), the netlist smoke test from the tree
of `2b3bf5c`, the full-length testbench figures from `8db4651`, whose RTL differs only by
the two reset buffers (a wire in simulation), and the out-of-context figures from the
commits that their records name. The CI figures are from a clean clone of `205b79d`,
whose sources differ from this commit's only in documents.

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
  80.4 MHz, resolver 84.5 MHz, manager 123.7 MHz, port receive, transmit and core side
  at least 168.9, 178.5 and 177.5 MHz, SDRAM 138.6 MHz (`runs/ooc_*.md`).
- Capture at 5.95 Mpps and replay at 2.48 M keys/s run together with no loss at
  261 MB/s (`make test-sdram`).
- The top-level testbench drives only the pins and passes all 30 of its checks at CI
  and at full length. At full length the generator ran 800,060 keys in 200,015 core
  cycles (4.000 a cycle, 200 million lookups a second), every result left exactly 84
  cycles after its key, and the testbench covers 97.1% of the RTL's lines
  (`runs/tb_full.md`).
- The four-state start-up run (Icarus, on the Yosys translation of the RTL) sees every
  output pin known from the clock edge that ends its domain's reset (`make four-state`).
- The structural clock-crossing check finds every crossing synchronized, with none
  waived (`make test-cdc`, `doc/clock_crossings.rst`).
- Every fault drawn into `tests/cases/mutants/table.tsv`, one in each unit group, one in
  the LPF and one in the flow script, is caught by its check (`make test-mutate`).
- Every port has its site and I/O standard (`make pin-check`), and each external
  interface has a timing budget with its assumed figures marked (`doc/io_timing.rst`).
- The whole design places and routes to the end with the committed flow and seed (run V
  of `runs/full_pnr.md`, 3,836 s), and the bitstream packs. Every clock but `clk_tx`
  meets its target: `clk_core` 66.54 MHz, `clk_core2x` 100.14 MHz, receive clocks
  135.35 to 146.58 MHz, `clk_sdram` 117.84 MHz and `clk_usb` 129.58 MHz.
- The synthesized netlist passes the testbench's smoke subset (14 passed, 0 failed,
  `make netlist-smoke`, `scripts/netlist/README.md`).
- On run V, 331 of the 332 clock-crossing groups are within their bounds, and the
  `clk_core` and `clk_core2x` endpoints meet setup and hold (`make cdc-routed`,
  `doc/clock_crossings.rst`).
- Hold is met on all 110,577 same-clock endpoints of run V that have a hold figure, worst
  slack 0.237 ns on `clk_core2x` (`make hold-routed`, `doc/hold.rst`).

Open:

- `clk_tx` misses on the routed design, 101.99 of 125 MHz (known issue 1).
- The PLL lock's crossing has no routed figure (known issue 5).
- Release item not met: the release flow without `--timing-allow-fail`, because
  `clk_tx` misses on every seed that routed (seeds 1, 3 and 2 of the committed flow, runs
  V, W and X, with X also missing `clk_rx3`).

## Known issues

Each item stays here until it is fixed. Figures name their run record.

1. **`clk_tx` misses timing.** With the committed floorplan and seed (run V of
   `runs/full_pnr.md`) the whole design routes in 3,836 s and every clock but `clk_tx`
   meets its target. `clk_tx` reaches 101.99 MHz against 125 MHz. Its worst path is the
   read enable of port 0's egress queue, 9.81 ns, of which 7.68 ns is routing between
   rows 64 and 79, because the port's transmit logic spreads over rows 26 to 92 while
   its blocks are on row 82. A region for each port's transmit side or a register on the
   read enable is the next step. Before the port and hit-counter blocks were fixed, six
   runs on two netlists routed (U, T, P, R, S and Q). Each missed `clk_tx` (best
   107.46 MHz), four of them one receive clock and four `clk_core2x`. With the
   committed floorplan, run W (seed 3) also meets every clock but `clk_tx` (108.62 MHz,
   on the same path), and run X (seed 2) misses `clk_tx` (104.00 MHz, port 0's transmit
   reader) and `clk_rx3` (123.40 MHz). Run Y (seed 4) had 905 arcs left to route when
   this was written.
2. **Area is over the estimates.** The whole design takes 57,565 LUT4 (logic, carry
   and RAM, run U) against the requirements' 50,000 and the plan's 53,000, 62,737 flip-flops
   against the plan's 41,000 and 192 block RAMs against 132 and 172. The trie pipes
   (about 29,300 LUT4 and 36,600 flip-flops for four pipes, two banks and two delay
   lines) and the ports (about 11,400 LUT sites and 11,500 flip-flops) are the largest
   overruns (`runs/ooc_trie.md`, `runs/ooc_port.md`). The manager takes 12 block RAMs
   against the requirements' 4, and the key delay lines 20 against the plan's 12.
3. **The ring fallback ignores weights.** With two or more members down, flows whose
   first two choices are both down take the unweighted ring. With members of weight 128
   and 64 down, a weight-1 member carries 15.7% of the flows against 1.6% by weight
   (`runs/member_shares.md`). With one member down the shares follow the weights.
4. **Trie capacity is small.** Every distinct /24 needs its own level-7 node, so the
   node memory depths of the plan hold at most 1,024 /24 routes, and about 1,540 routes
   of the stated mix (`doc/lookup_spec.rst`, Capacity).
5. **The PLL lock's crossing has no routed figure.** nextpnr gives the LOCK output of
   EHXPLLL no timing arc, so `make cdc-routed` lists the lock's synchronizer
   (`host.system.lock_sync`) as failed on every run. On run V the other 331 groups are
   within their bounds. On run U, before the port blocks were fixed, the reset requests
   of receive ports 0, 1 and 3 took 8.03 to 9.59 ns against the 8 ns bound
   (`doc/clock_crossings.rst`, Routed check).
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
9. **The four-state run is narrow.** It simulates Yosys's translation of the RTL, in
   which a multiplexer with an unknown select gives an unknown output where the
   source's `if` would take its else branch. It runs with idle inputs for 6,000 core
   cycles, without traffic, register accesses or a reset of one domain alone, and does
   not check the pins during reset (`scripts/xstate/README.md`).
10. **SDRAM reset on a core edge.** An sdram-domain reset drives `CS_N` high at once, so
    it can change inside the SDRAM's setup and hold window. The design relies on the
    device taking either the command already on the pins or INHIBIT, and redoes any
    write cut by the reset, which simulation cannot show (`doc/sdram.rst`, Resets).
    Commands decided in the last two cycles before a core reset still reach the pins.
11. **Hit counter reads can wait.** While both pipes of a pair forward a result in
    every cycle and none is for the slot read, the read waits for a bubble. A second
    `HIT_CLEAR` written right after the first is not tested at unit level.
12. **Port limits.** Only 1000 Mb/s links are handled, MDIO is not built, a frame
    accepted during a flush is counted in `RX_FRAMES` and then lost, and a reader that
    waits for a busy egress queue holds back its port's later frames.
13. **The register bus has no time-out.** A block that never answers a read hangs the
    bus until a board reset.
14. **Core reset clears the tables.** After a core reset the manager clears every table
    and its mirror in 40,960 core cycles before it applies staged commands. The
    testbench checks the clear through the lookups that miss and the reload, but does
    not see stale words that the reloaded image neither rewrites nor reaches.
15. **Out-of-context runs use wide-LUT muxes.** The whole-design flow synthesizes with
    `-nowidelut`, while the `make ooc-*` targets and their records keep the default. With
    `-nowidelut` the trie pair closes at 74.68 MHz, the resolver at 82.10 MHz and the
    manager at 117.69 MHz (`runs/full_pnr.md`), still a third above 50 MHz.
16. **Planted faults.** The LPF rows of the fault table prove that the LPF is the
    generator's output, not that the pin plan itself is right, and the flow check runs
    the flow script against a recorder rather than nextpnr.
17. **CI time.** The structural crossing check synthesizes the design again in its own
    folder (691 s), and the planted faults build one unit bench each (410 s), so `.ci/run`
    on a clean clone of `205b79d` took about 1,030 s (903 passed, 0 failed) with seven
    place-and-route runs beside it, close to the 20 minutes aimed at.
18. **Netlist smoke test is narrow.** It simulates a second synthesis with the nets that
    the testbench reads inside the design tied to output ports (675 more LUT4 than the
    flow's netlist), runs 13 of the 30 checks on short phases without delays, and uses
    the project's own models of the PLL, DDR cells, block RAM, multiplier and DCCA, which
    follow the wrappers' assumptions (`scripts/netlist/README.md`).
19. **Hold check gaps.** `make hold-routed` leaves 70 I/O-register endpoints of runs U and V
    unchecked by name (`HOLD_UNCHECKED`): the pad inputs of the input registers, which
    nextpnr times as launched by the register's own clock and which the input budgets of
    `doc/io_timing.rst` cover, and the data pins of the RGMII transmit DDR registers, for
    which the Trellis database has no hold figure. No derate for on-chip variation is
    applied (`doc/hold.rst`).
