Clocks and resets
=================

One PLL makes the internal clocks from the 25 MHz board oscillator. Each PHY receive
clock and the USB bridge clock come in on their own clock pins and form their own
domains. Every domain has its own reset, asserted asynchronously and released on an
edge of the domain's clock, and ``fib_clock_reset`` (``rtl/host``) makes all of them.
The transmit and USB domains take their ``RESET`` requests through two flip-flops of
their own clock first, so such a request asserts the reset just after an edge of that
clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Constraint
     - Logic
   * - ``clk_osc``
     - oscillator on pad A2 (``ULC_GPLL1T_IN``)
     - 25 MHz
     - ``FREQUENCY PORT``
     - PLL reference only
   * - ``clk_core``
     - PLL ``CLKOP``, VCO 500 MHz / 10
     - 50 MHz
     - ``FREQUENCY NET``
     - lookup core, register bus, update manager, bridge core side
   * - ``clk_core2x``
     - PLL ``CLKOS2``, / 5
     - 100 MHz
     - ``FREQUENCY NET``
     - read ports of the 2R1W wrappers, hit counters
   * - ``clk_tx``
     - PLL ``CLKOS``, / 4
     - 125 MHz
     - ``FREQUENCY NET``
     - RGMII transmit, egress queues
   * - ``clk_sdram``
     - PLL ``CLKOS3``, / 5
     - 100 MHz
     - ``FREQUENCY NET``
     - SDRAM controller
   * - ``clk_rx0`` to ``clk_rx3``
     - ``rgmii_rxc[3:0]`` on ``PCLKT6_0``, ``PCLKT6_1``, ``PCLKT7_0``, ``PCLKT7_1``
     - 125 MHz
     - ``FREQUENCY PORT``
     - receive MAC and header extract of each port
   * - ``clk_usb``
     - ``usb_clkout`` on ``PCLKT0_1``
     - 60 MHz
     - ``FREQUENCY PORT``
     - USB FIFO interface, command framing

The constraints are generated into ``constraints/fib_top.lpf`` from the pin plan (see
``pins.rst``). The four PLL outputs have the same coarse phase, so ``clk_core`` and
``clk_core2x`` rise together and nextpnr times every path between them as related
clocks. The upd_phase signal is a clock enable on ``clk_core`` that toggles every core
cycle and is 0 in the first cycle after the core reset, so the update manager runs on
every second core edge without a divided clock.

In the release run of ``d0c4994`` (``runs/release.md``) the committed seed 4 reaches
``clk_core`` 59.14 MHz, ``clk_core2x`` 111.76 MHz, ``clk_tx`` 152.70 MHz, ``clk_rx0`` to
``clk_rx3`` 153.54, 182.42, 158.60 and 176.34 MHz, ``clk_sdram`` 106.13 MHz and
``clk_usb`` 143.91 MHz. Each domain's reset request is checked as a reset synchronizer by
``make cdc-routed`` (``clock_crossings.rst``).

Global networks
---------------

Every clock runs on a global network. nextpnr gives one to each net driven by a
DCCA, and a net that reaches block RAM or logic pins can only have one of the first
eight of the 16, while a net that reaches only clock pins takes the lowest free one. It
gives them out one DCCA at a time: first those that it inserts itself, from the clock
with the fewest clock pins up, then those of the netlist (``fpga_wrappers.rst``, Global
buffer). The eight clocks that reach block RAM (``clk_core``, ``clk_core2x``,
``clk_tx``, ``clk_rx0`` to ``clk_rx3`` and ``clk_sdram``) take globals 0 to 7 from
nextpnr's own DCCAs, ``clk_core`` last. The USB clock (207 flip-flops, 26
distributed-RAM write clocks and 13 I/O registers, no block RAM) has a DCCA of its own
in ``fib_top`` and takes global 8. Left to nextpnr it would be promoted first, take
global 0 and leave ``clk_core`` to general routing. General routing does not suit the
USB clock either, because its skew breaks hold (up to 2.18 ns between two bridge
registers in the release run of ``3720e7b``, ``runs/release.md``). The DCCAs of the core, transmit and command resets
find none of the first eight free and are routed from the DCCA as ordinary nets.

Every release seed must show all nine clocks on global networks in its log
(``scripts/pnr/check_globals.py``, judged by the release summary). ``make
test-globals`` runs the check on four written logs and shows nextpnr's allocation on a
nine-clock design.

Crossings in the host unit
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - host commands (kind, address, data)
     - ``clk_usb``
     - ``clk_core``
     - ``fib_async_fifo``, 16 entries
   * - read data and unknown-opcode replies
     - ``clk_core``
     - ``clk_usb``
     - ``fib_async_fifo``, 16 entries
   * - bus master running
     - ``clk_core``
     - ``clk_usb``
     - two-flop synchronizer
   * - PLL lock for ``STATUS``
     - PLL
     - ``clk_core``
     - two-flop synchronizer
   * - reset requests, lock, receive clock present
     - ``clk_core`` and pins
     - every domain
     - asynchronous assertion, two-flop release in the domain
   * - transmit reset request (``RESET[1]``)
     - ``clk_core``
     - ``clk_tx``
     - two-flop synchronizer, then assertion and release in the domain
   * - USB reset request (``RESET[3]``)
     - ``clk_core``
     - ``clk_usb``
     - two-flop synchronizer, then assertion and release in the domain
   * - transmit, SDRAM and receive reset requests (board reset, PLL lock,
       ``RESET[2]``, ``RESET[4+p]``)
     - ``clk_core`` and pins
     - ``clk_tx``, ``clk_sdram``, ``clk_rx[p]``
     - reset synchronizer on ``clk_core``, then assertion and release in the domain

Resets
------

The board reset pin and the PLL lock reach every domain. A write to ``RESET``
(``0x001C``) adds one domain at a time. Each bit holds its domain's reset for 16 core
cycles (320 ns), from a flop in ``clk_core`` that only the board reset clears, so a core
reset cannot cut its own pulse short. The domain then leaves reset on the second edge
of its own clock, which gives every domain at least 19 edges in reset (the USB domain at
60 MHz). The transmit, SDRAM and receive requests are first registered by a reset
synchronizer of their own on ``clk_core``, because the board reset pin is too far from
those domains' synchronizers for one period of their clocks. These domains therefore
leave reset two core edges later than the core, and the pin reaches only ``clk_core``
and ``clk_usb`` synchronizers. In the host testbench a core reset through ``RESET`` lasts 18 core cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released on
     - Asserted by
     - Holds
   * - ``rst_board_n``
     - ``clk_core``
     - board reset, PLL unlocked
     - soft-reset hold, LEDs, PHY resets (``phy_reset_n``), MDIO master with
       ``MDIO_CMD`` and ``MDIO_STATUS``
   * - ``rst_core_n``
     - ``clk_core``
     - board reset, PLL unlocked, ``RESET[0]``
     - lookup core, update phase, register blocks, decoder, bus master, test sources,
       and the ``clk_core2x`` logic
   * - ``rst_tx_n``
     - ``clk_tx``
     - board reset and PLL unlocked through two ``clk_core`` flip-flops that assert
       at once, ``RESET[1]`` through two ``clk_tx`` flip-flops
     - transmit side of the ports
   * - ``rst_sdram_n``
     - ``clk_sdram``
     - board reset, PLL unlocked, ``RESET[2]``, through two ``clk_core`` flip-flops
       that assert at once
     - SDRAM controller
   * - ``rst_usb_n``
     - ``clk_usb``
     - board reset, PLL unlocked, ``RESET[3]`` through two ``clk_usb`` flip-flops
     - USB FIFO interface, framing, write side of the command FIFO, read side of the
       reply FIFO
   * - ``rst_usb_core_n``
     - ``clk_core``
     - board reset, PLL unlocked, ``RESET[3]``
     - read side of the command FIFO, write side of the reply FIFO
   * - ``rst_rx_n[p]``
     - ``clk_rx[p]``
     - board reset, PLL unlocked, ``RESET[4+p]``, each through two ``clk_core``
       flip-flops that assert at once
     - receive side of port ``p``

``clk_core2x`` has no reset of its own. Its logic takes ``rst_core_n``, which changes
on a core edge, and each core edge is also a ``clk_core2x`` edge. A reset of
``clk_core2x`` alone would return zero words from the node memories, and a zero word is
a valid codeword, so none is provided.

A receive clock that goes missing does not assert ``rst_rx_n``, because that reset
also clears the port's ``RX_*`` counters, which a clock loss and a core reset keep. The
port holds its receive side itself instead, from the clock monitor's verdict in
``clk_core``, and releases it once the clock has been clean for 1 ms. The hold crosses
through a two-flop synchronizer and is asserted and released on the receive clock, so
it takes effect only while that clock runs.
The monitors are reset with the core, so a core reset also holds every receive side
until the monitors report the clocks again (``doc/port.rst``).

Reset distribution
~~~~~~~~~~~~~~~~~~

The ECP5 flip-flop resets on a high LSR pin, and Yosys puts an inverter in front of
the pins of every active-low asynchronous reset. Each reset synchronizer
(``fib_reset_sync``, ``fib_port_reset_sync``, ``fib_reset_synchronizer``) therefore
holds the reset asserted high in its flip-flops and gives out the inversion as its
active-low output. The two inversions cancel when the design is flattened, so the
synchronizer's last flip-flop drives the reset pins of its loads with no LUT between.
The core and transmit resets go out on global buffers (DCCA) in the same polarity. In
the SDRAM subsystem the copy of the core reset (``link_sync``) and a copy of
``rst_sdram_n`` (``command_sync``) are synchronized asserted high and together make
the controller's stop request. The command reset that follows once the controller is
quiet is a ``clk_sdram`` flip-flop on a global buffer of its own, and a second
flip-flop with the same input resets the SDRAM pin registers.

``make reset-check`` fails when a cell other than a flip-flop or a global buffer drives
more than 20 asynchronous reset pins of the synthesized netlist, and lists each such
cell (``scripts/synth/check_reset_fanout.py``). It runs in CI after the synthesis.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

These are the effects on the host unit. The other units describe their own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - Core (``RESET[0]``)
     - ``CONTROL`` returns to ``0xF``, ``SCRATCH`` and the cycle counter to 0, and the
       update phase restarts at 0. The command and reply FIFOs keep their contents, so
       no command is lost. The ``RESET`` write is taken only after every earlier read
       has been answered, and its request leaves in the cycle of the write, so no later
       command is taken before the reset asserts. The bridge stops reading the USB
       FIFO within three ``clk_usb`` edges of the assertion (bytes read before that wait
       in the command FIFO), and resumes once the bus master runs again. The bus master
       takes its first command in the second core cycle after the release. The
       time-out records, the flag for the ``0x77`` reply and the decoder's list of
       blocks that owe a late answer are cleared. An MDIO frame goes on through the
       reset, and the first access after it sees the frame busy or its result
       (``interface.rst``, MDIO).
   * - USB (``RESET[3]``)
     - The USB reset asserts on the second or third ``clk_usb`` edge after the
       ``RESET`` write, and the core side of both FIFOs is reset at once. The USB
       interface, the framing and both FIFOs are cleared. A partly received
       command, commands not yet taken by the register bus and replies not yet sent
       are discarded. The core keeps running. The host must collect its replies before
       writing ``RESET[3]`` and send nothing more until the reset is over (1 µs is
       ample). No read is in flight when the reset asserts, because the ``RESET`` write
       waits for every earlier read.
   * - Board reset or PLL unlock
     - Every domain is reset, the PHYs are held in reset, and the host starts again
       from an empty bridge.

While a reset is asserted the logic behind it accepts nothing: the bridge drives no
FIFO strobe during its own reset, takes no byte from the FIFO while the core is in
reset, and the decoder and register blocks see no request.

USB FIFO interface timing
-------------------------

The bridge samples and drives every FIFO pin with I/O registers on ``clk_usb``. A byte
written to the FIFO is known to be taken only one cycle after its strobe, so reply
bytes go out every second cycle and a refused byte is sent again. Up to three bytes
can still arrive after the bridge decides to stop reading, so reading stops while the
four-entry command skid holds more than one command.

nextpnr does not check I/O timing. The pin timing of the bridge is budgeted in
``io_timing.rst``, where the input registers take the maximum fixed input delay to
meet the FT232H's hold window, and the data bus is driven one cycle before the first
write strobe.
