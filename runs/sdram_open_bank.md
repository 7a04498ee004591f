# SDRAM banks through held resets

A reset that came between an ACTIVE and its READ or WRITE with auto precharge blocked the
access. `rst_sdram_n` forced the `CS_N` pin register to INHIBIT at once, the copy of the
core reset reset the other pin registers, and the command side followed two edges later
with `CKE` low. The controller then gave no command for as long as the reset was held, and
the restart's PRECHARGE ALL, 10 cycles after `CKE` rose, closed the bank only after the
whole hold. One `RESET` write (16 core cycles) kept a bank open for at most 0.52 us, but
a board reset held on its pin, or `RESET[2]` written again before its hold ended, kept it
open past the 100 us of tRAS (max).

From `07d95c7` the core reset copy and `rst_sdram_n` reach the controller only as a stop
request on `clk_sdram`. The controller starts no ACTIVE or REFRESH from the edge after
the request, lets the slot in progress give its access with auto precharge, its burst,
its bank recovery and its data, and only then asserts `command_reset`, which resets the
command side and the pin registers just after a `clk_sdram` edge (`doc/sdram.rst`,
Resets). Nothing taken is cut, so the re-write of cut queue writes and the replay fetch
rewind were removed.

## Runs

`make test-sdram-open-bank` holds each reset, asserted a few nanoseconds after the
`clk_sdram` edge that puts an ACTIVE on the pins, under capture and replay at `RPL_RATE`
20, and both SDRAM models time every bank from its ACTIVE to the start of its precharge.
The old RTL is `f39dd7d` with the new bench (only the probes of `stop` and `quiet`
renamed to `command_reset`, which that RTL has); the new RTL is `07d95c7`.

| Reset | Asserted after the ACTIVE edge | Hold | Longest ACTIVE to precharge, `f39dd7d` | `07d95c7` |
|---|---|---|---|---|
| sdram reset | 7.0 ns | 150 us | 150.15 us | 0.064 us |
| sdram reset written again every 15 core cycles | 6.8 ns | 120 us | 120.45 us | 0.064 us |
| core reset | 2.5 ns | 150 us | 150.15 us | 0.060 us |
| board reset | 7.0 ns | 150 us | 150.17 us | 0.064 us |

On `f39dd7d` the device-model build gave 19 passed and 11 failed, the build with the
top-level model as well 22 passed and 14 failed, with every held reset failing tRAS (max)
in the device model. The top-level model, which samples 4 ns after each edge, failed
only the held core reset, because in the other cases `CS_N` was already forced when it
sampled the ACTIVE. On `07d95c7` the two builds pass 30 of 30 and 36 of 36:

```
sim: pass  open_bank_held     sdram reset held 150 us: every bank closed within 100 us of its ACTIVE, longest 0.064 us
sim: pass  open_bank_held     core reset held 150 us: every bank closed within 100 us of its ACTIVE, longest 0.060 us
sim: pass  open_bank_held     board reset held 150 us: every bank closed within 100 us of its ACTIVE, longest 0.064 us
sim: pass  open_bank_held     1016 capture and result units written at the pins for 716 records and 300 results, 0 written twice
```

Other unit runs at `07d95c7`: `make test-sdram` 49 of 49 (`CKE` low at most 13 edges
after `stop`, results refused from 4.00 core cycles after an sdram reset), `make
test-sdram-plant` 13 of 13, `make test-sdram-top-model` 2 of 2, `make test-sdram-wrap`
14 of 14, `make coverage-sdram` 433 of 434 lines, `make pack-check` passed.

## Checks seen to fail

Throwaway copies of the controller, built outside the tree, each failed the checks
meant for them: `stop` delayed four edges (restart window and `refuse_delay`, 6.00 core
cycles), `quiet` raised without waiting for the slot (work unfinished at `quiet`, and the
top-level model's "bank open when CKE fell"), `!stopping` removed from `activate`
(restart window), and `quiet` held six cycles after the slot ends (`CKE fell 18 edges
after stop rose, 14 allowed` and the top-level model's `CKE still high 173.0 ns after the
restart notice`). The four-state rule of `tb/fib_tb_x.sv` failed on a wrong bound, a
forced `CKE`, a forced ACTIVE, a bank left open and an unknown bank address
(`scripts/xstate/README.md`).

## Not checked

A clock stopped inside a slot, as a PLL out of lock may do, is not simulated. The bank of
that slot is closed by the restart's PRECHARGE ALL, within the outage plus about 0.1 us.
The longest stop case, a read slot begun in the cycle of the request, is reached by the
unit bench (13 edges) but not by the four-state run, whose reset falls on a write slot.
