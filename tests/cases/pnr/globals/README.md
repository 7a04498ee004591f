# Global network cases

Inputs of `make test-globals`. The logs are read by `scripts/pnr/check_globals.py`,
and `nine_clocks.py` checks nextpnr's own allocation on a small design.

## Logs

| Case | Expected | Origin |
|---|---|---|
| `good.log` | exit 0 | the global promotion and routing lines of nextpnr's log for seed 4 of the release run of `a84acd7`, in which the USB clock has its own DCCA (`usb_clock` on global 8, the other eight clocks on 0 to 7) |
| `no_section.log` | exit 2 | `good.log` without the routing lines |
| `unread_line.log` | exit 2 | `good.log` with one line of the section written in another form |
| `core_in_fabric.log` | exit 1, `clk_core` and `clk_usb` off the global network | the same lines of nextpnr's log for seed 4 of the netlist of `07d95c7` (the line after the section, `Info: Running router2...`, written as `Info: Routing..`) |

## Nine-clock design

`nine_clocks.py write` produces a design of nine clocks, in which `cN` drives
8 * (N + 1) flip-flops, so `c8` is the largest. Clocks `c1` to `c8` each reach a
block RAM. The test places and routes three variants with seed 1, and
`nine_clocks.py check` requires exactly the globals below. A clock put on any
other global, or on one that is not listed, fails the variant.

| Variant | `c0` reaches | DCCA on `c0` | Globals | Without a global |
|---|---|---|---|---|
| `plain` | a block RAM | inserted by nextpnr | `c0` to `c7` on 0 to 7 | `c8` |
| `buffered` | flip-flops and a distributed RAM | `fib_global_buffer` (net `c0_buffered`) | `c1` to `c8` on 0 to 7, `c0_buffered` on 8 | none |
| `unbuffered` | flip-flops and a distributed RAM | inserted by nextpnr | `c0` to `c7` on 0 to 7 | `c8` |

nextpnr 0.11.1 routes the DCCAs that it inserts before those of the netlist, from
the smallest clock up. A net that reaches a block RAM clock pin can only take
one of globals 0 to 7, and a net that reaches only flip-flop, distributed RAM
and I/O logic clock pins takes the lowest free one. In the `unbuffered` variant
`c0` reaches no block RAM, yet its inserted DCCA is still routed first and takes
global 0, so `c8` is left on general routing as in `plain`. Only a DCCA in the
netlist puts `c0` behind the eight block RAM clocks, which is what the
`buffered` variant shows and what `usb_clock_buffer` does for `usb_clkout` in
`rtl/top/fib_top.sv`. The test fails if a nextpnr version gives out its globals
otherwise.
