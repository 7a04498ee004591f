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
| `make release` | the release: synthesis, the committed seed and three others placed and routed side by side without any allow-fail option, hold and crossings of each seed, the bitstream, the netlist smoke test and the full-length testbench runs, with one summary table (`scripts/release/README.md`) |
| `make model` | Murphi models of the commit protocol and the member-state pipeline (rumur) |
| `make pnr` | whole-design place and route with the committed seed and floorplan (`PNR_OPTIONS=--timing-allow-fail` only for a record of a run that misses timing; nextpnr writes its outputs either way and exits 1 when a clock misses) |
| `make bitstream` | place, route and pack the bitstream |
| `make cdc-routed` | routed delay of every clock crossing, on the products of `make pnr` |
| `make netlist-smoke` | top-level testbench's pin-only checks on the flow's own netlist (`make synth` first) |
| `make netlist-smoke-planted` | the same on a netlist with a planted fault, which must fail |
| `make hold-routed` | hold on every same-clock path of a routed run (`doc/hold.rst`) |
| `make io-routed FLOW=<folder>` | routed figures of a run against the I/O budgets (`doc/io_timing.rst`) |
| `make test-tb-full`, `make coverage-tb` | top-level testbench at full length, and its RTL line coverage |
| `make test-tb-rate` | the line-rate phase with capture and replay at full length, 2,100 us (about 20 minutes) |
| `make test-tb-planted` | hand-written faults that the top-level testbench must catch |
| `make four-state` | four-state run with traffic, its long form (about 21 minutes) |
| `make test-sdram-wrap` | the whole capture ring filled and wrapped at the port rate, with a replay of the whole key region beside it (about 8 minutes) |
| `make test-sdram-top-model` | SDRAM unit testbench with the top-level SDRAM model on its pins |
| `make test-cdc-cases` | the written cases of the crossing checks alone |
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

## Release 1.0

Release 1.0 is the RTL, constraints and flow of `a132a2f`, with seed 4 committed.
`make release` ran on a clean clone of that commit and passed (`runs/release.md`).

Met at the release:

- The committed seed 4 meets every clock with hold and every crossing, with 13.0% of
  margin or more: `clk_core` 67.77, `clk_core2x` 115.53, `clk_tx` 163.03, receive
  clocks 141.24 to 179.89, `clk_sdram` 115.98 and `clk_usb` 134.01 MHz. Seeds 1, 2
  and 3 also meet every clock with hold and every crossing.
- `clk_tx`, which missed on every run before the release runs, is 154.66 to 165.43 MHz
  on the four seeds.
- Hold: no failure on 111,295 same-clock endpoints of each seed, worst slack
  0.237 ns. Crossings: 330 groups within their bounds or classified on each seed, the
  PLL lock by its rule.
- The bitstream packs (2,372,781 bytes).
- The netlist smoke test passes on the flow's own netlist (10 passed, 0 failed).
- Full-length testbench 34 passed, 0 failed, with every one of 972,186 results equal to
  the model and 84 core cycles after its key. The generator ran 800,060 keys in 200,015
  core cycles, 200.0 M lookups/s.
- Line rate: 12,524 frames at 5.953 Mpps in and out with no drop, 12,524 capture
  records and 5,150 replay keys at 2.50000 M keys/s read back and equal to the model
  (`make test-tb-rate`, 13 passed).
- Line coverage 97.3% (2,563 of 2,635 lines) against 90%.
- The four-state run with traffic passes (5 passed).

Open at the release:

- Some margins are thin: `clk_rx1` reaches 126.37 MHz (1.1%) on seed 3, and on the
  committed seed the receive reset request of port 0 takes 7.92 ns of its 8 ns crossing
  bound (known issue 1).
- Area is over the estimates (known issue 2).

## Status

Each figure names the run record or make target that produced it, and the records give
the commit and command. The place-and-route, netlist smoke, full-length, line-rate,
coverage and four-state figures are from the release run of `a132a2f`
(`runs/release.md`). The out-of-context figures of the trie pipe, resolver and manager
are from `1f71d8d`, whose RTL of those units is that of this commit, and those of the
port from `a132a2f`. The SDRAM figures are from `72e6e38`, whose SDRAM RTL is that of
this commit, and the gating run's from the commit its record names. The CI figures are
from a clean clone of `5f4cd32`, whose sources differ from this commit's only in
documents and records.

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
- Every unit closes out of context at least a third faster than its clock with the
  flow's `-nowidelut`: trie pipe 78.37 MHz (`clk_core2x` 218.67), resolver 82.81 MHz
  (263.02), manager 117.69 MHz, one port 179.73 to 191.24 MHz on `clk_tx` and 185.39 to
  199.96 MHz on its receive clock over four seeds, SDRAM 137.46 MHz on the worst of four
  seeds (`runs/full_pnr.md`, `runs/ooc_port.md`, `runs/ooc_sdram.md`).
- Capture at 5.95 Mpps and replay at 2.5 M keys/s run together with no loss at 263.2 MB/s,
  the data pins busy 65.8% of the time, and 20,000 replay keys leave over exactly 19,999
  x 20 core cycles (`make test-sdram`, `runs/sdram_rate.md`). The whole 32 MB capture
  ring wraps after 2,097,152 records and reads back around the wrap (`make
  test-sdram-wrap`).
- The top-level testbench drives only the pins and passes all 34 of its checks at CI
  length and at full length, and the line-rate phase passes at 2,100 us (release items
  above, `runs/tb_rate.md`).
- The four-state run (Icarus, on the Yosys translation of the RTL, every block RAM
  starting at x) sees every control output known from the end of its domain's reset
  through a table load, frames on every port, a capture, a replay and an sdram-domain
  reset (`make four-state`, `scripts/xstate/README.md`).
- The structural clock-crossing check finds every crossing synchronized, with none
  waived (`make test-cdc`, `doc/clock_crossings.rst`).
- Every fault drawn into `tests/cases/mutants/table.tsv`, one in each unit group, one in
  the LPF and one in the flow script, is caught by its check (`make test-mutate`).
- Every port has its site and I/O standard (`make pin-check`), and each external
  interface has a timing budget with its assumed figures marked, the USB bus enable
  taken from a routed run (`doc/io_timing.rst`, `make io-routed`).
- CI on a clean clone of `5f4cd32`: 951 passed, 0 failed, 1,022 s.

Open:

- Timing margins rest on single far cells (known issue 1).
- Area is over the estimates (known issue 2).

## Known issues

Each item stays here until it is fixed. Figures name their run record.

1. **Timing margins rest on single far cells.** With 75% of the flip-flops in use, the
   static placer's legaliser leaves single flip-flops or LUTs of a port far from their
   paths, and each miss of the release runs was one such cell (`runs/release.md`).
   Writing the port FIFO blocks on the rising edge, keeping the next read slot's gray
   code in a register and masking the L4 ports instead of clearing them removed the
   paths that missed, and `clk_tx`, which missed on every run before the release runs,
   now has 23% of margin or more. In the release run of `a132a2f` all four seeds meet
   every clock, the committed seed with 13.0% of margin or more, but the thinnest
   margins are still set by such cells. Seed 3 has 1.1% on `clk_rx1`, on a held-word bit
   of port 1's key FIFO that the placer left 84 rows from the parser. On the committed
   seed the receive reset request of port 0 takes 7.92 ns of its 8 ns crossing bound,
   on the route from the reset pin at the top edge. In the run of `ce0508d` seed 1
   missed `clk_rx0` (120.38 MHz) on the inverter that Yosys puts between a receive count
   reset and the asynchronous reset pins of its 197 counter flip-flops. The design has
   eleven such inverters with more than 20 loads (the receive and count resets of each
   port, the SDRAM pin reset and the USB reset). A reset synchronizer with an
   active-high output would drive those pins from a flip-flop, and cutting flip-flops
   (the trie walk state that waits for each node read, about 4,400 write-side copies in
   the 2R1W wrappers) would give the legaliser room. Neither was done. The committed
   seed is 4, chosen after the first release run and kept through the later ones.
2. **Area is over the estimates.** The whole design takes 57,906 LUT4 (logic, carry
   and RAM: 45,122 LUT4, 5,129 carry cells and 421 distributed RAMs, release run)
   against the requirements' 50,000 and the plan's 53,000, 63,058 flip-flops against the
   plan's 41,000 and 192 block RAMs against 132 and 172. The trie pipes (about 29,300
   LUT4 and 36,600 flip-flops for four pipes, two banks and two delay lines) and the
   ports (about 11,400 LUT sites and 11,500 flip-flops) are the largest overruns
   (`runs/ooc_trie.md`, `runs/ooc_port.md`). The manager takes 12 block RAMs against the
   requirements' 4, and the key delay lines 20 against the plan's 12. The trie walk
   state that waits for each node read and about 4,400 write-side copies in the 2R1W
   wrappers are the flip-flops that could be cut.
3. **The ring fallback ignores weights.** With two or more members down, flows whose
   first two choices are both down take the unweighted ring. With members of weight 128
   and 64 down, a weight-1 member carries 15.7% of the flows against 1.6% by weight
   (`runs/member_shares.md`). With one member down the shares follow the weights.
4. **Trie capacity is small.** Every distinct /24 needs its own level-7 node, so the
   node memory depths of the plan hold at most 1,024 /24 routes, and about 1,540 routes
   of the stated mix (`doc/lookup_spec.rst`, Capacity).
5. **The PLL lock's crossing is checked by structure only.** nextpnr gives the LOCK
   output of EHXPLLL no timing arc, so the lock's synchronizer (`host.system.lock_sync`)
   has no routed figure. `make cdc-routed` classifies it by a rule instead: LOCK has no
   launching clock, so it is treated like an asynchronous pin and must drive only the
   first flip-flop of a two-stage synchronizer (`doc/clock_crossings.rst`, PLL lock). Its
   arrival time is never timed.
6. **I/O timing rests on assumed figures.** 27 of the 48 figures in
   `doc/io_timing.rst` are assumed (clock network insertion, delay tap size, PHY and
   FT232H figures). The arrival of the USB bus enable at its pins is taken from seed 4 of
   the release run (`make io-routed`), but no routed run gives a usable clock insertion
   delay.
   nextpnr gives every register of a clock the same 0.15 ns (PLL clocks) or 0.25 ns
   (clock pins), its default switch delays into the global buffer. With 0.25 ns in place
   of the assumed network, the RGMII receive setup margin at 61 taps would be -1.23 ns,
   so the tap count rests on the assumed figure. The thinnest margins are 0.10 ns (RGMII
   transmit) and 0.12 ns (RGMII receive).
7. **Model differences.** The reference model applies the ECC injection words when a
   command is applied, the RTL when it is staged, so they differ if the injection
   registers change while node writes wait in a commit window. The model does not
   compile under Icarus 13, which has no unpacked structs.
8. **The four-state run is narrow.** It simulates Yosys's translation of the RTL, in
   which a multiplexer with an unknown select gives an unknown output where the source's
   `if` would take its else branch. Every block RAM starts at x. The long form (`make
   four-state`, 1,147 us simulated, about 21 minutes) loads and commits a table through
   the bridge and sends frames from every port to every transmit port. It also captures
   and replays through the SDRAM, and resets the sdram domain alone in mid-traffic,
   checking the specified pins during that reset. The CI form loads the port clean counts
   and the SDRAM power-up wait near their ends and finishes before the table clear, so in
   it every lookup misses and no frame is transmitted. Neither form resets another domain
   alone or loses a receive clock, and neither checks the pins during the other resets
   (`scripts/xstate/README.md`).
9. **SDRAM reset on a core edge.** An sdram-domain reset drives `CS_N` high at once, so
    it can change inside the SDRAM's setup and hold window. The design relies on the
    device taking either the command already on the pins or INHIBIT, and redoes any
    write cut by the reset, which simulation cannot show (`doc/sdram.rst`, Resets).
    Commands decided in the last two cycles before a core reset still reach the pins.
10. **Hit counter reads can wait.** While both pipes of a pair forward a result in
    every cycle and none is for the slot read, the read waits for a bubble. A second
    `HIT_CLEAR` written right after the first is not tested at unit level.
11. **Port limits.** Only 1000 Mb/s links are handled, MDIO is not built, a frame
    accepted during a flush is counted in `RX_FRAMES` and then lost, and a reader that
    waits for a busy egress queue holds back its port's later frames.
12. **The register bus has no time-out.** A block that never answers a read hangs the
    bus until a board reset.
13. **Core reset clears the tables.** After a core reset the manager clears every table
    and its mirror in 40,960 core cycles before it applies staged commands. The
    testbench checks the clear through the lookups that miss and the reload, but does
    not see stale words that the reloaded image neither rewrites nor reaches.
14. **Planted faults.** The LPF rows of the fault table prove that the LPF is the
    generator's output, not that the pin plan itself is right, and the flow check runs
    the flow script against a recorder rather than nextpnr.
15. **CI time.** The structural crossing check synthesizes the design again in its own
    folder (701 s) beside the flow's synthesis and packing (767 s), and the top-level
    testbench with its four-state run takes 549 s, so `.ci/run` on a clean clone of
    `5f4cd32` took 1,022 s (951 passed, 0 failed) with one place and route of the
    release run beside it.
16. **Netlist smoke test is narrow.** It simulates the flow's own netlist, in which the
    nets that the testbench reads inside the design are gone, so it runs only the checks
    that read pins (host registers, table load, port egress frames and counters, hit
    counters, generator rate and latency monitor through registers). With `+pins_only`
    the egress port of each frame comes from the model, which holds only outside table
    changes, and the generator rate is read to within 3.2% at 1,000 cycles. There is no
    key-by-key lookup or latency check, the cell models follow the wrappers' assumptions
    and the simulation has no delays (`scripts/netlist/README.md`).
17. **Hold check gaps.** `make hold-routed` leaves 70 I/O-register endpoints of every run
    unchecked by name (`HOLD_UNCHECKED`): the pad inputs of the input registers, which
    nextpnr times as launched by the register's own clock and which the input budgets of
    `doc/io_timing.rst` cover, and the data pins of the RGMII transmit DDR registers, for
    which the Trellis database has no hold figure. No derate for on-chip variation is
    applied. The clock insertion delays are nextpnr's default switch delays into each
    global buffer, the same at every register of a clock, so clock skew within a clock is
    not in the check (`doc/hold.rst`).
18. **Testbench models.** The PHY models' random walk reaches its 100 ppm limit within
    milliseconds, so in the line-rate phase all four receive clocks ran 100 ppm fast, and
    the PLL model rounds half periods to the picosecond, so the oscillator's offset never
    reaches the design's own clocks. The `replay` phase requires replay keys at least
    `RPL_RATE` cycles apart, which is stricter than the specified grid (a key after a late
    one may follow 19 cycles later) and holds only because that phase runs without port
    traffic. A planted capture-intake fault (holding registers drained by turn alone) is
    caught by no check at CI or full length, because no result meets a full holding
    register while another is drained (`runs/tb_rate.md`, `tests/known_misses.txt`).
    Reading the SDRAM back over the bridge takes about 0.9 us a word, which is most of
    the 21 minutes of `make test-tb-rate`.
