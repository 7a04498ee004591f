# Replay rate, capture ring wrap and the sdram reset restart

Every run below is on the working tree of `596e292` with the changes of this record, in
`BUILD=build/h_sdram` (Verilator 5.046, Yosys 0.69, nextpnr-0.11.1). The unit testbench is
`tests/unit/sdram/fib_sdram_tb.sv`, and the planted copies are in `tests/cases/sdram`.

## Replay rate

`RPL_RATE` used to be the least spacing counted from the key taken. A replay key that meets a
port key in its pipe waits a cycle, and with that rule every later key moved with it. The moves did
not stay rare. In the bench the four ports send a key every 33 or 34 cycles, and five replay keys
(100 cycles) are within a cycle of three port frames (100.8 cycles), so a key pushed back by one
port key met the next one again a few keys later. About one key in six lost a cycle (3,196
cycles over 20,000 keys), and `make test-sdram` showed 2.480 M keys/s at the reset value of 20.

Keys now fall due on a grid fixed by the take of key 0: one key in each cycle t0 + mR. A key that
waits leaves late, and the keys after it keep their due cycles. The reader keeps one due flag and
a count of the cycles since the last due, and a due that finds the flag still set is dropped and
sets `RPL_STATUS` rate missed. The catch-up is bounded to that one key. The only wait in normal
operation is one cycle, which one due absorbs, and one key keeps every window of nR cycles to
n + 1 keys, so a long stall (an sdram reset of about 101 us, for example) releases one key and then
the grid, never a burst. The register keeps its address and reset value. `doc/interface.rst`
(Capture and replay) now states the rule, and `doc/sdram.rst` (Replay) the implementation.

The `replay_rate` check of the bench requires the last of n keys to leave between (n - 1)R and
(n - 1)R + 1 core cycles after the first, with no key before its due. Key 0 anchors the grid, so the
span is (n - 1)R plus the lateness of the last key, and a whole key is held back only by a port key
in its pipe, for one cycle, because port keys in one pipe are at least 33 cycles apart. For
20,000 keys this bounds the mean to 2.5 M keys/s within 2.5 ppm. A second check
(`replay_schedule`) models the grid apart from the reader and requires `replay_valid` in every
cycle of every run to equal what the grid, the fetched key and the controller's readiness give.
`replay_stall` holds the pipes for 75 cycles after key 60, which must drop two dues, release key 61
at once and key 62 on the grid.

```
replay rate: 20000 keys in 399980 core cycles from the first to the last, 2.500000 M keys/s, 0 cycles over the schedule, 476 keys taken after their due, smallest spacing 19
pass  replay_rate        20000 keys, last 399980 cycles after the first against 399980 at RPL_RATE 20, 0 early, latest 1 cycles after its due
bandwidth window 7984.5 us: capture 5.953 Mrecords/s 95.2 MB/s, replay keys 2.500 M/s 120.0 MB/s, results 40.0 MB/s
bandwidth sdram 263.2 MB/s of 400, 131367 bursts of 16 bytes, data bus busy 65.8%
pass  replay_stall       after a 75-cycle stall: RPL_STATUS 00000004, 2 ticks dropped, 1 key closer than RPL_RATE, 0 of keys 62 to 199 off the grid of key 0
```

| Run | Reader | Keys | Core cycles, first to last key | Rate | Checks |
|---|---|---|---|---|---|
| `make test-sdram` before these changes (`+keys=1000`) | spacing from the key taken | 1,000 | not printed by that bench | 2.480 M keys/s over the bandwidth window | 43 of 43 |
| planted copy, `plant_spacing/Vfib_sdram_tb +keys=20000` | spacing from the key taken | 20,000 | 403,176 | 2.480182 M keys/s | 42 of 46 |
| `make test-sdram` (`+keys=20000`) | due grid | 20,000 | 399,980 | 2.500000 M keys/s | 46 of 46 |
| `make test-sdram-wrap` | due grid | 524,288 | 10,485,740 | 2.500000 M keys/s | 12 of 12 |

The planted copy (`tests/cases/sdram/fib_replay_reader_spacing.sv`, the reader of `596e292`) is
plant 8 of `make test-sdram-plant`, which requires it to fail `replay_rate`. There it runs 300 keys
in 6,024 cycles against 5,980 and also fails `replay_stall`, `replay_schedule` and the check that
an sdram reset in mid-run sets rate missed.

With capture and replay together the SDRAM carries 263.2 MB/s, its data pins busy in 65.8% of
cycles, against the 255 MB/s and 79% of cycles taken that `doc/sdram.rst` derives (the rest of
the 79% is turnarounds and refresh, which carry no data). Host accesses in the same window took
29.2 core cycles on average and 58 at most. At `RPL_RATE` 4 the replay saturates at 3.339 M keys/s,
315.5 MB/s in all and 78.9% busy, as before the change (`+keys=1000 +rate=4`, whose rate checks
fail as intended).

## Capture ring wrap

`make test-sdram-wrap` (outside CI) runs the bench with `+wrap +keys=524288`. After the boot it
captures the four ports at 5.95 Mpps until `CAP_COUNT` passes 2,097,152 + 4,096, with a replay of
the whole key region (524,288 keys) at `RPL_RATE` 20 beside it. Nothing is shortened or preset: the
ring is the full 32 MB region and the write pointer starts at 0 after the clear. The bench then
walks every unit of the ring from `CAP_WRPTR`, reads the two units on each side of the wrap
through the host window, checks that the first key unit after the ring is unchanged and checks
every replay result. The simulation covers 353 ms of board time in 451 s (788 us/s, 1,056 MB),
and the whole target took 7 min 35 s with the planted copy running beside it.

```
pass  wrap_count         2101268 records offered, CAP_COUNT 2101268, CAP_OVERFLOW 0, CAP_WRPTR 4116 after the wrap at 2097152
pass  wrap_ring          2097152 units hold 2097152 distinct records in order of arrival from unit 4116, 0 out of order, newest in cycle 17655822, unit 4115 from cycle 17655822
pass  wrap_window        units 1FFFFE, 1FFFFF, 000000 and 000001 read through SDR_ADDR, 0 wrong, key unit 200000 unchanged
- unit 1fffff through the window: seq 524287 of source 3, arrived in cycle 17621248
- unit 000000 through the window: seq 524288 of source 0, arrived in cycle 17621281
pass  replay_rate        524288 keys, last 10485740 cycles after the first against 10485740 at RPL_RATE 20, 0 early, latest 1 cycles after its due
12 passed, 0 failed
```

Record 2,097,151 is the last of the first pass in unit `0x1FFFFF`, record 2,097,152 overwrites unit 0,
and the ring ends up holding the newest 2,097,152 records in order of arrival from `CAP_WRPTR`. The
order check allows 4 cycles, because a record can wait in its holding register while records of up
to three later cycles go first. In the same run the replay held its grid over 524,288 keys and
0.21 s with 12,483 keys taken a cycle late.

The planted copy `tests/cases/sdram/fib_capture_intake_short_ring.sv` wraps one record early. It
runs beside the good run in the same target, which requires it to fail a wrap check:

```
FAIL  wrap_count         2101268 records offered, CAP_COUNT 2101268, CAP_OVERFLOW 0, CAP_WRPTR 4117 after the wrap at 2097152
FAIL  wrap_ring          unit 2097151 reads 00000000000000000000000000000000
FAIL  wrap_window        units 1FFFFE, 1FFFFF, 000000 and 000001 read through SDR_ADDR, 1 wrong, key unit 200000 unchanged
```

Neither run fits CI. No short form was put in CI, because the only way to reach the wrap in about
a minute is a preset of the write pointer, which the specification does not have.

## SDRAM REFRESH before the power-up wait

`runs/tb_full.md` lists the REFRESH after an sdram-domain reset as open, on the ground that the
controller was not changed. It was changed in `92a6aed`, which is older than `8db4651`, the commit
of the full-length run that the record describes. Since `92a6aed` the sdram reset clears the command
side of the controller and the `CS_N` pin register asynchronously, so no command decided after the
assertion reaches the pins. Before it, the reset reached the controller through a two-flop
synchronizer, and the controller finished its slot, so a REFRESH owed at the wrap of the refresh
counter could leave 10 to 30 ns after the assertion.

The unit bench resets the sdram domain 10 times idle, from 5 cycles before to 4 cycles after the
refresh counter wraps, 8 times under capture, replay and host traffic, and once more during a
power-up wait, with a pin monitor that allows only NOP or INHIBIT until 100 us after `CKE` is next
seen high. Plant 9 of `make test-sdram-plant` (`tests/cases/sdram/fib_sdram_subsystem_late_reset.sv`)
puts the two flip-flops back in front of the command side and must fail that monitor.

`make test-sdram-top-model` (outside CI) builds the bench with the top-level testbench's own
`tb/sdram_model.sv` on the unit's pins, told of each sdram reset within 1 ns as `tb/fib_tb.sv` tells
it, for the unit and for plant 9:

```
top_model: 47 passed, 0 failed
pass  restart            19 sdram resets, each followed by only NOP or INHIBIT and a whole initialization (5 CS_N races at the device)
pass  top_level_model    36838 commands, no error
top_model_late_reset: 43 passed, 4 failed
FAIL  reset_refresh      2 commands broke the restart rule, first: command 001 0.010 us after CKE was seen high, before the power-up wait at 1115.079 us
FAIL  reset_traffic      7 commands broke the restart rule, first: command 100 0.000 us after CKE was seen high, before the power-up wait at 1884.909 us
FAIL  top_level_model    11 errors, first: command 001 (ras, cas, we) 0.010 us after CKE rose, before the power-up wait at           1115079000
```

| Controller | Idle sweep | Under traffic | Top-level model |
|---|---|---|---|
| reset through two flip-flops (plant 9) | REFRESH 10 ns after 2 of 10 resets | WRITE, READ or ACTIVE after 7 of 8 | 11 errors |
| reset at once (this tree) | none | none | none in 36,838 commands |

The fault is therefore fixed and covered at unit level. The top-level checks would catch it
(`sdram_pins` and `reset_sdram` fail on the model's first protocol error, which a REFRESH before
the power-up wait is), but `reset_sdram_phase` asserts one reset per run at a time not tied to the
refresh counter, and the SDRAM is idle then. Only a reset within about two of the 700 cycles of
the refresh interval shows the fault, so a top-level run exercises it in roughly one run in 350,
which is how the earlier layout showed it once.

## Out-of-context timing

`make ooc-sdram` now synthesizes with `-nowidelut`, as the whole-design flow does. On seeds 1 to 4
`clk_sdram` reaches 137.46 to 143.72 MHz against 133.33 MHz and `clk` 83.14 to 90.00 MHz against
66.67 MHz, so a third of margin over 100 MHz holds. The reader of `596e292` gives the same spread,
and the seeds and paths are in `runs/ooc_sdram.md`.

## Not checked

The top-level testbench was not run. Its `replay` check (`tb/fib_tb.sv`) requires consecutive
replay keys at least `RPL_RATE` cycles apart, which the new rule gives only while no port key
meets a replay key, as in that phase now; after a wait the next key can come `RPL_RATE - 1` cycles
later. The refresh interval is checked over the 353 ms of the wrap run, not over 64 ms of
retention. The wrap run uses one seed and the nominal pin delays.
