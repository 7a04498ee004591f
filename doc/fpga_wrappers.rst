FPGA wrapper library
====================

The lookup core is written as ASIC RTL and reaches the fabric only through the
modules in ``rtl/fpga``. Each module that instantiates an ECP5 primitive selects
it under ```ifdef SYNTHESIS`` and otherwise uses a behavioral model of the same
cycle timing, so Verilator and Icarus run the same RTL that is built. Synthesis
reads ``rtl/fpga/fib_ecp5_cells.sv`` ahead of the RTL. It declares the
primitives as blackboxes so that ``read_slang`` keeps their parameters, and
``synth_ecp5`` then replaces them with its own cells.

All clocks named here come from ``fib_pll``. ``clk_core`` and ``clk_core2x``
rise together, and a clk2x edge between two core edges is called a mid edge
below.

Memory macros
-------------

``fib_mem_2r1w`` and ``fib_mem_1r1w`` are the FPGA builds of the switch's SRAM
macros. ``fib_sram_2r1w_model`` and ``fib_sram_1r1w_model`` in ``rtl/asic/lib``
are the behavioral macro models with the same ports and timing.

.. list-table:: fib_mem_2r1w #(DEPTH, WIDTH), fib_sram_2r1w_model #(DEPTH, WIDTH)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - clk_core, every port is sampled on its rising edge
   * - clk2x
     - in
     - 1
     - clk_core2x, used by the FPGA build only
   * - rd_en_a, rd_en_b
     - in
     - 1
     - read request of port A or B
   * - rd_addr_a, rd_addr_b
     - in
     - log2(DEPTH)
     - read address
   * - rd_data_a, rd_data_b
     - out
     - WIDTH
     - read word, from a register
   * - wr_en
     - in
     - 1
     - write request
   * - wr_addr
     - in
     - log2(DEPTH)
     - write address
   * - wr_data
     - in
     - WIDTH
     - write word

``fib_mem_1r1w`` and ``fib_sram_1r1w_model`` have one read port (``rd_en``,
``rd_addr``, ``rd_data``) and no ``clk2x``. DEPTH must be a power of two.

Both macros follow one set of rules, in the model and in the FPGA build alike:

* A read sampled at core edge n loads ``rd_data`` at edge n+2, where it is held
  until the next read of that port has loaded it. With ``rd_en`` low the port's
  ``rd_data`` keeps its value.
* A write is sampled at core edge n.
* A read and a write sampled at the same edge to one address return the word
  as it was before the write. A read sampled at edge n+1 or later returns the
  new word.
* The contents are zero after configuration, and so are both ``rd_data``
  registers. The ASIC gives no such guarantee, so software writes every word it
  reads.

The FPGA 2R1W build runs the block RAM read port on clk2x and serves both read
ports in one core cycle. Every step of a read sampled at core edge n, and of a
write sampled at the same edge, is listed below in core cycles.

.. list-table:: 2R1W schedule
   :header-rows: 1

   * - Edge
     - Clock
     - Step
   * - n
     - clk rising
     - addresses, enables and write registered
   * - n+0.25
     - clk2x falling
     - core toggle sampled for the half select
   * - n+0.5
     - clk2x rising
     - port A read from its core register, port B address copied into a clk2x register
   * - n+0.75
     - clk2x falling
     - write address, data and strobe copied into falling-edge clk2x registers
   * - n+1
     - clk2x rising
     - port B read, port A word in the block's output register
   * - n+1.25
     - clk2x falling
     - write into the block
   * - n+1.5
     - clk2x rising
     - port A word held, port B word in the output register
   * - n+2
     - clk rising
     - both words loaded into ``rd_data_a`` and ``rd_data_b``

The write lands after both reads of its own cycle and before both reads of the
next, which gives the collision rule without relying on a block's behaviour
when a read and a write meet on one edge. The half select ``second_half`` is
rebuilt on every clk2x edge from a clk_core toggle sampled on falling clk2x
edges, so clk2x logic needs no reset and recovers within two clk2x cycles from
any upset.

Every value that crosses between the two clocks is taken over on an edge at
least half a clk2x cycle away from the edge that changes it, with one
exception: the port B word goes from the block's output register to
``rd_data_b`` on the core edge on which the output register loads the next port
A word. That path is a same-edge hold path between the two clock trees, and
its margin is recorded in the gating run. In simulation the 2R1W build stops
with ``$fatal`` if the half select is ever low at a core edge, because the
crossing check relies on it.

The falling-edge write registers have no enable, so synthesis can share them
between the wrappers that one write bus feeds. They therefore also load at
n+0.25, half a clk2x cycle after the core edge, but the strobe of the n+1.25
write is taken at n+0.75 and the n+0.75 load replaces that word, so the load at
n+0.25 never reaches the block and its path is false. In simulation every
slice stops with ``$fatal`` if a write is applied with a word other than the
one taken over at n+0.75, and a copy with the strobe armed in the wrong half
stops there.

The 1R1W build runs on clk only. The block reads at edge n+1 from the
registered address and loads its output register at n+2. The write is held
one more cycle and lands on the falling edge n+1.5.

Block geometry
~~~~~~~~~~~~~~

Both builds use DP16KD blocks with the output register on. The aspect ratio
is chosen for the fewest blocks and, among equal counts, the fewest depth
slices. The 36-bit ratio is the pseudo dual port mode.

.. list-table:: Blocks per macro
   :header-rows: 1

   * - Memory
     - Depth x width
     - Block ratio
     - Blocks
   * - node, level 2 and 9 to 16; live table
     - 512 x 72
     - 512 x 36
     - 2
   * - node, levels 3 to 8
     - 1,024 x 72
     - 1,024 x 18
     - 4
   * - result array
     - 4,096 x 18
     - 2,048 x 9
     - 4
   * - group table
     - 512 x 144
     - 512 x 36
     - 4
   * - fine-row table
     - 512 x 108
     - 512 x 36
     - 3
   * - member-port table (1R1W)
     - 4,096 x 2
     - 4,096 x 4
     - 1

``fib_ebr_block #(WIDTH, RISING_WRITE)`` is the single block behind both builds.
Its write port samples on the falling edge of ``write_clock``, or on the rising edge
when ``RISING_WRITE`` is set, and its read port and output register on the rising
edge of ``read_clock``. The 1R1W and 2R1W wrappers use the falling edge, and the
port FIFOs the rising edge.

Clock enables
-------------

.. list-table:: fib_clock_gate
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - clock of the ASIC cell, unused in the FPGA
   * - enable
     - in
     - gate enable
   * - scan_enable
     - in
     - scan enable
   * - clk_enable
     - out
     - ``enable | scan_enable``, used as the clock enable of the registers behind the gate

.. list-table:: fib_update_phase
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - clk_core
   * - rst_n
     - in
     - core reset
   * - upd_phase
     - out
     - low in the first cycle after reset, then inverted on every core edge

Synchronizers
-------------

.. list-table:: fib_synchronizer #(WIDTH, STAGES, RESET_VALUE)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - destination clock
   * - rst_n
     - in
     - destination reset, asynchronous, output goes to RESET_VALUE
   * - data_in
     - in
     - source signal, at most one bit changing at a time
   * - data_out
     - out
     - ``data_in`` after STAGES (at least 2) destination edges

.. list-table:: fib_reset_synchronizer #(STAGES)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - clock of the domain
   * - async_rst_n
     - in
     - reset request, any time
   * - rst_n
     - out
     - low as soon as ``async_rst_n`` is low, high on the STAGES-th rising edge after it rises

Global buffer
-------------

``fib_global_buffer`` is a DCCA with its enable tied on, and a wire in
simulation. ``fib_top`` puts the USB clock through one (``usb_clock``),
``fib_clock_reset`` the synchronized core and transmit resets, active high,
and the SDRAM subsystem its command reset. The
inversion back to ``rst_core_n`` and ``rst_tx_n`` after the buffer is absorbed
by the flip-flops' reset polarity, so the DCCA output drives the reset pins
directly (6,043 reset pins for the core reset and 4,216 for the transmit reset in the netlist of
``07d95c7``).

nextpnr gives a DCCA net that reaches block RAM or logic pins only one of the
first eight of the 16 global networks, and a net that reaches only clock pins
the lowest free one. It gives them out one DCCA at a time, the DCCAs it inserts
itself (from the smallest clock up) before those of the netlist. The eight
clocks other than the USB clock reach block RAM and take all eight. Left to
nextpnr, the USB clock (no block RAM) would come first and take global 0, and
the largest clock, ``clk_core``, would be left to general routing. With its own
DCCA in the netlist it comes after the eight and takes global 8. The resets
reach logic pins and find none of the first eight free, so each is routed from
its DCCA as an ordinary net, which ``scripts/pnr/check_globals.py`` reports for
every routed run (``make test-globals`` shows the allocation on a nine-clock
design).

.. list-table:: fib_global_buffer
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - in
     - in
     - any fabric signal
   * - out
     - out
     - ``in`` through the DCCA

Asynchronous FIFO
-----------------

``fib_async_fifo #(WIDTH, DEPTH, BLOCK_RAM)`` passes words between two clocks
with gray-coded pointers through two-flop synchronizers. ``rd_data`` shows the
head word while ``rd_empty`` is low, and ``rd_en`` takes it. The storage is LUT
RAM unless BLOCK_RAM is set, and DEPTH is a power of two. The FIFO holds
DEPTH + 1 words, DEPTH in the storage and one in the read register.

.. list-table:: fib_async_fifo
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - wr_clk, wr_rst_n
     - in
     - write clock and reset
   * - wr_en, wr_data
     - in
     - write request and word, taken when ``wr_full`` is low
   * - wr_full
     - out
     - no room, and high during the write-side reset
   * - rd_clk, rd_rst_n
     - in
     - read clock and reset
   * - rd_en
     - in
     - takes the head word
   * - rd_data
     - out
     - head word
   * - rd_empty
     - out
     - no word, and high during the read-side reset

A reset of either side alone leaves the pointers of the two sides
inconsistent, so both resets must be asserted together and held for at least
three edges of each clock. The first write after the reset ends is taken.

PLL
---

``fib_pll #(SDRAM_PHASE)`` wraps one EHXPLLL with a 500 MHz VCO from the 25 MHz
oscillator and feedback from CLKOP.

.. list-table:: fib_pll
   :header-rows: 1

   * - Port
     - Dir
     - Output
     - Frequency
     - Divider
   * - clk_osc
     - in
     - CLKI
     - 25 MHz
     - 1
   * - clk_core
     - out
     - CLKOP
     - 50 MHz
     - 10
   * - clk_core2x
     - out
     - CLKOS2
     - 100 MHz
     - 5
   * - clk_tx
     - out
     - CLKOS
     - 125 MHz
     - 4
   * - clk_sdram
     - out
     - CLKOS3
     - 100 MHz
     - 5
   * - locked
     - out
     - LOCK
     -
     -

All outputs have the same coarse phase count, which the settings of the open
tools take as rising together. SDRAM_PHASE shifts clk_sdram in degrees, rounded
to steps of one eighth of a VCO cycle (9 degrees). The alignment of clk_core
and clk_core2x is an assumption of the open tools and must be measured on the
board, because nextpnr neither models the PLL phases nor relates its outputs
for timing.

The simulation model measures the oscillator period between its first two
rising edges, raises ``locked`` after 16 oscillator edges and then starts all
four clocks at once, clk_sdram delayed by its phase. It runs free after that
and does not follow later drift of ``clk_osc``.

Delay line
----------

``fib_delay_line #(WIDTH, DELAY)`` holds a word for a fixed number of core
cycles. The word on ``in`` in cycle ``c`` is on ``out`` in cycle ``c + DELAY``.
It is written every cycle and has neither enable nor reset. The FPGA build of a
line of six words or more is a circular buffer of 16 words (DELAY up to 16) or
32 words (DELAY 17 to 32) in distributed RAM, written at a free-running pointer
and read DELAY words behind it. ``synth_ecp5`` maps it to one
``TRELLIS_DPR16X4`` per four bits and per 16 words, and its only flip-flops are
the pointer. The read is asynchronous, so ``out`` is combinational from the
pointer register through the RAM, and the consumer registers it. A line of one
to five words is a shift register of flip-flops, because each
``TRELLIS_DPR16X4`` takes six LUT sites (four RAM LUTs and two for the write
port) and the placed design uses a larger share of its LUT sites than of its
flip-flops (82% against 71%). The pointer has a power-up value of zero instead of a
reset, so a four-state simulation shows known words after DELAY cycles.
``fib_delay_line_model`` in ``rtl/asic/lib`` is the ASIC model, a shift
register with the same ports.

.. list-table:: fib_delay_line #(WIDTH, DELAY), fib_delay_line_model #(WIDTH, DELAY)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - clk_core
   * - in
     - in
     - WIDTH
     - word written at the end of the cycle
   * - out
     - out
     - WIDTH
     - word of DELAY cycles earlier, 1 <= DELAY <= 32

``make test-delay-line`` compares the FPGA build and the model with a
reference queue under Verilator and Icarus at nine widths and delays, among
them 1, 16, 17 and 32, and checks the cell counts of ``synth_ecp5`` at four
sizes. ``make test-delay-line-planted`` moves the read one word early and must
fail.

I/O cells
---------

.. list-table:: fib_ddr_input #(WIDTH), IDDRX1F per bit
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - capture clock
   * - pad
     - in
     - top-level input pins
   * - data_rise
     - out
     - pad at the previous rising edge
   * - data_fall
     - out
     - pad at the falling edge after that rising edge

.. list-table:: fib_ddr_output #(WIDTH), ODDRX1F per bit
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - launch clock
   * - data_rise
     - in
     - on the pad while clk is high in the next cycle
   * - data_fall
     - in
     - on the pad while clk is low in the next cycle
   * - pad
     - out
     - top-level output pins

Both words of a DDR cell change on the rising edge. The models give one cycle
of latency through each cell. That the primitives pair the edges in the same
way is assumed from the Lattice documentation and must be confirmed on the
board.

.. list-table:: fib_io_in #(WIDTH), fib_io_out #(WIDTH, RESET_VALUE), fib_io_inout #(WIDTH)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - clk
     - in
     - pad clock
   * - rst_n
     - in
     - (out and inout) asynchronous reset
   * - pad
     - in, out, inout
     - top-level pins
   * - d
     - in
     - (out and inout) word for the pad, one edge later
   * - oe
     - in
     - (inout) drive the pad from the next edge on
   * - q
     - out
     - (in and inout) pad sampled at the last edge

The data flip-flops carry ``syn_useioff`` and nextpnr packs them into the pad's
IOLOGIC. ``fib_io_out`` shows RESET_VALUE on the pad during reset.
``fib_io_inout`` releases the pad during reset. Its output and input flip-flops
have no reset, because they share the IOLOGIC's single set/reset, and its
tristate register stays in the fabric, because nextpnr does not pack it.

Verification
------------

``make test-fpga`` lints every module, runs the memory, wrapper and FIFO
testbenches under Verilator and Icarus, plants faults in copies of the
memories, synthesizes each memory geometry and the FIFOs to count blocks,
packs the I/O cells, and checks the crossing check on written good and bad
cases. The memory testbench compares both builds and the models against a
shadow array with reads and writes crowded onto a few addresses. The
clk_core and clk_core2x crossings of one pipe pair's memories are timed by
``make gating-run``, recorded in ``runs/gating_run.md``.
