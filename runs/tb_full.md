# Top-level testbench, full-length run

The full-length run drives all four ports, the generator and the replay path of
`fib_top` with every unit built (core, ports, test unit, capture and SDRAM) and
no stand-in cell. It was run with

    make test-tb-full TB_SEED=1

which builds `build/tb/sim/fib_tb` and runs it with `+frames=400
+generator_cycles=200000 +flap_flows=128 +oversub_frames=200`. The simulation
covers 22.9 ms of board time and took 172 s of wall time, after a build of about
two minutes (Verilator 5.046, `-O2`, 15 compile jobs). The CI length (`make
test-tb`) covers 11.8 ms in 93 s of simulation and takes 3 min 40 s with the
build; it ends with 27 passed and 3 failed (`reset_core`, `reset_pin`,
`four_state`).

## Results

25 of 30 checks pass. The figures below are taken from `build/tb/sim.log`.

| Check | Result | Figure |
|---|---|---|
| `lookup_results` | pass | 964,403 results checked, each equal to the model (those after the core reset count under `reset_core`) |
| `lookup_latency` | pass | every result 84 core cycles after its key |
| `generator_rate` | pass | 800,060 keys in 200,015 core cycles, 4.000 a cycle, 200.0 M lookups/s |
| `hit_counters` | pass | 203 slots read, 188 with hits, every count equal to the model |
| `port_egress` | pass | 1,600 frames in the traffic phase, every one on its result's port |
| `oversubscription` | pass | 800 frames offered to one port, 307 delivered, 492 admit drops, 1 ingress overflow, port busy 99.2% |
| `member_flap` | pass | 39 of 128 flows on the member taken down, 43 frames moved, none back on it, none moved on its return |
| `commit_in_traffic` | pass | 59,100 lookups around the flip, both epochs seen |
| `capture`, `replay` | pass | 32 ring records and 16 replay results read back from the SDRAM |
| `reset_core` | fail | `MGR_STATUS` reads `0x00000006` after the reset, 2,142 lookups find no route where the model finds one |
| `reset_pin` | fail | `MGR_STATUS` reads `0x00000006` after the reset |
| `reset_sdram`, `sdram_pins` | fail | REFRESH 34 ns after `RESET[2]` asserted the SDRAM domain reset, with `CKE` high again |
| `four_state` | fail | Icarus does not compile 15 of the RTL files |

The line coverage of `rtl/` over the same run, built with `--coverage-line`
(`make coverage-tb`), is 2,332 of 2,411 lines, 96.7%, against the 90% target.
The least covered file is `fib_secded_decoder.sv` (10 of 33 lines).

## Failures and their causes

The update manager clears every table after the core reset (`MODE_CLEAR` in
`fib_update_manager.sv`) and reports the commit window open while it does, so
`MGR_STATUS` reads `0x6` instead of `0x4`. The lookup specification (section
Resets) keeps the memory contents over a core reset, so the testbench reloads
only the roots, and every lookup after the reset finds no route where the model
finds one. These mismatches are counted against `reset_core`, and the image is
loaded again before the next phase. The board reset shows the same status. The testbench loads the
whole image again after it, because the specification does not say what the
board reset keeps.

`RESET[2]` held the SDRAM domain in reset from 17,650.660 to 17,650.995 us.
The SDRAM model saw `CKE` low at one edge and then high again, and a REFRESH at
17,650.694 us, while the domain was still in reset. The controller must keep
the pins idle in reset and then wait 100 us with no command after `CKE` rises
(SDRAM controller document, section Controller). The run repeats it with seed
1, but 42 shorter runs with the reset moved across a refresh period, with and
without capture and replay before it, did not show it.

Icarus 13 rejects constructs in the host, core, port and SDRAM sources (struct
assignment patterns, packed array parameters, `automatic` in loops), so the
four-state start-up is not run.

## Planted faults

`make test-tb-planted` builds the testbench on three faulty copies of RTL files
and requires each to fail its named check.

| Fault | File | Caught by |
|---|---|---|
| fine search boundary `<=` made `<` | `fib_resolver.sv` | `lookup_results`, 138 results |
| destination bytes inverted in header extraction | `fib_port_rx.sv` | `port_keys`, every port key |
| both live-word bypass paths of the manager removed | `fib_update_manager.sv` | `state_write_bypass`, 19 live words |

Removing only the newest-write bypass path was not caught: the back-to-back
state writes of the test end with the right masks without it.

## Not checked

The egress port's busy fraction under oversubscription is reported, not
checked, because head-of-line waits in the readers leave gaps that no
derived bound excludes. Paced traffic can still meet a full egress queue for
the same reason, so admit drops there are allowed when counted exactly. The
capture record order among results of one cycle is not checked. The SDRAM and
USB timing figures of the models are the assumed ones of the unit documents.
