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
from commit `2b3bf5c` (run U of `runs/full_pnr.md`), the netlist smoke test from the tree
of `2b3bf5c`, the full-length testbench figures from `8db4651`, whose RTL differs only by
the two reset buffers (a wire in simulation), and the out-of-context figures from the
commits that their records name. The CI figures are from the commit this README is part
of.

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

- The whole design places and routes to the end (run U of `runs/full_pnr.md`, seed 3,
  7,864 s), and the bitstream packs. `clk_core` closes at 64.05 MHz, `clk_sdram` at
  120.44 MHz, `clk_usb` at 124.84 MHz and receive clocks 0 to 2 at 144.82 to
  162.50 MHz.
- The synthesized netlist passes the testbench's smoke subset (14 passed, 0 failed,
  `make netlist-smoke`, `scripts/netlist/README.md`).
- On the routed design, 325 of the 332 clock-crossing groups are within their bounds,
  and the `clk_core` and `clk_core2x` endpoints meet setup and hold
  (`make cdc-routed`, `doc/clock_crossings.rst`).
- Hold is met on all 110,577 same-clock endpoints of run U that have a hold figure, worst
  slack 0.237 ns on `clk_core2x` (`make hold-routed`, `doc/hold.rst`).

Open:

- Three clocks miss on the routed design: `clk_core2x` 90.37 of 100 MHz, `clk_tx`
  90.97 of 125 MHz and `clk_rx3` 116.27 of 125 MHz (known issue 1).
- Seven crossing groups fail the routed check (known issue 5).
- Release item not met: the release flow without `--timing-allow-fail`, because clocks
  miss on every seed that routed (U and T of `2b3bf5c`, P of `7b97131`).

## Known issues

Each item stays here until it is fixed. Figures name their run record.

1. **Three clocks miss timing.** Run U of `runs/full_pnr.md` (commit `2b3bf5c`, seed 3)
   routed the whole design to the end after fourteen earlier attempts that did not, and
   runs T (seed 2) and P (`7b97131`, seed 2) routed later. Run U reaches `clk_core2x`
   90.37 MHz against 100, `clk_tx` 90.97 MHz against 125 and `clk_rx3` 116.27 MHz against
   125. Every routed run misses `clk_tx` (best 106.06 MHz, run P) and one receive clock,
   and only run P meets `clk_core2x`. In run U each worst path is mostly routing between
   cells placed far apart: the hit counters' block RAMs take the sites left over at 92%
   block-RAM use (pair 0's between columns 17 and 84), port 2's transmit reader spans
   three quarters of the die height, and port 3's receive logic is more than half the
   die width from its key FIFO. Keeping the hit-counter blocks and each port in regions
   of the floorplan is the next step. The committed seed is 3, the seed of run U.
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
5. **Seven crossing groups fail the routed check.** On run U the reset requests of
   receive ports 0, 1 and 3 reach their synchronizers in 8.03 to 9.59 ns against the
   8 ns bound of a reset synchronizer, because the request is formed beside the clock
   and reset control and crosses the die to the port (six groups, each counted from the
   asynchronous sources and from `clk_core`). The PLL lock's synchronizer has no routed
   figure, because nextpnr gives the LOCK output of EHXPLLL no timing arc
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
    folder (about 11 minutes), and the planted faults build one unit bench each, so CI
    took 1,072 s (about 18 minutes) on this machine, with place-and-route runs beside it, against the 20 minutes aimed at.
18. **Netlist smoke test is narrow.** It simulates a second synthesis with the nets that
    the testbench reads inside the design tied to output ports (675 more LUT4 than the
    flow's netlist), runs 13 of the 30 checks on short phases without delays, and uses
    the project's own models of the PLL, DDR cells, block RAM, multiplier and DCCA, which
    follow the wrappers' assumptions (`scripts/netlist/README.md`).
19. **Hold check gaps.** `make hold-routed` leaves 70 I/O-register endpoints of run U
    unchecked by name (`HOLD_UNCHECKED`): the pad inputs of the input registers, which
    nextpnr times as launched by the register's own clock and which the input budgets of
    `doc/io_timing.rst` cover, and the data pins of the RGMII transmit DDR registers, for
    which the Trellis database has no hold figure. No derate for on-chip variation is
    applied (`doc/hold.rst`).
