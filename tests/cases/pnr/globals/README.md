# Global network cases

Inputs of `make test-globals` for `scripts/pnr/check_globals.py`.

| Case | Expected | Origin |
|---|---|---|
| `core_in_fabric.log` | exit 1, `clk_core` off the global network | the global promotion and routing lines of nextpnr's log for seed 4 of the netlist of `07d95c7` (the line after the section, `Info: Running router2...`, written as `Info: Routing..`) |
| `good.log` | exit 0 | the same lines of nextpnr's log for seed 4 of the netlist of `862a788`, with `noglobal` on the USB clock |
| `no_section.log` | exit 2 | `good.log` without the routing lines |
| `unread_line.log` | exit 2 | `good.log` with one line of the section written in another form |

`nine_clocks.py` writes a design of nine clocks, each reaching a block RAM, with
8 to 72 flip-flops. The test places and routes it twice: without `noglobal` the
largest clock, `c8`, must be left without a global network, and with `noglobal` on the
smallest, `c0`, every other clock must get one. This is the behaviour of nextpnr that
the attribute on `usb_clkout` answers; the test fails if a nextpnr version gives out
its globals otherwise.
