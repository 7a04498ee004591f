# canvasback-fib

FPGA prototype of a spine switch ASIC's forwarding-lookup subsystem on an
LFE5U-85F-7 in CABGA554: four tree-bitmap trie pipes with weighted ECMP resolution,
four gigabit RGMII ports, SDRAM capture and replay, an on-chip key generator and a USB
FIFO host bridge, with the core clocked at 50 MHz.

## Build and test

The test command is

    make ci

It lints every RTL file with Verilator, runs the reference-model tests and the unit
testbenches, synthesizes the whole design with Yosys (`synth_ecp5`) and packs it for
the device with nextpnr-ecp5. `.ci/run` installs the Debian packages it needs, checks
that the EDA tools of the machine image (Yosys with `read_slang`, nextpnr-ecp5,
ecppack, Verilator, Icarus) are present, and runs `make ci`.

Full-size runs are outside CI:

    make model       # Murphi models (rumur)
    make pnr         # full-design place and route
    make bitstream

`build/` holds every product and may be a link to a cache folder.

## Documents

- `doc/lookup_spec.rst`: lookup specification
- `doc/interface.rst`: host protocol and register map
- `doc/design_review.rst`: review findings and the tests that cover them

## Status

Work in progress. The known issues below list what is open.

## Known issues
