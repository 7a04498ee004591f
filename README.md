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
| `make release` | the release: synthesis, the committed seed and three others placed and routed side by side without any allow-fail option, the global networks, hold and crossings of each seed, the bitstream, the netlist smoke test and the full-length testbench runs, with one summary table (`scripts/release/README.md`) |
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
| `make model-test-faults` | faults planted in copies of the model, each of which the model tests must catch |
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
  bound (in release 1.1 each receive request passes a `clk_core` register first).
- Area is over the estimates (known issue 2).

## Release 1.1 (not yet closed)

Release 1.1 adds the weighted choice over three steps and what the first board needs.
`make release` passed on a clean clone of `d0c4994` (`runs/release.md`): the committed
seed 4 and seeds 5, 1 and 6 meet every clock with hold and every crossing, with all
nine clocks on global networks, and the bitstream, the netlist smoke test, the
full-length, line-rate, coverage and four-state runs pass. The RTL of this commit adds
one mend after that run, in the SDRAM unit (`crossing_reset` in
`fib_sdram_subsystem.sv`, `493a4e8`), found by the short-reset unit check that came with
it. That RTL has not been laid out, so `d0c4994` is the last layout that passed and
release 1.1 is not closed on this commit (known issue 1). Every release run of release
1.1 RTL is recorded in `runs/release.md`. The run of `a84acd7` failed on the receive reset requests, which
took up to 8.59 ns of their 8 ns crossing bound on their way from the board reset pin,
and each request of a domain faster than `clk_core` is now registered on `clk_core` by
a reset synchronizer of its own. Two runs were made on this commit's RTL. The run of
`a761c39` was stopped by hand after about 1,300 s of routing, and in the run of
`9e3f09f` no seed finished routing within its 6,300 s limit (21,297 to 36,698 arcs left,
the committed seed 35,560), while its netlist smoke test, full-length (47 passed),
line-rate (13 passed), coverage (97.3%) and four-state (5 passed) runs passed.

Built and tested:

- A flow whose first two choices are both down now takes a third search without
  replacement before the ring, so any down set of one or two members spreads its flows
  by the survivors' weights. With members 128 and 64 of the 1/2/.../128 group down, the
  weight-1 member carries 1.589% of 1,000,000 flows against 1.587% by weight (15.690%
  in release 1.0), and with eight consecutive members of a 64-member group down every
  survivor is within 3.71% of its share by weight (`runs/member_shares.md`). The
  latency stays L = 84 (`doc/resolver.rst`), and the resolver closes at 82.84 and
  79.03 MHz out of context on two seeds (`runs/ooc_resolver.md`).
- The RGMII receive delay of each port is set by register, and the top-level testbench
  recovers a port whose reset tap count fails with a tap sweep through the registers.
  The MDIO master, the register bus time-out, port counters that add up between
  snapshots and hit counters that never stall the bus are built and tested.
- `FLUSH_DROPS` takes the restart of `RESULT_DROPS` after a core reset exactly once,
  the receive hold asserts on the receive clock and the SDRAM command side takes the
  sdram reset on its own clock, so no count that a reset keeps can be left half
  stepped (`doc/port.rst`, `doc/sdram.rst`).
- Every reset of the SDRAM side, of any length, reaches the controller as a stop
  request on `clk_sdram`: the slot in progress gives its access with auto precharge and
  its data before `CKE` falls, so no bank stays open through a reset. Held sdram, core
  and board resets of 150 us keep no bank open longer than 0.064 us in both SDRAM
  models, against 150.15 us on `f39dd7d` (`make test-sdram-open-bank`,
  `doc/sdram.rst`, Resets). The structural crossing check follows every reset
  asserted from another clock or a pin to the registers it leaves running
  (`doc/clock_crossings.rst`, Reset assertion).
- A board reset of a few nanoseconds right after the ACTIVE of a replay key fetch or a
  host read leaves the SDRAM unit able to replay and serve host reads. The returns of a
  slot begun before a core reset are dropped (`discard`), and the core-side ends of the
  unit's FIFOs stay in reset until the link reset has been seen (`crossing_reset`), so
  both ends restart together however short the reset. The top-level phases
  `reset_pulse_fetch` and `reset_pulse_read` and the unit checks `short_reset_fetch` and
  `short_reset_read` cover it. On the RTL of `78d4455` `reset_pulse_fetch` fails on all
  three pulses, and with `discard` alone `short_reset_read` still fails. The SDRAM unit
  closes out of context at 140.73 to 150.76 MHz on `clk_sdram` on seeds 1 to 4
  (`runs/ooc_sdram.md`).
- The transmit, SDRAM and receive reset requests pass a reset synchronizer of their own
  on `clk_core` before their domain's synchronizer, so the board reset pin reaches only
  `clk_core` and `clk_usb` synchronizers. In the release run of `d0c4994` the receive
  requests reach their synchronizers in 0.77 to 2.55 ns of 8 ns, against 8.59 ns from
  the pin in the run of `a84acd7` (`doc/clocks_resets.rst`, Resets).
- Every reset synchronizer drives its reset pins from a flip-flop, and a netlist check
  fails on any LUT with more than 20 reset loads. The cuts in the trie walk and the 2R1W
  wrappers save about 10,100 flip-flops, so the design has 56,377 against release 1.0's
  63,058 with the new logic included (`runs/full_pnr.md`, `runs/ooc_trie.md`).
- Every clock has a global network: the eight that reach block RAM take globals 0 to 7
  and the USB clock, through a DCCA of its own, global 8 (every seed of the runs of
  `a84acd7` and `d0c4994`). The release summary fails a seed whose log shows a clock
  off them (`make test-globals`, `doc/clocks_resets.rst`, Global networks).
- The hold check takes the clock's routed delay from nextpnr's arrival for a clock on
  general routing, and the release summary fails a routed seed whose nextpnr exit
  status is not 0 (`doc/hold.rst`, `scripts/release/README.md`).
- The release run of `d0c4994` passed: seeds 4 (committed), 5, 1 and 6 meet every clock
  (seed 4: `clk_core` 59.14, `clk_core2x` 111.76, `clk_tx` 152.70, receive clocks 153.54
  to 182.42, `clk_sdram` 106.13 and `clk_usb` 143.91 MHz), hold (115,290 endpoints, no
  failure, worst 0.372 ns on seed 4 and 0.237 ns on seed 5) and all 381 crossing
  groups. The bitstream packs (2,400,597 bytes), the netlist smoke test passes (10
  passed), `make test-tb-full` passes (45 passed, 0 failed, 1,063,220 lookups with
  latency 84), the line-rate run passes (13 passed: 12,520 capture records at 5.9544
  Mpps, 5,150 replay keys at 2.50000 M keys/s), coverage is 97.3% (2,893 of 2,972
  lines) and the four-state run passes (5 passed, 0 failed).
- CI on a clean clone of `a761c39` (every source of this commit but the I/O budget's
  four routed figures and its routed figures file, with which `make test-io` passes 47
  checks), beside the last seed of a release run: 1,343 passed, 0 failed in 966 s.

Open: the SDRAM mend of `493a4e8` has not been laid out, so no release run has passed
on this commit's RTL and the bitstream of this commit's RTL has not been built (known
issue 1).

Interface changes since release 1.0, for the driver:

| Change | Where |
|---|---|
| Registers `BUS_TIMEOUTS` (`0x0020`), `BUS_TIMEOUT_LAST` (`0x0024`), `MDIO_CMD` (`0x0030`), `MDIO_STATUS` (`0x0034`) | `doc/interface.rst`, System and MDIO |
| Read replies `0x65` (the read timed out) and `0x77` (a write timed out since the last reply) | `doc/interface.rst`, Host protocol |
| Port registers `RX_DELAY` (`0x30`, read-write, reset 61), `FLUSH_DROPS` (`0x34`) and `STRAY_RESULTS` (`0x38`); `PAIR_DROPS` counts only frames whose result never came | `doc/port.rst`, Registers |
| Fine row bits 103:88 hold the egress port of each position; a `MEMBER_PORT` command writes both the member-port word and that field | `doc/lookup_spec.rst`, ECMP resolution; `doc/interface.rst` |
| The hash is 64 bits; `h3` and the ring start come from its second half, so flows that reach the third step or the ring land on other members than in release 1.0 (the result's hash field is still `h[31:0]`) | `doc/lookup_spec.rst`, Hash and Selection |
| `HIT_SLOT` and `HIT_CLEAR` are taken at once; a second `HIT_SLOT` replaces a pending read, and `HIT_STATUS[2]` shows a read in progress, with the count ready six cycles after the write without traffic | `doc/interface.rst`, hit counters |
| RX counters keep their values through a receive clock loss and a core reset (release 1.0 cleared them at the top level) | `doc/port.rst`, Resets |
| An `RX_DELAY` write while the port's receive clock is stopped keeps busy set, and the cells step once the clock returns | `doc/port.rst`, Receive delay |

## Status

Each figure names the run record or make target that produced it, and the records give
the commit and command. The routed, hold, crossing-delay, floorplan and I/O figures of
the documents, and the netlist smoke, full-length, line-rate, coverage and four-state
figures, are from the release run of `d0c4994` (`runs/release.md`). Its RTL differs from
this commit's only by the `crossing_reset` mend of `fib_sdram_subsystem.sv`
(`493a4e8`). The SDRAM unit figures are from `07d95c7` (`doc/sdram.rst`,
`runs/sdram_open_bank.md`), but for `make test-sdram`, `coverage-sdram`,
`test-sdram-top-model`, `test-sdram-wrap` and `test-sdram-pack`, which are from this
commit's RTL. The out-of-context figures of the resolver, manager, port, trie pipe and hit
counters are from the working trees that became this commit (each record says what was
run), with the resolver's five-word delay lines run on seed 1 only. The SDRAM
out-of-context figures are from this commit's RTL, with the command reset's global
buffer replaced by a plain net. `.ci/run` on a clean clone of `a761c39`, with an empty
`HOME`, beside the last seed of the release run of `d0c4994`, gave 1,343 passed and 0
failed in 966 s.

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
  flow's `-nowidelut` on the seeds run: trie pipe 76.35 and 78.57 MHz
  (`clk_core2x` 163.35 and 167.06), resolver 82.84 and
  79.03 MHz (`clk_core2x` 245.22 and 238.27), manager 115.55 and 125.11 MHz, one port
  182.15 to 189.90 MHz on `clk_tx` and 172.24 to 184.06 MHz on its receive clock over
  three seeds, SDRAM 140.73 to 150.76 MHz on four seeds (`runs/ooc_trie.md`,
  `runs/ooc_resolver.md`, `runs/ooc_manager.md`, `runs/ooc_port.md`,
  `runs/ooc_sdram.md`). The hit counters' `clk_core2x` misses a third on 5 of 6 seeds,
  as in release 1.0 (known issue 10).
- Capture at 5.95 Mpps and replay at 2.5 M keys/s run together with no loss at 263.2 MB/s,
  the data pins busy 65.8% of the time, and 20,000 replay keys leave over exactly 19,999
  x 20 core cycles (`make test-sdram`, `runs/sdram_rate.md`). The whole 32 MB capture
  ring wraps after 2,097,152 records and reads back around the wrap (`make
  test-sdram-wrap`).
- The top-level testbench drives only the pins and passes all 45 of its checks at CI
  length and at full length (`875eed7`: 1,063,103 results equal to the model, every
  latency 84), and the line-rate phase passes at 2,100 us (release run of `382f96b`,
  13 passed, every capture record in the ring slot that the intake order gives).
- The four-state run (Icarus, on the Yosys translation of the RTL, every block RAM
  starting at x) sees every control output known from the end of its domain's reset
  through a table load, frames on every port, a capture, a replay and an sdram-domain
  reset (`make four-state`, `scripts/xstate/README.md`).
- The structural clock-crossing check finds every crossing synchronized, with none
  waived, and every reset asserted from another clock or a pin within a stated rule
  (`make test-cdc`, `doc/clock_crossings.rst`).
- Every fault drawn into `tests/cases/mutants/table.tsv`, one in each unit group, one in
  the LPF and one in the flow script, is caught by its check (`make test-mutate`).
- Every port has its site and I/O standard (`make pin-check`), and each external
  interface has a timing budget with its assumed figures marked, the USB bus enable
  taken from a routed run (`doc/io_timing.rst`, `make io-routed`).
- CI on a clean clone of `a761c39`: 1,343 passed, 0 failed in 966 s.
- The release run of `d0c4994` passed, with every seed meeting every clock, hold and
  crossing (`runs/release.md`).

Open:

- Release 1.1 is not closed on this commit: its RTL adds the SDRAM `crossing_reset`
  mend to `d0c4994`, the last layout that passed, and has not been laid out (known
  issue 1).
- Area is over the estimates (known issue 2).

## Known issues

Each item stays here until it is fixed. Figures name their run record.

1. **Release 1.1 is not closed on this commit.** `make release` passed on `d0c4994`,
   whose RTL lacks one SDRAM mend of this commit: the core-side ends of the SDRAM
   unit's FIFOs held in reset until the link reset has been seen (`crossing_reset`,
   `493a4e8`). Without it a core reset of about one core cycle can leave the reply and
   key FIFOs out of step, which the unit check `short_reset_read` shows on `d0c4994`.
   This commit's RTL has no routed figure and no bitstream. In its release run of
   `9e3f09f` every seed stopped at the 6,300 s limit with 21,297 to 36,698 arcs left,
   the committed seed 4 with 35,560 after about 5,680 s of routing, where seed 4 of
   `d0c4994` had 25,479 left after 5,270 s and needed 8,030 s in all. Its next release run needs a limit of about
   12,000 s. The design fills 82% of the logic cells (68,727
   `TRELLIS_COMB` on seed 4 of `d0c4994`), and a seed takes 6,542 to 9,252 s to place
   and route on a machine of 15 cores running four seeds side by side
   (`runs/release.md`). The
   thinnest margins of that run are `clk_core2x` at 100.64 MHz (0.6%) on seed 1 and
   `clk_core` at 51.92 MHz (3.8%) on seed 6. The resolvers take about 6,300 of the cells
   added since release 1.0, and the third search's entry fields (171 bits to cycle 80)
   are still in distributed RAM.
2. **Area is over the estimates.** The synthesized design takes 65,009 LUT4-equivalent
   (48,541 LUT4, 6,251 carry cells and 661 distributed RAMs), 59,286 flip-flops, 204 block
   RAMs and 16 multipliers (the synthesis of the release run of `07d95c7`), against the
   requirements' 50,000 LUTs and 132 block RAMs and the plan's 53,000 LUTs. The trie
   pipes and the ports were the largest overruns in release 1.0 (`runs/ooc_trie.md`,
   `runs/ooc_port.md`), and the resolvers are now 4,480 cells each against the
   requirements' 2,600 (`runs/ooc_resolver.md`). The manager takes 12 block RAMs against
   the requirements' 4, and the key delay lines 20 against the plan's 12.
3. **The ring still ignores weights.** Flows whose first three choices are all down
   take the unweighted ring. With members of weight 128, 64 and 32 of the 1/2/.../128
   group down the ring carries 40.95% of the flows (bound 67.78%), and with half of a
   64-member group's weight down in one block one survivor is 5.30 points over its share
   (`runs/member_shares.md`). The hash of a flow is a function of a 32-bit fold, so
   `h3` and the ring hash are linear functions of `h1` and `h2`: sweeps of 16 bits at
   every even offset of the fold show no bias beyond five standard deviations with the
   second mix's shifts 5, 17, 13, where 5, 7, 22 gave 6.1 (`make test-model`, `sweep`),
   but sweeps of two fields at once, odd offsets and 8-bit fields are not checked.
4. **Trie capacity is small.** Every distinct /24 needs its own level-7 node, so the
   node memory depths of the plan hold at most 1,024 /24 routes, and about 1,540 routes
   of the stated mix (`doc/lookup_spec.rst`, Capacity).
5. **The PLL lock's crossing is checked by structure only.** nextpnr gives the LOCK
   output of EHXPLLL no timing arc, so the lock's synchronizer (`host.system.lock_sync`)
   has no routed figure. `make cdc-routed` classifies it by a rule instead: LOCK has no
   launching clock, so it is treated like an asynchronous pin and must drive only the
   first flip-flop of a two-stage synchronizer (`doc/clock_crossings.rst`, PLL lock). Its
   arrival time is never timed.
6. **I/O timing rests on assumed figures.** 34 of the 61 figures in
   `doc/io_timing.rst` are assumed (clock network insertion, delay tap size, PHY and
   FT232H figures). The arrival of the USB bus enable at its pins is taken from seed 4 of
   the release run (`make io-routed`), but no routed run gives a usable clock insertion
   delay.
   nextpnr gives every register of a clock the same 0.15 ns (PLL clocks) or 0.25 ns
   (clock pins), its default switch delays into the global buffer. With 0.25 ns in place
   of the assumed network, the RGMII receive setup margin at 61 taps would be -1.23 ns.
   The tap count is therefore set per port by `RX_DELAY`, and a board finds it with the
   sweep of `doc/interface.rst`, whose 0 to 127 taps the I/O budget states against the
   window. MDIO's figures are from clause 22 and assumed board delays. The thinnest margins are 0.10 ns (RGMII
   transmit) and 0.12 ns (RGMII receive). No budget covers the SDRAM bus turnaround,
   and on seed 4 of the release run of `d0c4994` the SDRAM bus enable reaches its
   latest pin 9.275 ns after its `clk_sdram` edge, most of the 10 ns period.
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
   it every lookup misses and no frame is transmitted. Loading the wait also skips the
   point where a restart's PRECHARGE ALL is decided, so an unknown there shows only in
   the long form (it did in the release run of `531ec7b`, `runs/release.md`). Neither form resets another domain
   alone or loses a receive clock, and neither checks the pins during the other resets
   (`scripts/xstate/README.md`).
9. **SDRAM stop waits for the slot.** A reset of the SDRAM side reaches the pins only
    once the slot in progress has ended, at most 13 `clk_sdram` edges after the
    synchronized request, so `CKE` falls 15 or 16 edges (up to 0.16 us) after
    `rst_sdram_n` asserts. Results are refused from 4.00 core cycles after an sdram reset,
    exactly the bound of `doc/sdram.rst` with no margin (`make test-sdram`,
    `refuse_delay`).
10. **Hit counter reads can wait without bound.** The bus is never held, but while both
    pipes of a pair forward a result in every cycle and none is for the slot read, the
    read waits for a free edge and `HIT_STATUS` shows it in progress (4,815 cycles was
    the longest under random full load in the unit bench). A driver polls or pauses the
    generator. The out-of-context `clk_core2x` of the hit counters is under a third of
    margin on 5 of 6 seeds, as in release 1.0 (`doc/test_unit.rst`). The read tag has three bits because
    `HIT_SLOT` writes in consecutive core cycles can advance it four times while a pair's
    count comes back. The unit bench writes bursts of two to eight consecutive `HIT_SLOT`
    writes (`hits_slot_bursts`, `hits_slot_bursts_traffic`, `hits_slot_bursts_waiting`),
    and a tag narrowed to two bits fails `hits_slot_bursts_traffic` (planted fault
    `hits_tag_two_bits`). The read time under traffic that the interface document
    bounds from the later pair's first free cycle is not measured by these checks.
11. **Port limits.** Only 1000 Mb/s links are handled, and a reader that waits for a busy
    egress queue holds back its port's later frames. A tap step takes the port out of
    service like a clock loss, so the sweep is a bring-up procedure, and with the receive
    clock stopped the cells wait for the clock before they step or load. Flush losses are
    counted when the port runs again, so a second flush right after a receive reset can
    leave one `FLUSH_DROPS` update wrong (resets are outside the counter identity). The DELAYF's pin behaviour is taken from the vendor's simulation library,
    and its minimum MOVE and LOADN pulse widths are not known (40 ns and 160 ns are used).
12. **Bus time-out limits.** A block that never answers a read is closed until the next
    core reset, and every access to it then times out. A read can take 2,048 counted
    cycles before it ends (1,024 for the request and 1,024 for the data). The
    combinational path from the manager's hold through the time-out to the bridge is not
    yet timed in a routed run, and the MDIO drive-enable arrival has no routed figure.
    The top level cannot exercise a late answer or an answer in the time-out cycle,
    which only the host unit bench covers, nor the 40,960-cycle hold after a core reset.
13. **Core reset clears the tables.** After a core reset the manager clears every table
    and its mirror in 40,960 core cycles before it applies staged commands. The
    testbench checks the clear through the lookups that miss and the reload, but does
    not see stale words that the reloaded image neither rewrites nor reaches.
14. **Planted faults.** The LPF rows of the fault table prove that the LPF is the
    generator's output, not that the pin plan itself is right, and the flow check runs
    the flow script against a recorder rather than nextpnr.
15. **Netlist smoke test is narrow.** It simulates the flow's own netlist, in which the
    nets that the testbench reads inside the design are gone, so it runs only the checks
    that read pins (host registers, table load, port egress frames and counters, hit
    counters, generator rate and latency monitor through registers). With `+pins_only`
    the egress port of each frame comes from the model, which holds only outside table
    changes, and the generator rate is read to within 3.2% at 1,000 cycles. There is no
    key-by-key lookup or latency check, the cell models follow the wrappers' assumptions
    and the simulation has no delays (`scripts/netlist/README.md`).
16. **Hold check gaps.** `make hold-routed` leaves 70 I/O-register endpoints of every run
    unchecked by name (`HOLD_UNCHECKED`): the pad inputs of the input registers, which
    nextpnr times as launched by the register's own clock and which the input budgets of
    `doc/io_timing.rst` cover, and the data pins of the RGMII transmit DDR registers, for
    which the Trellis database has no hold figure. No derate for on-chip variation is
    applied. The clock insertion delays are nextpnr's default switch delays into each
    global buffer, the same at every register of a clock, so clock skew within a clock is
    not in the check (`doc/hold.rst`).
17. **Testbench models.** The PHY models' random walk reaches its 100 ppm limit within
    milliseconds, so in the line-rate phase all four receive clocks ran 100 ppm fast, and
    the PLL model rounds half periods to the picosecond, so the oscillator's offset never
    reaches the design's own clocks. The simulation samples with no setup or hold time
    and the DELAYF model is a pure 25 ps delay per tap, so a receive window is 160 taps
    wide, and the tap-sweep test offsets the PHY model's lines from each other by up to
    3.4 ns, far beyond the RGMII figure, to put both edges in range. The DELAYF model
    misses an input change within its own delay, which RGMII data never makes. Reading the
    SDRAM back over the bridge takes about 0.9 us a word, which is most of the 21 minutes
    of `make test-tb-rate`. `FIB_SILENT_BLOCK` is defined in every testbench build.
18. **New protocol paths without a model check.** The manager's read-modify-write of a
    fine row for `MEMBER_PORT` and its one-deep bypass are covered by directed tests and
    the update storm, not by the Murphi models, and each `MEMBER_PORT` takes two update
    cycles. The 2R1W take-over registers are now shared between the wrappers of a bank
    and fan out over a longer path, which is not yet in a routed run. The shares "by the
    rule" in `runs/member_shares.md` treat `h1`, `h2`, `h3` and the ring hash as
    independent.
19. **Reset rules rest on written-before-read.** The crossing check allows a reset
    asserted from another clock when it clears the whole domain, or comes from the board
    reset, and leaves only registers without reset. That rests on every such register
    being written before it is read after the reset, which no check proves, and the
    four-state run does not reset a domain alone (known issue 8). The polarity of the
    logic on a reset net is not evaluated (`doc/clock_crossings.rst`, Not checked).
20. **SDRAM bank after a stopped clock.** Every reset lets the slot in progress end
    before the controller stops, so no reset of any length holds a bank open (`make
    test-sdram-open-bank`: sdram, core and board resets held 150 us, longest ACTIVE to
    precharge 0.064 us). A PLL that loses lock may stop `clk_sdram` inside a slot, and
    that bank is closed only by the restart's PRECHARGE ALL 10 cycles after `CKE`
    rises, which meets tRAS (max) for an outage shorter than 99.9 us. A clock stopped
    inside a slot is not simulated (`doc/sdram.rst`, Banks left open).
21. **The SDRAM command reset is timed on general routing out of context.** nextpnr
    cannot route the command reset's DCCA out of context, so `make ooc-sdram` times it
    as an ordinary net (`runs/ooc_sdram.md`). With the `running` register in place of
    the stop term the unit meets `clk_sdram` at 133.33 MHz on seeds 1 to 4 (140.73 MHz
    at worst).
22. **Resets on general routing.** The core, transmit and command resets go through
    DCCAs that find none of the eight global networks that reach logic pins free, so
    each is routed from its DCCA as an ordinary net (6,043, 4,216 and 275 reset pins).
    nextpnr and the hold check time their release as ordinary paths from the
    synchronizer's last flip-flop (`doc/clocks_resets.rst`, Global networks).
23. **Gaps in the short-reset tests.** The top-level phase `reset_pulse_read` passes on
    the RTL of `78d4455` too, because the register side drains a stale reply before the
    controller is ready again, so only the unit check `short_reset_read` shows that
    fault. The unit checks read the FIFOs' empty flags inside the unit by name
    (`reply_empty`, `key_empty`). The planted copy
    `tests/cases/sdram/fib_sdram_subsystem_late_reset.sv` keeps the link reset wiring of
    before `crossing_reset` (its planted faults are still caught).
