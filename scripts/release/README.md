# Release run

`make release` runs every full-size item of a release from a clean checkout and ends
with one summary table. The design is synthesized once (`make synth`), and its pins are
checked on that netlist. The committed seed (`scripts/pnr/seed`) and the next three
seeds are then placed and routed side by side, four nextpnr processes of one core each,
each in its own folder `build/release/seed<N>`. As each seed finishes, `make
hold-routed` and `make cdc-routed` check its products in that folder, and the committed
seed's configuration is packed into `build/release/fib_top.bit`. Beside the four
nextpnr processes, the netlist smoke test and the full-length testbench targets run one
after another.

Each seed is routed by the route stage of `scripts/pnr/nextpnr.sh` itself, with
`PNR_SEED` set to the seed and the seed folder as the flow folder, and with
`PNR_OPTIONS` unset. Before nextpnr starts, `check_route_options.py` runs that stage
against a recorder in place of nextpnr and fails the seed unless the call takes the
seed, writes every output into the seed folder, carries no option that relaxes the flow
(`--timing-allow-fail`, `--lpf-allow-unconstrained` and the like) and differs from the
committed seed's call only in the seed and the folder. The recorded command is kept as
`nextpnr_command.txt`. `make release` refuses to start when `PNR_OPTIONS` is set.

## Pass rule

The release passes only if all of the following hold:

- the committed seed and at least one other seed are routed, end with nextpnr exit
  status 0, meet every clock's target, have every clock on a global network in their
  log (`scripts/pnr/check_globals.py`, whose output is `seed<N>/globals.log`), pass the
  hold check and have every crossing group within its bound or classified,
- the checkout is clean, the synthesis and the pin check pass and the bitstream packs,
- the netlist smoke test and every target of `RELEASE_TB_TARGETS` close with no failed
  check, and `coverage-tb` reports at least 90% of the RTL's lines.

An item that did not run, was skipped or left no closing line fails. The table is
written first, then `make release` exits non-zero if the release failed.

## Summary

`summary.md` in the release folder, also printed, has one column per seed and one row
per clock, giving the achieved frequency against the target and whether it is met, then
the worst hold slack, the hold failures and unchecked endpoints, the crossing groups
within bound or classified, the nextpnr run time and whether the seed routed. A second
table gives one line per other item, with the test counts, the bitstream size and the
coverage against 90%.

nextpnr-0.11.1 without `--timing-allow-fail` reports a clock that misses as `ERROR: Max
frequency for clock ... (FAIL at ...)` and exits with status 1, but it still writes the
report, the routed netlist and the configuration and runs the post-route script. This
was seen on a small registered multiplier constrained to 400 MHz. The figures are
therefore taken from `pnr_report.json` when the seed routed. For a seed that did not
finish, stopped at the time limit or failed in the router, they are taken from the last
`Max frequency` lines of `pnr.log` and marked as the placed estimate.

nextpnr also checks hold on the clocks it routes outside the global networks and, when
one fails, completes the route, writes its outputs and exits with status 1 after
`ERROR: Hold/min time violation` lines. A routed seed whose nextpnr exit status is not 0,
or is missing, therefore fails, with the number of `ERROR:` lines and the first of them.

## Settings

| Variable | Default | Use |
|---|---|---|
| `RELEASE_SEEDS` | the committed seed, then the first three others of 1 to 6 | seeds placed and routed, the committed one first |
| `RELEASE_TB_TARGETS` | `test-tb-full test-tb-rate coverage-tb four-state` | full-length runs after the netlist smoke test |
| `RELEASE_PNR_LIMIT` | 21600 s | a seed still running then is stopped and reported as unfinished |
| `RELEASE_SIM_JOBS` | 4 | compile jobs of the simulations (`TB_JOBS`, `NETLIST_SMOKE_JOBS`) |
| `RELEASE_PRODUCTS` | none | dry run: earlier nextpnr outputs in `seed<N>` folders, used in place of place and route |
| `RELEASE_SYNTH` | none | dry run: a synthesis folder (`fib_top.json`, `rtl.f`) used in place of `make synth` |
| `RELEASE_SKIP` | none | items not run, which then fail (`netlist-smoke`, a testbench target, `pnr`) |

At most four nextpnr processes and the simulation jobs run at once. A dry run never
passes, and its table says which products it took.

## Products

| File in `build/release` | Content |
|---|---|
| `summary.md` | the summary table and the verdict |
| `items/<item>.log`, `items/<item>.status` | output and exit status of each item |
| `tools.txt` | tool versions |
| `fib_top.bit` | bitstream of the committed seed |
| `seed<N>/` | nextpnr outputs, `pnr.time`, `pnr.status`, `options.log`, `nextpnr_command.txt` |
| `seed<N>/hold/`, `seed<N>/cdc/` | `make hold-routed` and `make cdc-routed` results, with their logs and exit status beside them |

## Tests

`make test-release` (in CI) runs the summary on a written release folder
(`tests/cases/release/summary_base`) and on variants that replace or remove some of its
files, and runs the route option check on four small route scripts. The summary must
pass the base and the case where only one other seed passes while one did not finish,
and must fail on a committed seed that misses a clock or hold, on no other passing seed,
on coverage under 90%, on a testbench log without a closing line and on a bitstream that
did not pack. The option check must fail on a script that ignores the seed, adds
`--timing-allow-fail` or changes another option with the seed.

The release flow was run dry on copies of the products of runs V, X and W and of the
unfinished run Y (seeds 1, 2, 3 and 4, `runs/full_pnr.md`), with the synthesis they came
from and the simulations skipped, on the working tree of `596e292`. It was also run with
a stand-in for nextpnr that copies those products, and a time limit of 30 s, which
stopped seed 4 and reported it as unfinished.
