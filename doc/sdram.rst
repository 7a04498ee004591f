Capture, replay and SDRAM controller
====================================

The unit keeps the result records of the four ports in a ring in SDRAM, plays
host-loaded keys from SDRAM into the pipes at a set rate and stores their
results, and gives the host a window onto the SDRAM through the register bus.
Its core side runs on ``clk_core`` with the core reset. The controller runs on
``clk_sdram``, a 100 MHz PLL output that lags ``clk_core2x`` by 153 degrees,
and the SDRAM clock pin carries ``clk_core2x``. The two sides meet through
gray-pointer FIFOs from ``rtl/fpga``. ``fib_sdram_subsystem`` is the unit top.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     -
     - ``clk_core`` and the core reset
   * - ``clk_sdram``, ``rst_sdram_n``
     - in
     -
     - controller clock and the sdram domain reset
   * - ``clk_core2x``
     - in
     -
     - forwarded to ``sdram_clk``
   * - ``cycle_count[31:0]``
     - in
     - ``clk``
     - low half of the system cycle counter, written into capture records
   * - ``res_valid[3:0]``, ``res[3:0]``
     - in
     - ``clk``
     - results of the four pipes (``fib_pkg::result_t``)
   * - ``replay_valid``, ``replay_key``, ``replay_ready``
     - out, out, in
     - ``clk``
     - replay keys to the test-source merge, taken when valid and ready
   * - ``bus_*``
     - slave
     - ``clk``
     - register bus, ``0x0300`` to ``0x03FF``
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_addr[12:0]``, ``sdram_dqm[3:0]``
     - out
     - ``clk_sdram``
     - SDRAM clock, command, address and byte masks
   * - ``sdram_dq[31:0]``
     - inout
     - ``clk_sdram``
     - SDRAM data

Every SDRAM pin except the clock is registered in its I/O cell (``fib_io_out``,
``fib_io_inout``). The clock leaves through ``fib_ddr_output`` on
``clk_core2x`` with a 1 on the rising half and a 0 on the falling half.

SDRAM layout
------------

The device is 16M x 32 in four banks of 8,192 rows of 512 columns. Every access
is one burst of four words, a 16-byte unit, and the unit number selects the
bank with its two lowest bits, so that consecutive units fall in consecutive
banks. A word address (``SDR_ADDR``) is the unit number followed by the word
within the burst.

.. list-table:: Word address bits
   :header-rows: 1

   * - Bits
     - Use
   * - [23:11]
     - row
   * - [10:4]
     - column [8:2]
   * - [3:2]
     - bank
   * - [1:0]
     - column [1:0], word within the burst

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Units
     - Word addresses
     - Contents
   * - Capture ring
     - ``0x000000`` to ``0x1FFFFF``
     - ``0x000000`` to ``0x7FFFFF``
     - record i in unit i, 2,097,152 records (32 MB)
   * - Replay keys
     - ``0x200000`` to ``0x37FFFF``
     - ``0x800000`` to ``0xDFFFFF``
     - key k in units ``0x200000 + 3k`` to ``+ 2``, 524,288 keys (24 MB)
   * - Replay results
     - ``0x380000`` to ``0x3FFFFF``
     - ``0xE00000`` to ``0xFFFFFF``
     - result of key k in unit ``0x380000 + k`` (8 MB)

Words are big-endian. Byte 0 of a record or key is bits 31:24 of its first
word, so the host writes a key as its 12 words in order, word j holding bytes
4j to 4j+3 of the ``fib_pkg::key_t`` record.

.. list-table:: Capture and replay result record, 16 bytes
   :header-rows: 1

   * - Bits
     - Field
   * - [127:96]
     - ``seq`` of the key
   * - [95:64]
     - ``cycle_count`` in the cycle the result arrived
   * - [63:32]
     - ``hash``
   * - [31:24]
     - ``group``
   * - [23:18]
     - ``member``
   * - [17:16]
     - ``port``
   * - [15:13]
     - ``source``
   * - [12]
     - ``ipv6``
   * - [11:9]
     - ``reason``
   * - [8]
     - ``epoch``
   * - [7]
     - ``ecc_corrected``
   * - [6:0]
     - zero

Capture
-------

While ``CAP_CONTROL.enable`` is set, every result with source 0 to 3 is
captured. Each pipe has one holding register, and one record a cycle goes from
them into a 64-entry queue to the controller. A pipe whose next result is
arriving is served first, the others in turn, so four results in one cycle and
a replay result on the next cycle are all kept. The record is given the next
ring slot (``CAP_WRPTR``) as it enters the queue, and the ring wraps after
2,097,152 records as ``interface.rst`` (Capture and replay) gives. A result that finds its pipe's holding register still full,
or that arrives while the controller is in reset or initializing, is counted in
``CAP_OVERFLOW`` and nothing else happens to it. Results with source 5
(generator) are never captured.

Replay
------

The host loads keys into the key region, writes ``RPL_COUNT`` and sets
``RPL_CONTROL.start``. The controller then reads keys 0 to ``RPL_COUNT - 1`` in
order, three bursts a key, into a 64-entry FIFO to the core side, and never
fetches a key that the FIFO could not take. The core side offers one key at a
time on ``replay_valid`` on the schedule of ``interface.rst`` (Capture and
replay), in which the due cycles of the keys are fixed from the take of key 0,
so a key that waits does not delay the keys after it. The key leaves as stored
except that ``source`` becomes 4 (replay) and ``tag`` becomes the key index, so
that its result (source 4) is written to result unit ``0x380000 + tag``. The run
ends when all keys are taken, and ``RPL_STATUS`` shows results still in the
pipes until the last one has come back. A start while a run is active, or while
the controller is not ready, is ignored and sets ``RPL_STATUS.refused``. A start with ``RPL_COUNT`` 0 ends at
once with no key taken. A run can only be cut short by a reset.

The reader keeps one due flag and a count of the cycles since the last due. A
due that finds the flag still set is dropped and sets ``RPL_STATUS.rate
missed``, and the schedule keeps its phase. The catch-up is bounded to that one
key for two reasons. In normal operation the only wait is one cycle, for a port
key in the replay key's pipe, and port keys in one pipe are at least 33 cycles
apart, so one due absorbs it at any rate that the reader and the SDRAM can
sustain. One key also keeps every window of n x ``RPL_RATE`` cycles to n + 1
keys, one more than a fixed spacing gives, so the bandwidth budget below holds
over any window, and a long stall such as an sdram reset releases one key and
no burst. A drop means that the run has fallen behind its schedule, because the
SDRAM did not keep up, the pipes were held or the controller was in reset.

Host access window
------------------

The host reads or writes one 32-bit word at ``SDR_ADDR`` by writing 1 (read) or
2 (write) to ``SDR_CMD``. ``SDR_ADDR`` then steps to the next word. The access is
done when ``SDR_STATUS.busy`` clears, after which ``SDR_RDATA`` holds the word
read. A command while busy, or while the controller is not ready, is ignored and
sets ``SDR_STATUS.refused``, which the next accepted command clears. A write
masks the other three words of its burst with ``DQM``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0300``
     - ``CAP_CONTROL``
     - RW
     - 0
     - [0] enable. Writing [1] = 1 clears ``CAP_WRPTR``, ``CAP_COUNT`` and ``CAP_OVERFLOW`` (reads 0).
   * - ``0x0304``
     - ``CAP_WRPTR``
     - RO
     - 0
     - [20:0] ring slot of the next record
   * - ``0x0308``
     - ``CAP_COUNT``
     - RO
     - 0
     - records taken into the queue since the clear, wraps at 2^32
   * - ``0x030C``
     - ``CAP_OVERFLOW``
     - RO
     - 0
     - records lost since the clear
   * - ``0x0310``
     - ``RPL_COUNT``
     - RW
     - 0
     - [19:0] keys in a run, values above 524,288 taken as 524,288 and read back as written
   * - ``0x0314``
     - ``RPL_RATE``
     - RW
     - 20
     - [15:0] core cycles from one key's due cycle to the next, 0 and 1 act as 2 (the reader gives at most one key every three cycles). Written only while no run is active.
   * - ``0x0318``
     - ``RPL_DONE``
     - RO
     - 0
     - [19:0] keys taken by the pipes in the current or last run
   * - ``0x031C``
     - ``RPL_STATUS``
     - RO
     - 0
     - [0] running, [1] results outstanding, [2] rate missed (a due was dropped), [3] last start refused
   * - ``0x0320``
     - ``RPL_CONTROL``
     - WO
     -
     - [0] start
   * - ``0x0324``
     - ``RPL_LOST``
     - RO
     - 0
     - replay results lost since the last start
   * - ``0x0330``
     - ``SDR_ADDR``
     - RW
     - 0
     - [23:0] word address, steps by one with each accepted command
   * - ``0x0334``
     - ``SDR_WDATA``
     - RW
     - 0
     - data of the next write
   * - ``0x0338``
     - ``SDR_RDATA``
     - RO
     - 0
     - data of the last read
   * - ``0x033C``
     - ``SDR_CMD`` (write), ``SDR_STATUS`` (read)
     - RW
     - 0
     - write [1:0] 1 read, 2 write. Read [0] busy, [1] controller ready, [2] last command refused.

Every register answers in the cycle after the request, and the bus is always
ready. Other addresses in the window read as zero.

Controller
----------

The controller holds ``CKE`` low while it is in reset. In the first cycle after
the reset it raises ``CKE``, waits 10,100 cycles with no command, precharges all
banks, gives eight refreshes and loads the mode register (burst of four,
sequential, CAS latency 3, burst writes). The wait is 1% longer than the
device's 100 us, so that it is still met with a fast oscillator. Every
initialization after the first also closes the banks early in the wait (see
Banks left open). ``SDR_STATUS.ready`` follows two core cycles after the controller is
ready.

Every access is a slot of four ``clk_sdram`` cycles: ACTIVE, a cycle without a
command, READ or WRITE with auto precharge two cycles after the ACTIVE, and a
free cycle. The four data beats follow the command (write) or CAS latency
later (read), so back-to-back slots keep the data pins busy. A bank is used
again at the earliest 9 cycles after its ACTIVE for a write and 8 for a read,
and slots on consecutive units fall in different banks, so a stream of units
never waits for a bank. A WRITE follows a READ by at least 9 cycles, five
more than back-to-back slots allow, which the pin budget below sets. Refreshes come every 700 cycles
(7.0 us), and a refresh waits for the slot in progress and for every bank to
close.

The next slot is chosen one cycle ahead, in this order:

1. the second and third burst of a key already begun,
2. a host access that has waited 64 cycles,
3. the oldest queued capture or replay result,
4. a new key, when the key FIFO has room for all of it,
5. a host access.

.. list-table:: Timing figures, all assumed for a -7 part (IS42S32160 family) at 100 MHz
   :header-rows: 1

   * - Figure
     - Device (A)
     - Controller
   * - CAS latency
     - 3 (tAC 5.4 ns, tOH 2.5 ns)
     - 3
   * - tRCD, tRP
     - 20 ns
     - 2 cycles
   * - tRAS (min)
     - 42 ns
     - 6 (read) and 7 (write) cycles to the start of auto precharge
   * - tRAS (max)
     - 100 us (120 us on some parts of the class)
     - 7 cycles, through every reset of any length (see Banks left open)
   * - tRC
     - 63 ns
     - 7 cycles
   * - tRRD
     - 14 ns
     - 4 cycles (slot)
   * - tWR
     - 14 ns
     - 2 cycles
   * - tRFC
     - 63 ns
     - 7 cycles
   * - tMRD
     - 2 clocks
     - 2 cycles
   * - refresh
     - 8,192 in 64 ms (7.8 us each)
     - one each 7.0 us, every row within 57.3 ms
   * - power-up wait
     - 100 us
     - 10,100 cycles

The figures are those of the datasheet class named above and have not been
checked against a chosen part, so each is marked (A) and the controller's
counts are parameters in ``fib_sdram_pkg``. Parts of the class give a tRAS
(max) of 100 us or 120 us, and the smaller is taken.

Bandwidth
---------

The peak is 400 MB/s. At the full rates the demand per microsecond is 5.95
record writes, 2.5 result writes and 7.5 key bursts, 15.95 slots or 64 of the
100 cycles. At most 2.5 read-to-write turnarounds cost 12.5 cycles and the
refresh about 2.3, so about 79 cycles of each 100 are taken and 255 MB/s is
carried.
The requirement's 280 MB/s at 70% efficiency therefore holds with this access
pattern.

.. list-table:: Measured in the unit testbench, capture and replay together (``make test-sdram``, working tree of ``44a4c38``)
   :header-rows: 1

   * - Flow
     - Rate
     - Bandwidth
   * - Capture, four ports at 64-byte frames
     - 5.953 M records/s
     - 95.2 MB/s
   * - Replay keys, ``RPL_RATE`` 20
     - 2.500 M keys/s
     - 120.0 MB/s
   * - Replay results
     - 2.500 M/s
     - 40.0 MB/s
   * - SDRAM, data bursts
     - 65.8% of cycles carry data
     - 263.2 MB/s

The window is 7,985 us long and ends with no record lost. Host accesses made
during it took 29.2 core cycles on average and 60 at most, from the ``SDR_CMD``
write to ``busy`` clearing. A host write counts as done one cycle after its last
beat is in the I/O register. The 20,000 keys of the run leave over exactly 399,980 core
cycles from the first to the last, which is 19,999 x 20, so the mean is
2.500000 M keys/s. With ``RPL_RATE`` 4 and capture at full rate, replay
saturates at 3.34 M keys/s, 315.4 MB/s in all, with the data pins busy 78.8% of
the time (``+keys=1000 +rate=4``, where the bench's rate checks fail as
intended).

Pin timing
----------

The controller and the I/O registers run on ``clk_sdram``, which lags the SDRAM
clock (``clk_core2x`` forwarded) by the phase p. A command leaves its I/O
register at a ``clk_sdram`` edge and is sampled at the SDRAM clock edge after
it. Read data output after SDRAM edge k is sampled at the ``clk_sdram`` edge
that follows edge k+1, so read beat 0 reaches the controller CL + 3 cycles
after the READ leaves the controller. nextpnr does not check I/O timing, so the
budget rests on the assumed figures below.

.. list-table:: Assumed figures (A)
   :header-rows: 1

   * - Term
     - Value
   * - clock to pad through an I/O register or the ODDR, global clock included
     - 3.0 to 5.5 ns (A)
   * - board trace, each way
     - 0.3 to 0.7 ns (A)
   * - input register at the pad, setup and hold
     - 1.0 ns and 1.5 ns (A)
   * - fabric output-enable register to pad
     - 2.0 to 7.0 ns (A)
   * - SDRAM tIS, tIH
     - 1.5 ns, 0.8 ns (A)
   * - SDRAM tAC, tOH, tHZ, tLZ at CAS latency 3
     - 5.4, 2.5, 5.4, 1.0 ns (A)
   * - skew between ``CLKOS2`` and ``CLKOS3``
     - 0.2 ns (A)

With T = 10 ns, a clock path Tc and a command path Td each of 3.3 to 6.2 ns, and
read data valid at the FPGA pad from ``Tc + tAC + board`` after one SDRAM edge
to ``T + Tc + tOH + board`` after it:

.. list-table:: Margins at p = 4.25 ns (153 degrees)
   :header-rows: 1

   * - Path
     - Margin
     - Value
   * - command setup
     - T + Tc(min) - p - Td(max) - tIS
     - 1.35 ns
   * - command hold
     - p + Td(min) - Tc(max) - tIH
     - 0.55 ns
   * - read setup
     - T + p - setup - (Tc(max) + tAC + board(max))
     - 0.95 ns
   * - read hold
     - T + Tc(min) + tOH + board(min) - T - p - hold
     - 0.35 ns

Each margin is positive for p from 3.7 to 4.6 ns. The PLL moves ``clk_sdram`` in
steps of 9 degrees (0.25 ns), and 153 degrees is the step nearest the middle of
that range. The 0.2 ns skew between the two PLL outputs leaves 0.15 ns at worst.
``fib_sdram_pkg::CLOCK_PHASE`` holds the value, and ``fib_host`` must be given it
as ``SDRAM_PHASE``. In simulation the unit stops with an error if ``clk_sdram``
is not that far behind ``clk_core2x``.

The data pins are driven from the cycle before a write's first beat, because
an output enable from a fabric register at its slowest reaches the pad 0.15 ns
too late for beat 0. After a READ the SDRAM releases the pins at most 12.3 ns
after the edge that ends its last beat (``Tc + tHZ + board``), and the
controller holds the next WRITE 9 cycles after the READ, which leaves 3.95 ns
with the early enable. The pins are
released a cycle after the last write beat, 23 ns before a following read can
drive them.

Meeting points
--------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host access and capture or replay results
     - A host access waits until every record and result taken into the queue
       before the cycle of its ``SDR_CMD`` write has been written, so a host read
       after reading ``CAP_WRPTR`` sees every record below it. Results taken
       later may be written before or after it.
   * - Host write to the key region and a replay run
     - The order is free for keys that the run has not yet fetched. Keys must
       be loaded while no run is active. Host writes before a start are always
       in SDRAM before the first fetch, because the start follows them through
       the same command FIFO.
   * - Host access, queued writes and replay key fetches
     - A host access goes last until it has waited 64 cycles, and then goes
       ahead of queued writes and new keys. Only the rest of a key already
       begun goes before it.
   * - Two host accesses
     - Done in order, one at a time.
   * - Capture ring full
     - The ring wraps and overwrites the oldest records. ``CAP_COUNT`` tells
       how many were written.

Resets
------

The sdram side is reset with the core. The core reset sets
``crossing_reset``, a ``clk`` register that holds in reset the core-side ends
of the four FIFOs, the replay reader and the synchronizer of ``ready``. Its
copy on ``clk_sdram`` (``link_sync``, two flip-flops) is the link reset, which
resets the far ends of the FIFOs and the record of taken work.
``crossing_reset`` clears only once the link reset has been seen asserted on
``clk`` through a two-flop synchronizer that the core reset clears
(``link_seen_sync``), so a copy left from an earlier reset is never taken.
The core-side ends therefore leave reset while the far ends are still held,
and both restart from empty FIFOs and zero counts, however short the core
reset. Because the link reset follows ``crossing_reset`` and not the core
reset itself, a core reset too short for ``clk_sdram`` to sample still
resets the far ends. ``rst_sdram_n`` comes from
the reset control, asserted at any time and released on a ``clk_sdram`` edge,
and it passes a two-flop synchronizer of its own (``command_sync``). The
controller, its command side and the pin registers take neither reset
directly. Both synchronized resets form one stop request, and the controller
ends its work before its command side is reset, so that no reset, however
long, holds a bank open.

From the edge after the request is first seen, the controller starts no
ACTIVE and no REFRESH and clears ``ready``. An ACTIVE or REFRESH decided in the
cycle of the request still leaves. The slot in progress gives its READ or WRITE with
auto precharge and its four beats, its bank precharges, and its read data
reaches the key FIFO or the reply, or its write counts as sure. The controller
then reports quiet, and ``command_reset``, a ``clk_sdram`` register, asserts at
the next edge. It resets the command side and every pin register at once, so
``CKE`` falls, ``CS_N``, ``RAS_N``, ``CAS_N`` and ``WE_N`` go high, ``DQM``
goes high and the data pins are released, all just after a ``clk_sdram`` edge.
A read slot begun in the cycle of the request is the longest case, with
``command_reset`` 13 edges after the request, so ``CKE`` falls 15 or 16
``clk_sdram`` edges after ``rst_sdram_n`` asserts. ``command_reset`` follows
the request's release at the next edge, and the controller initializes again.
A stop once begun always ends in a command reset and a whole initialization,
even when the request is shorter than the slot. Both synchronizers and
``command_reset`` power up asserted, so the pins are held in their reset state
from configuration.

A core reset can end before the slot in progress does, and the FIFO ends and
the record of taken work are then out of reset while its data is still on the
way. The controller therefore drops the read data and the write
acknowledgement of every slot from the assertion of the copy of the core reset
until the command reset has come (``discard``). No slot begins in that time, so
only slots begun before the core reset lose their returns, and nothing of them
reaches the key FIFO, the reply FIFO or a count that the reset has cleared. A
reset of ``rst_sdram_n`` alone drops nothing.

Nothing taken is cut, so the queues, the record of taken work and the register
side, which ``rst_sdram_n`` does not reset, go on afterwards where they
stopped. Every popped capture or replay result has been written, every fetched
key unit is in the key FIFO, and a host access stays at the head of the command
FIFO until its reply is in the reply FIFO (read) or its last beat is sure
(write).

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - sdram (``RESET[2]``)
     - The controller stops as above and ``SDR_STATUS.ready`` clears two core
       cycles after ``ready``. When the reset ends the controller initializes
       again, and the 101 us wait is covered by the refresh margin (every row
       is refreshed within 57.3 ms, so a stop of up to 6.7 ms keeps the
       contents). Records, results, keys and host commands already taken are
       kept and go on afterwards. From four core cycles after the assertion at
       the latest until the controller is ready again, results are refused
       and counted in ``CAP_OVERFLOW`` or ``RPL_LOST``, replay keys are held
       back and host commands and starts are refused. The first core cycle
       after the reset ends is no exception. The replay schedule keeps
       running, so all but one of its dues in that time are dropped and set
       ``RPL_STATUS.rate missed``. Registers keep their values.
   * - core (``RESET[0]``)
     - Every register, counter and FIFO of the unit is cleared, a replay run or
       host access in progress is dropped, and the controller stops as above
       and initializes again. The slot in progress still ends at the pins, but
       its read data and write acknowledgement are dropped, however short the
       reset. The first bus access after the reset sees the reset values.
   * - Board reset or PLL unlock
     - As a core reset.

Banks left open
~~~~~~~~~~~~~~~

Because every slot ends before the command side is reset, every bank is
closed by its own auto precharge, 6 (read) or 7 (write) cycles after its
ACTIVE, whatever reset comes and however long it is held. The SDRAM stays
powered through every reset of the unit, and a clock that stops in the middle
of a slot, as it can while the PLL is out of lock, leaves that slot's bank
open. Every initialization but the first after configuration therefore gives a
PRECHARGE ALL 10 cycles after ``CKE`` rises at the pin and then goes on with
the wait. The controller counts ``CLOSE_WAIT``, one write slot of 9 cycles, so
an access or refresh that the stopped clock cut, and that the low ``CKE`` held
in clock suspend or power-down, has ended by then. The first initialization is
told apart by a flip-flop (``warm``) that only the configuration clears and
that is set once the controller runs. The initialization state powers up in
its reset value, so ``warm`` never takes an unknown state before the first
edge. A bank left open by a stopped clock is closed 10 cycles after ``CKE``
rises, so its ACTIVE to PRECHARGE time is the length of the outage plus about
0.1 us, and tRAS (max) is met only for an outage shorter than 99.9 us.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - records and results
     - ``clk``
     - ``clk_sdram``
     - ``fib_async_fifo``, 64 x 143, block RAM
   * - host commands and replay starts
     - ``clk``
     - ``clk_sdram``
     - ``fib_async_fifo``, 4 x 69
   * - host replies
     - ``clk_sdram``
     - ``clk``
     - ``fib_async_fifo``, 4 x 32
   * - replay key bursts
     - ``clk_sdram``
     - ``clk``
     - ``fib_async_fifo``, 64 x 128, block RAM
   * - count of key bursts taken
     - ``clk``
     - ``clk_sdram``
     - 11-bit gray count from a register, two-flop synchronizer
   * - controller ready
     - ``clk_sdram``
     - ``clk``
     - two-flop synchronizer
   * - core reset (``crossing_reset``)
     - ``clk``
     - ``clk_sdram``
     - two-flop synchronizer
   * - link reset
     - ``clk_sdram``
     - ``clk``
     - two-flop synchronizer cleared by the core reset
   * - ``rst_sdram_n``
     - reset control
     - ``clk_sdram``
     - released on a ``clk_sdram`` edge by the reset control, two-flop
       synchronizer into the stop request

The routed delays of the crossings are in the out-of-context run record
(``runs/ooc_sdram.md``).

Verification
------------

``make test-sdram`` runs the unit testbench (``tests/unit/sdram``, Verilator)
against an SDRAM model that checks every timing figure above,
the initialization order, the refresh interval, the setup and hold of every
sampled input and contention on the data pins, and that leaves read data
valid only in its window less the FPGA's setup and hold. The model counts a lone
rise of ``CS_N`` inside the setup and hold window as a race rather than a
failure, and a write beat with every ``DQM`` bit high may find the data pins
released. Once the device has
been initialized, a PRECHARGE ALL in the power-up wait that follows a rise of
``CKE`` is taken as closing the banks. Pin delays are set per run. The bench boots the unit, checks the host window, runs capture at
the full port rate with replay at ``RPL_RATE`` 20 and host accesses for 20,000
keys (8 ms), resets the sdram domain twice (mid-traffic, then during the
power-up wait), runs a replay too fast for the SDRAM to see ``rate missed``,
stalls a replay for 75 cycles, resets the sdram domain ten times with the unit
idle and eight times under traffic, resets the core once in mid-traffic and
three times for 11 to 29 ns just after the ACTIVE of a host read or a key
fetch, and it checks every record, key and result. After each short core
reset the reply and key FIFOs must stay empty until the next command.

The replay schedule is modelled in the bench apart from the reader, and
``replay_valid`` must equal what it gives in every core cycle of every run. The
``replay_rate`` check requires the last of n keys to leave (n - 1) x 20 to
(n - 1) x 20 + 1 core cycles after the first, with no key before its due. Key 0
fixes the grid, and a whole key is held back only by a port key in its pipe, for
one cycle, because port keys in one pipe are at least 33 cycles apart. At
n = 20,000 this bounds the mean rate to 2.5 M keys/s within 2.5 ppm.

The sdram resets of the sweeps are asserted on a core edge, as the reset
control asserts them, at distances from 5 cycles before to 4 cycles after the
wrap of the refresh counter. Those under traffic come while a host access is
under way, or just after a queue write or a key fetch has been given its
ACTIVE. The work in flight at the edge at which the controller first sees
``stop`` is counted, and all of it must be finished, with its writes sure and
its reads in the key FIFO or the reply, when the controller reports ``quiet``.
In the current run the stops found 3 queue writes, 4 host accesses and 3 key
units in flight. The write bursts into the capture ring and the result region
are counted at the pins, and each unit must be written once.

A monitor samples the pins 4 ns after each SDRAM clock edge, as the top-level
SDRAM model does, and applies the restart rule after every reset, sdram, core
or both. An ACTIVE or a REFRESH may still leave the pin register up to the
edge after the one at which the controller first sees ``stop``. Every ACTIVE,
including one given before the reset, must get its READ or WRITE with auto
precharge exactly T_RCD edges later, and ``CKE`` must fall with no access
owed, at most 14 ``clk_sdram`` edges after ``stop`` rises. From then on the
monitor fails any command other than NOP, INHIBIT or one PRECHARGE ALL with
``CKE`` high until 100 us after ``CKE`` is next seen high, and any
initialization other than PRECHARGE ALL, eight refreshes and the mode word. In
the current run ``CKE`` fell at most 13 edges after ``stop`` rose. The
``pins_on_edges`` check fails any change of a command pin, ``CKE`` or ``DQM``
between ``clk_sdram`` edges. The ``refuse_delay`` check measures, for every
sdram reset alone, the time from the assertion to the first core edge at which
results are refused, which must be at most four core cycles for a reset
asserted on a core edge. It is 4.0 core cycles in the current run, for resets
on a core edge and for those asserted between edges. In the first core cycle
after each idle reset a port result, a replay result and an ``SDR_CMD`` write
arrive, and all three must be refused and the two results counted. Once ready,
the first host access, record and replay result must reach the SDRAM.

.. list-table:: Unit test targets at ``07d95c7``, ``make test-sdram`` on the tree with ``crossing_reset``
   :header-rows: 1

   * - Target
     - Result
   * - ``make test-sdram`` (``+keys=20000``)
     - 74 of 74 checks, 23 resets, ``CKE`` low at most 13 edges after ``stop``
   * - ``make test-sdram-corners``, the four extreme delay combinations of the budget
     - 4 of 4
   * - ``make test-sdram-x``, a short four-state run in Icarus
     - 5 of 5
   * - ``make test-sdram-open-bank``
     - 30 of 30 with the device model, 36 of 36 with both models
   * - ``make test-sdram-plant``
     - 13 of 13 planted faults caught
   * - ``make test-sdram-pack``, every pin register in its I/O cell
     - 10 of 10 (on the tree with ``crossing_reset``)
   * - ``make coverage-sdram``
     - 447 of the 448 lines of ``rtl/sdram``, all but the unreachable default state
       (on the tree with ``crossing_reset``)
   * - ``make test-sdram-wrap``, outside CI
     - 14 of 14, and the planted short ring caught (on the tree with ``crossing_reset``)
   * - ``make test-sdram-top-model``, outside CI
     - unit 75 of 75, planted fault 9 fails the top-level model (on the tree with
       ``crossing_reset``)

Both SDRAM models, the unit's and the top-level testbench's, also check tRAS
(max). A bank whose ACTIVE is older than 100 us fails at the next clock edge
whether or not commands come, and a bank closed by PRECHARGE, PRECHARGE ALL or
an access with auto precharge is timed to the start of its precharge. ``make
test-sdram-open-bank`` runs the bench with ``+open_bank`` under capture and
replay at ``RPL_RATE`` 20, with both models. It asserts four sdram resets on
the core edge after an ACTIVE reaches the pins, before its access, two of them
15.75 ns and two 5.75 ns after the ACTIVE. It then holds resets that are
asserted a few nanoseconds after the ``clk_sdram`` edge that puts an ACTIVE on
the pins:

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted after the ACTIVE edge
     - Hold
   * - sdram reset
     - 7.0 ns
     - 150 us
   * - sdram reset written again every 15 core cycles
     - 6.8 ns
     - 120 us
   * - core reset, on a read slot
     - 2.5 ns
     - 150 us
   * - board reset (core and sdram together), on a write slot
     - 7.0 ns
     - 150 us

After each held reset every bank must have been closed within 100 us of its
ACTIVE, in each model, and the restart rule must hold with one whole
initialization. The core and board resets drop the run in progress, so each
is followed by a run of its own. The records, keys and results of every run
are checked as in the other reset runs, and each capture and result unit must
be written once at the pins. In the current run the longest ACTIVE to
precharge is 0.064 us in both models. On the RTL before the controller
finished its slot on a reset, the device model found each held reset keeping
a bank open for 120.45 to 150.17 us.

The held core reset comes in a read slot, whose data returns into the key
FIFO while that is in reset, and the held board reset in a write slot.

Planted fault 10 forces a lone ACTIVE onto the pins of the idle unit, and the
device model's ``open_bank`` check must fail, and planted fault 11 is the same
seen by the top-level model.

Planted faults 8 and 9 and the short ring are copies of unit files in
``tests/cases/sdram``, each built in place of its original. Fault 8 is the
reader that spaced keys from the key taken, and fault 9 is the subsystem that
resets the command side and the pins from the two synchronizers at once,
with the ``CS_N`` pin reset through them, so a slot is cut by the reset. The
short ring wraps one record early. Fault 8 must fail ``replay_rate`` and fault
9 the restart monitor. Faults 12 and 13 run the copy of fault 9 with
``+open_bank``, and a held reset must fail the device model's and the
top-level model's tRAS (max) check.

``make test-sdram-wrap`` fills the whole 32 MB ring at the port rate, about
4,100 records past the wrap, with a replay of all 524,288 keys of the key
region beside it (353 ms of board time, about 8 minutes). It checks
``CAP_COUNT``, ``CAP_WRPTR`` and ``CAP_OVERFLOW``, that every unit holds one
distinct expected record in order of arrival from ``CAP_WRPTR``, that the units
on each side of the wrap read back through the host window, that the first key
unit is not written, and the replay rate and results. ``make test-sdram-top-model`` runs the
bench with the top-level testbench's SDRAM model on the pins as well, told of
each sdram reset as that testbench tells it. ``make ooc-sdram`` times the unit
out of context.

The pin budget is checked in simulation only at its assumed figures. The
models do not suspend a burst while ``CKE`` is low, so that an access cut by a
stopped clock has ended before the restart's PRECHARGE ALL rests on the
argument under Banks left open. The refresh interval is checked over the 353 ms of the wrap
run, not over 64 ms. The top-level model knows a reset only from the notice
of its testbench, which may come up to 1 ns after the assertion. It accepts a
new ACTIVE or REFRESH for 5 cycles after the notice and requires ``CKE`` low,
with every bank closed, within 17 cycles, so an ACTIVE decided one edge late
passes it when the reset comes within about a nanosecond after a ``clk_sdram``
edge. The unit's monitor takes the edge from ``stop`` and has no such
allowance. A clock stopped in mid-slot by a PLL out of lock is not simulated.
