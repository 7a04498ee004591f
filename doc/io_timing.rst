External interface timing
=========================

Every data, strobe and clock pin of the USB bridge, the four RGMII ports and
the SDRAM is registered in its I/O cell, so each external path runs from a
register in the pad's IOLOGIC through the pad buffer and the board to the other
device, or back. These registers are clocked through the primary clock
network, by the other device's clock for the bridge and the receive ports and
by PLL outputs for the transmit ports and the SDRAM. The PHY management pins
are registered on ``clk_core`` and budgeted against clause 22 below. The PHY
resets and interrupts and the LEDs are static and have no budget.

nextpnr checks none of these paths. It times no I/O cell against its pins, and
its primary clock network has no delay. The budgets below therefore add up the
cell figures of the Trellis timing database for speed grade 7
(``/usr/local/share/trellis/database/ECP5/timing/speed_7``), the routed delays
of a placed and routed run where a path runs through the fabric to a pad, the
figures of the external devices and of the board, and the figures that neither
tool gives. Every assumed figure is marked (A). The figures and the margin of
every path are kept in ``tests/cases/io/budgets.json``, from which ``make
test-io`` recomputes the margins given here.

Method
------

FPGA figures have a fast and a slow value, the first and last of the three
values that the database gives. A margin is worked out at the fast and at the
slow corner, with every FPGA figure at that corner, and the smaller result is
the margin. Within a corner a path that should arrive late is taken 5% longer
and one that should arrive early 5% shorter, for on-chip variation between the
two paths. Setup and hold times are not scaled. Figures of the other devices
and of the board are taken at whichever end of their range is worse. All times
are in nanoseconds.

.. list-table:: FPGA figures
   :header-rows: 1

   * - Figure
     - Fast
     - Slow
     - Source
   * - LVCMOS33 input buffer, pad to IOLOGIC
     - 0.956
     - 1.055
     - database, ``PIO:IOTYPE=LVCMOS33`` PAD to PADDI
   * - LVCMOS33 output buffer
     - 1.903
     - 2.433
     - database, PADDO to PAD
   * - LVCMOS33 output enable to pad
     - 2.158
     - 2.783
     - database, PADDT to PAD
   * - LVCMOS25 input buffer
     - 0.857
     - 0.940
     - database, ``PIO:IOTYPE=LVCMOS25`` PAD to PADDI
   * - LVCMOS25 output buffer
     - 1.841
     - 1.844
     - database, PADDO to PAD
   * - LVCMOS25 output enable to pad
     - 1.792
     - 2.050
     - database, PADDT to PAD
   * - input register setup, hold
     - 0.378, 0.285
     - 0.378, 0.285
     - database, ``IOLOGIC:MODE=IREG``
   * - output register clock to output
     - 1.109
     - 1.109
     - database, ``IOLOGIC:MODE=OREG``
   * - IDDRX1F setup, hold
     - 0.353, 0.215
     - 0.353, 0.215
     - database, rising edge; the falling edge is taken to need the same (A)
   * - ODDRX1F clock to output
     - 0.861
     - 0.865
     - database
   * - bus enable of ``usb_data``, ``clk_usb`` edge at its register to the
       tristate input of the earliest pin
     - 2.322
     - 2.467
     - release seed 4, ``usb.enable_arrival.early`` (see Routed figures)
   * - the same, latest pin
     - 3.364
     - 3.509
     - release seed 4, ``usb.enable_arrival.late``
   * - primary clock network, from the clock input buffer or PLL output to an I/O register (A)
     - 1.0
     - 2.2
     - neither tool has a figure (see Routed figures)
   * - DELAYG step (A)
     - 0.020
     - 0.030
     - 25 ps nominal
   * - PLL phase step of ``CLKOS3``
     - 0.25
     - 0.25
     - an eighth of the 2 ns VCO cycle of ``fib_pll``

The database's buffer figures are taken to hold for the default drive and slew
rate, which the LPF leaves in place (A).

USB FIFO bridge
---------------

The FT232H drives ``CLKOUT`` at 60 MHz (16.667 ns) into ``usb_clkout`` on
``PCLKT0_1``. It launches ``RXF#``, ``TXE#`` and read data on a rising edge
and samples ``RD#``, ``WR#``, ``OE#`` and write data on a rising edge. The
bridge registers every pin in its IOLOGIC on ``clk_usb``, so each path is
launched at edge n and captured at edge n+1. ``SIWU#`` is held high.

.. list-table:: Bridge and board figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``CLKOUT`` to ``RXF#``, ``TXE#`` and read data (A)
     - 1.0 to 7.15
     - FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC datasheet,
       FT245 synchronous FIFO interface mode timing
   * - ``RD#``, ``WR#``, ``OE#`` and write data setup, hold (A)
     - 8.0, 0
     - as above
   * - ``OE#`` low to data driven (A)
     - 0 to 7.15
     - as above, OE# to read data, taken to start at the ``OE#`` edge
   * - ``OE#`` high to data released (A)
     - up to 7.15
     - not given by the datasheet, taken equal to OE# to read data
   * - board trace, any signal (A)
     - 0.1 to 0.5
     -

.. list-table:: USB margins
   :header-rows: 1

   * - Path
     - Launch, capture
     - Fast
     - Slow
   * - ``RXF#``, ``TXE#``, data in, setup
     - FT232H edge n, IOLOGIC edge n+1
     - 6.93
     - 6.72
   * - ``RXF#``, ``TXE#``, data in, hold
     - FT232H edge n+1, IOLOGIC edge n+1
     - 1.58
     - 1.52
   * - ``RD#``, ``WR#``, ``OE#``, data out, setup
     - IOLOGIC edge n, FT232H edge n+1
     - 2.45
     - 0.53
   * - ``RD#``, ``WR#``, ``OE#``, data out, hold
     - IOLOGIC edge n, FT232H edge n
     - 4.92
     - 6.66
   * - first write byte, bus enable to the FT232H's setup
     - fabric edge n, FT232H edge n+2
     - 16.48
     - 14.31
   * - bridge releases the bus before the FT232H drives it
     - release at edge n, ``OE#`` low at edge n+1
     - 13.33
     - 12.90
   * - FT232H releases the bus before the bridge drives it
     - ``OE#`` high at edge n, drive at edge n+1
     - 9.01
     - 9.06

The clock reaches the input registers 2.0 to 3.9 ns after ``CLKOUT`` leaves
the FT232H, through the board, the input buffer and the clock network, while
the FT232H may change its outputs 1.0 ns after that edge. A register without
a delay would take the new value, with a hold margin of -2.10 ns. Every input
therefore passes the IOLOGIC's fixed delay (``DELAYG``) set to its longest, 127
taps (``INPUT_DELAY_TAPS`` of ``fib_usb_fifo_port``), which adds 2.4 to 4.0 ns.
The setup margin covers the delay even at 50 ps a tap.

The bus enable of the data pins comes from a fabric register, because nextpnr
cannot pack the tristate register into the IOLOGIC (``fib_io_inout``). In seed 4
of the release run of ``a132a2f`` one flip-flop reached the eight tristate inputs
through two route-through LUTs, and in seed 4 of the release run of ``d0c4994``
(``runs/release.md``) one flip-flop reaches them as well. Its arrival is taken from the
run. It holds the eight ``release_pad`` bits of the data pins, which Yosys merges into
one and names after the logic in front of it
(``host.bridge.usb_port.state_LUT4_A_Z_TRELLIS_FF_DI``). Enabled in the
cycle of the ``WR#`` strobe, the bus would leave one period less than the
first write byte's margin for the FT232H's 8 ns setup, -2.60 ns. The bridge
therefore drives the bus one cycle ahead of the first strobe after each
turnaround (state ``TX_OPEN``), so that path has two cycles. Later bytes
change with ``WR#`` through the output registers. The output setup of 0.53 ns
is the thinnest USB margin and rests on the assumed clock network.

RGMII receive
-------------

Each PHY delays its 125 MHz receive clock by its internal delay, so ``RXC``
reaches its ``PCLKT`` pin 1.5 to 2.0 ns after the data changes. ``IDDRX1F``
captures ``RXD`` and ``RX_CTL`` on both edges of ``clk_rx``. The clock
network then adds 1.0 to 2.2 ns more, which would put the sampling edge
at or past the next data change. ``fib_ddr_input`` delays each data bit by 61
taps (``DELAY_TAPS``) to bring the edge back into the middle of the window.

.. list-table:: PHY and board figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - shorter half of the clock (A)
     - 3.6 (45% of 8 ns)
     - Reduced Gigabit Media Independent Interface (RGMII) version 2.0,
       Timing Specifics, Duty_G
   * - data against clock at the PHY's output before its delay, TskewT (A)
     - -0.5 to 0.5
     - RGMII version 2.0, Timing Specifics
   * - PHY receive clock delay (A)
     - 1.5 to 2.0
     - typical PHY
   * - board mismatch between ``RXC`` and its data (A)
     - -0.1 to 0.1
     -

.. list-table:: RGMII receive margins, rising and falling edge alike
   :header-rows: 1

   * - Check
     - Launch, capture
     - Fast
     - Slow
   * - setup
     - PHY edge n, IDDRX1F edge n
     - 0.13
     - 0.62
   * - hold
     - PHY edge n+1, IDDRX1F edge n
     - 0.81
     - 0.12

Without the delay the hold margin is -1.62 ns. On these figures every tap
moves 0.02 to 0.03 ns from setup to hold, and counts from 57 to 67 leave both
positive. The window rests on the assumed clock network and tap step, so
the count must be confirmed on the board.

The delay is a ``DELAYF`` set by the port's ``RX_DELAY`` register, 61 taps after a
core reset, and the sweep of ``interface.rst`` tries every count from 0 to 127. Against
61 taps that moves the sampling point 61 taps (1.22 to 1.83 ns) toward hold and 66
taps (1.32 to 1.98 ns) toward setup. Within one corner the worst-case window is as wide
as the sum of the two margins at 61 taps, 0.94 ns fast and 0.74 ns slow, or 47 and 24
taps, so the sweep finds both edges unless the actual delays differ from the budget by
more than about 1.2 ns. The clock network taken at nextpnr's 0.25 ns (see Routed
figures) would move the window 28 to 95 taps lower, so its hold edge can lie below 0,
and the sweep then finds the setup edge alone. The simulation models of the cell (``fib_ddr_input`` and the
netlist smoke test's cell models) delay by 25 ps a tap.

RGMII transmit
--------------

``TXC`` leaves through ``fib_ddr_output`` with a 1 on the rising half and a 0
on the falling half of ``clk_tx``, beside ``TXD`` and ``TX_CTL`` on the same
clock, so clock and data leave the pins edge aligned. The database shows both
paths through the same cells (ODDRX1F 0.861 to 0.865, LVCMOS25 output buffer
1.841 to 1.844), so only the skew between the pins remains. Data launched by ``clk_tx`` edge n is sampled by the PHY on the same ``TXC``
edge after the PHY's internal delay. The PHY then sees the data as a receiver
without delay would after a board delay of that size, which RGMII version 2.0
allows from 1.0 to 2.6 ns (TskewR, Timing Specifics).

.. list-table:: RGMII transmit figures and margins
   :header-rows: 1

   * - Term
     - Value
   * - ``TXC`` against ``TXD`` and ``TX_CTL`` at the FPGA pins (A)
     - -0.3 to 0.3
   * - board mismatch (A)
     - -0.1 to 0.1
   * - PHY transmit clock delay (A)
     - 1.5 to 2.0
   * - margin to TskewR 1.0 (clock delayed least)
     - 0.10
   * - margin to TskewR 2.6 (clock delayed most)
     - 0.20

MDIO
----

``MDC`` and the ``MDIO`` data leave output registers in their I/O cells, and
``MDIO`` comes back through an input register, all on ``clk_core`` (20 ns). A
bit period is 24 core cycles. The ``MDC`` register goes high 12 cycles after
the ``MDIO`` register has changed and low again 12 cycles later, together with
the next change, so the PHY sees 240 ns of setup and of hold less the skew of
the two paths. The PHY drives a read bit 0 to 300 ns after the rising edge at
its pin and holds it until the next one. The input register samples ``MDIO``
20 cycles (400 ns) after the clock edge that launched that rising edge, which
is 4 cycles before the next one (``SAMPLE_PHASE`` of ``fib_mdio_master``). The
drive enable comes from a fabric register, and its arrival at the pad is
assumed, because no routed run has it yet.

.. list-table:: MDIO figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``MDC`` period, least (A)
     - 400
     - IEEE 802.3, clause 22.2.2.13
   * - ``MDC`` high and low time, least (A)
     - 160
     - as above
   * - ``MDIO`` setup and hold at the PHY around the ``MDC`` rising edge (A)
     - 10, 10
     - IEEE 802.3, clause 22.3.4
   * - ``MDIO`` from the PHY after the ``MDC`` rising edge, also taken for its
       release (A)
     - 0 to 300
     - as above
   * - drive enable, fabric register to the tristate input (A)
     - 0.5 to 6.0
     - no routed figure
   * - board trace and the load of four PHYs (A)
     - 0.2 to 3.0
     -

.. list-table:: MDIO margins
   :header-rows: 1

   * - Path
     - Launch, capture
     - Fast
     - Slow
   * - ``MDC`` period
     - 24 cycles
     - 80.00
     - 80.00
   * - ``MDC`` high and low
     - 12 cycles
     - 79.82
     - 79.82
   * - write setup at the PHY
     - ``MDIO`` at edge n, ``MDC`` rising at edge n+12
     - 226.80
     - 226.68
   * - write hold at the PHY
     - ``MDC`` rising at edge n+12, ``MDIO`` at edge n+24
     - 226.80
     - 226.68
   * - first driven bit setup
     - drive enable at edge n, ``MDC`` rising at edge n+12
     - 227.50
     - 221.33
   * - last bit hold on release
     - ``MDC`` rising at edge n+12, release at edge n+24
     - 226.18
     - 231.53
   * - read setup at the FPGA
     - ``MDC`` rising at edge n, input register at edge n+20
     - 89.52
     - 89.31
   * - read hold at the FPGA
     - ``MDC`` rising at edge n+24, input register at edge n+20
     - 83.63
     - 83.59
   * - released before the PHY drives
     - release at edge n, ``MDC`` rising at edge n+12
     - 240.50
     - 234.33
   * - PHY released before the next frame
     - last ``MDC`` rising at edge n, drive at edge n+36
     - 412.98
     - 418.33

The smallest margin is the read setup, 89.31 ns. The margins are set by the
divider and the sample phase, so the assumed figures could be off by tens of
nanoseconds without harm. The only risk is the line's return to one after a
release, which the board's pull-up sets and no figure here covers.

SDRAM
-----

The SDRAM pin rules, the clock phase and a budget on the controller's own
figures are given in ``sdram.rst``. The SDRAM clock pin carries ``clk_core2x``
through an ODDRX1F, and commands, address, masks and write data leave output
registers on ``clk_sdram``, which ``fib_pll`` sets 17 phase steps (4.25 ns,
153 degrees from ``fib_sdram_pkg::CLOCK_PHASE``) later. A command is sampled
at the SDRAM clock edge after the ``clk_sdram`` edge that launched it. Read
data launched by SDRAM edge k is captured by input registers at the
``clk_sdram`` edge that follows edge k+1. The two PLL outputs are skewed by up
to 0.2 ns (A). The SDRAM figures of ``sdram.rst`` are used (A): tIS 1.5, tIH
0.8, tAC 5.4 and tOH 2.5 ns, board 0.3 to 0.7 ns.

.. list-table:: SDRAM margins at 4.25 ns
   :header-rows: 1

   * - Path
     - Launch, capture
     - Database figures, fast
     - Database figures, slow
     - ``sdram.rst`` figures
   * - command setup
     - ``clk_sdram`` edge n, SDRAM edge n+1
     - 3.01
     - 2.84
     - 1.15
   * - command hold
     - ``clk_sdram`` edge n, SDRAM edge n
     - 2.71
     - 2.53
     - 0.35
   * - read setup
     - SDRAM edge k, ``clk_sdram`` edge after k+1
     - 2.87
     - 2.08
     - 0.75
   * - read hold
     - SDRAM edge k+1, ``clk_sdram`` edge after k+1
     - 1.80
     - 2.28
     - 0.15

The right column is the budget of ``sdram.rst`` with the PLL skew taken off
every margin. Its lumped figures (3.0 to 5.5 ns from clock to pad for both the
SDRAM clock and the commands) let the two paths move apart over the whole
range, whereas with the database figures both pass through the same network
and buffers at one corner, so the database margins are wider. Both keep the
phase inside the window.

Routed figures
--------------

``make io-routed FLOW=<run>`` reads the products of the route stage of a run
(``routed.json``, ``pnr_report.json`` with its detailed net timings,
``clocks.json`` from ``scripts/ooc/clock_sinks.py`` and ``pnr.log``).
``scripts/io/routed_figures.py`` finds every pin of the four interfaces, the
register in its I/O cell with its mode, delay taps, clock and insertion delay,
and every fabric register that reaches the pad through route-through LUTs, with
nextpnr's arrival at the pad from the register's clock edge. The arrival holds
the clock to output, the LUTs and the routing, at nextpnr's fast and slow
delays. The figures go to ``routed_figures.json`` in
``build/io/routed/<run>``, and ``scripts/io/check_budgets.py`` then checks the
budget against them.

.. list-table:: Routed figures of seed 4 of the release run of ``d0c4994`` (times in ns)
   :header-rows: 1

   * - Figure
     - USB
     - RGMII receive
     - RGMII transmit
     - SDRAM
     - Use
   * - pins, I/O registers
     - 14, 13
     - 20, 20
     - 24, 24
     - 57, 57
     - observed
   * - fabric registers at a pad
     - 1 (``usb_data`` enable)
     - 0
     - 0
     - 1 (``sdram_dq`` enable)
     - observed
   * - clock insertion delay at every register
     - 0.250
     - 0.250
     - 0.150
     - 0.150
     - observed
   * - INDD to DI of the input registers
     - 0.600
     - 0.600
     -
     -
     - observed
   * - bus enable at the tristate inputs
     - fast 2.322 to 3.364, slow 2.467 to 3.509
     -
     -
     - fast 4.825 to 9.130, slow 4.970 to 9.275
     - USB budget

``usb_siwu_n`` is tied high and has no register. The clock pin of the SDRAM is
an ODDRX1F on ``clk_core2x`` and its other registers are on ``clk_sdram``, at
the same insertion delay.

The insertion delay is not a figure of the clock network. nextpnr reports no
delay from a global buffer (DCCA) to its registers, so every register of a
clock gets the same figure, the route into the buffer. That route is 0.15 ns
after a PLL output and 0.25 ns after a clock pin, in steps of nextpnr's default
switch delay of 50 ps, because the Trellis database has no timing class for
these switches. In run V all 46,275 ``clk_core`` sinks have 0.150 ns, and the release
run gives the same figures.

The USB clock has a DCCA of its own in the netlist and reaches it from its pin
(``clocks_resets.rst``, Global networks), so its registers are timed the same way.
``clock_network`` therefore stays assumed. Taken at face value, 0.25 ns in its
place would move the receive sampling edge 0.7 to 1.9 ns earlier, and the
RGMII receive setup margin at 61 taps would be -1.23 ns (fast corner
-0.58 ns). The receive tap count thus rests on the assumed network delay.

nextpnr times the input registers from INDD, which it takes as launched by
the register's own clock (see ``hold.rst``), and does not model the delay taps,
so the 0.600 ns is not a pad delay. The SDRAM bus enable is only recorded,
because no budget covers the SDRAM bus turnaround. On seed 4 of the release run of
``d0c4994`` it reaches its latest pin 9.275 ns after its ``clk_sdram`` edge, most of
the 10 ns period.

Routed figures are kept to the picosecond. Every one of them in
``budgets.json``, used in a margin or only observed, is compared with the run,
and ``make io-routed`` fails when one differs by more than 0.0005 ns (a line
``MISMATCH`` with both values) or when a margin worked out on the run's
figures is negative. A run that is missing a file, the detailed net timings or
the line ``Info: Routing complete.`` in its log, an insertion delay for a
register, or a figure that the budget names stops the check with exit status
2, as does a pad driven by logic other than a register through route-through
LUTs.

The figures were first extracted from run V with ``make io-routed FLOW=<run V>`` on
the working tree of ``72e6e38`` (USB enable arrivals of 1.880 to 3.738 ns, SDRAM
enable arrivals of 3.931 to 5.321 ns), then from seed 4 of the release run of ``b8cfc0c``
(USB 2.487 to 3.940 ns, SDRAM 4.105 to 6.026 ns), then from seed 4 of the release
run of ``a132a2f`` (USB 2.408 to 3.675 ns, SDRAM 3.788 to 5.870 ns), and last from
seed 4 of the release run of ``d0c4994`` with ``make io-routed
IO_RUN=build/release/seed4`` in that run's clone (USB 2.322 to 3.509 ns, SDRAM 4.825
to 9.275 ns). On run W the same target
gives USB enable arrivals of 1.777 to 3.745 ns and SDRAM enable arrivals of 3.651 to
5.887 ns, and fails on those four figures with every margin positive. For a new run the
values of the ``MISMATCH`` lines replace those of ``budgets.json`` and of this
document, together with the run named in their sources, and the run's
``routed_figures.json`` replaces ``tests/cases/io/routed_figures.json``.

Checks
------

``make test-io`` runs ``scripts/io/check_budgets.py`` on
``tests/cases/io/budgets.json`` with the figures of seed 4 of the release run in
``tests/cases/io/routed_figures.json``, as ``scripts/io/routed_figures.py``
wrote them. The check reads every database figure from the database and every
tap count, the SDRAM phase, the MDC divider and the MDIO sample phase from the
RTL, and stops when one differs from
the table, when a figure lacks its source or assumed flag, when a figure is
unused, or when the run lacks a routed figure. It then works out each margin
at both corners and fails on a negative one or on a routed figure that differs
from the run. ``tests/cases/io/negative_margin.json``, the bridge's input hold
without the delay, must fail with -2.10 ns.

The target also runs the cases of ``tests/cases/io/routed/cases.txt`` through
both scripts (``scripts/io/run_routed_cases.py``). Each is a small written run
around one bridge data pin, or a variant of it, with a budget and the exit
status and text that it must give. They cover a run that passes, a budget
figure 0.01 ns off the run, a bus enable late enough to make the first write
margin negative, a register without an insertion delay, an unfinished route, a
missing ``clocks.json``, a pad driven through logic, a report without detailed
net timings, a budget with routed figures checked without ``--routed``, and a
figure that the run does not give. The case ``clock_network`` takes the
insertion delay of run V for the RGMII receive clock and must fail with the
-1.23 ns setup margin given above.

The same target builds ``tests/cases/io/io_harness.sv``, the bridge and the
four RGMII receivers on the top level's pins, packs it with nextpnr and runs
``scripts/io/check_packing.py``. That check confirms that the ten bridge inputs
sit in input registers with 127 taps, the eleven bridge outputs in output
registers, and the twenty RGMII data inputs in IDDRX1F cells with 61 taps.
``tests/cases/io/packing_mismatch.json``, which expects 59 taps, must fail.
``make io-top-check`` runs the same pin check on the whole design as
synthesized for the flow, outside CI.

Open points
-----------

* The clock network and the tap step are assumed, and no routed run gives
  them. The RGMII receive, RGMII transmit and USB output margins, all 0.53 ns
  or less, depend on them or on the PHY figures. The receive delay count and
  the USB output timing must be confirmed on the board.
* The tristate enables of the USB and SDRAM data pins stay in the fabric, so
  their arrival at the pins changes with every placement. The USB budget takes
  it from seed 4 of the release run, and ``make io-routed`` must be run on every
  new routed run.
  No budget covers the SDRAM bus turnaround.
* The device figures are those of the datasheets named and have not been
  checked against the parts on a board, and the board figures are assumed.
* Only the RGMII receive delay is modelled in simulation, at 25 ps a tap. The fixed
  delays of the bridge inputs are not.
* The SDRAM pins are not in the harness. ``make test-sdram-pack`` packs that
  unit alone and checks that every SDRAM pin register sits in its I/O cell,
  and its packed netlist has ``DQ`` in input and output registers without a
  delay and the clock in an ODDRX1F, as the budget assumes.
