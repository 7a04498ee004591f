Interface
=========

The prototype is controlled over a USB synchronous FIFO bridge that carries register
reads and writes. Tables are loaded through the register bus, and traffic enters and
leaves through four RGMII ports. This document specifies what is seen at the pins and
registers. The lookup itself is specified in ``lookup_spec.rst``, and the pin sites and
banks in ``pins.rst``.

Host protocol
-------------

The bridge runs the FT232H synchronous FIFO protocol on the bridge's 60 MHz
``CLKOUT``. Commands are byte strings, and multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes from the host
     - Reply
   * - Write
     - ``0x57``, address (2), data (4)
     - none
   * - Read
     - ``0x52``, address (2)
     - ``0x72``, data (4)
   * - Read after a write that timed out
     - ``0x52``, address (2)
     - ``0x77``, data (4)
   * - Read that timed out
     - ``0x52``, address (2)
     - ``0x65``, four zero bytes
   * - any other byte
     -
     - ``0x3F``, and the byte is dropped

Commands are executed in order. A read returns its reply after every earlier write
has been taken by the register bus, so a read can be used as a barrier. The bridge
stops taking bytes from the FIFO while the register bus holds a request, and while the
core or the USB domain is in reset.

An access that no block answers in time is ended by the register bus (see Time-out
below). A read that times out is answered with ``0x65`` and four zero bytes. Writes
have no reply, so a write that times out is reported by the next read reply, which
starts with ``0x77`` in place of ``0x72`` and carries the data read as usual. Every
read reply (``0x72``, ``0x77`` or ``0x65``) clears this flag, and so does a core
reset. The ``0x3F`` of an unknown byte leaves it. A ``0x65`` reply therefore does not
show whether a write before it also timed out, which ``BUS_TIMEOUTS`` does.

Register bus
------------

Registers are 32 bits wide at byte addresses that are multiples of four. Reads of
unmapped addresses return zero, and writes to them are ignored. Write-only registers
read as zero.

.. list-table::
   :header-rows: 1

   * - Range
     - Block
   * - ``0x0000`` to ``0x00FF``
     - System
   * - ``0x0100`` to ``0x01FF``
     - Table update and commit manager, ECC
   * - ``0x0200`` to ``0x02FF``
     - Key generator, latency monitor, hit counters
   * - ``0x0300`` to ``0x03FF``
     - Capture, replay and SDRAM
   * - ``0x0400`` to ``0x04FF``
     - Ports, ``0x40`` per port

Time-out
~~~~~~~~

An access ends when its block takes the request and, for a read, returns the data.
The register bus waits at most 1,024 counted core cycles for each of the two steps. A
cycle is counted while the step waits and the addressed block does not assert its
hold. Only the update manager asserts a hold, while a ``TBL_CMD`` write waits for an
entry of its full staging FIFO, which can last a commit window or the table clear
after a core reset. Every other block takes each request in the cycle it is presented.
The hit counters take a ``HIT_SLOT`` or ``HIT_CLEAR`` write at once even when earlier
work is still running, and report its progress in ``HIT_STATUS``. A counter read that
waits for traffic never holds the bus.

Cycle 1 of the request is the first cycle in which the bus master presents it, and
cycle 1 of the read data is the cycle after the block took the read. The 1,024th
counted cycle of a step is its time-out cycle. A block that takes the request, or
returns the read data, in the time-out cycle ends the access normally. Otherwise the
access is ended with an error at the end of that cycle. The request is withdrawn from
its block, a read is answered ``0x65``, a write sets the flag for ``0x77``, and
``BUS_TIMEOUTS`` and ``BUS_TIMEOUT_LAST`` record the access. A read can thus take up
to 2,048 counted cycles before it ends.

A block whose read timed out may still answer it later. The decoder offers that block
no request until the answer has come, and drops the answer, so a late answer is never
taken for a later access. Requests to the block wait meanwhile and their cycles count,
so a block that never answers is closed until the next core reset, and every access to
it ends in a time-out. Other blocks are not affected. The rule relies on every block
answering its reads in order, one at a time. A core reset clears the decoder, the
records and the flag for ``0x77`` together with the blocks.

For time-out tests, a simulation build with the macro ``FIB_SILENT_BLOCK`` defined
decodes ``0x0500`` to ``0x05FF`` as a silent block. It never takes a request at
``0x0500`` to ``0x057F``, and it takes every request at ``0x0580`` to ``0x05FF`` but
never answers a read there. Without the macro these addresses are unmapped.

System
~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x46494231``
     -
   * - ``0x0004``
     - ``LATENCY``
     - RO
     - 84
     - Lookup latency L in core cycles.
   * - ``0x0008``
     - ``CONTROL``
     - RW
     - ``0xF``
     - [3:0] port enable.
   * - ``0x000C``
     - ``STATUS``
     - RO
     -
     - [3:0] receive clock present, [7:4] port up, [8] PLL locked.
   * - ``0x0010``
     - ``CYCLE_LO``
     - RO
     - 0
     - Core cycle counter [31:0]. A read latches [63:32] into ``CYCLE_HI``.
   * - ``0x0014``
     - ``CYCLE_HI``
     - RO
     - 0
     - Latched core cycle counter [63:32].
   * - ``0x0018``
     - ``SCRATCH``
     - RW
     - 0
     -
   * - ``0x001C``
     - ``RESET``
     - WO
     -
     - Writing 1 pulses a domain reset: [0] core, [1] tx, [2] sdram, [3] usb, [7:4] rx 0 to 3.
   * - ``0x0020``
     - ``BUS_TIMEOUTS``
     - RO
     - 0
     - [15:0] accesses ended by the time-out, wrapping.
   * - ``0x0024``
     - ``BUS_TIMEOUT_LAST``
     - RO
     - 0
     - Last access ended by the time-out: [31] valid, [16] write, [15:0] address.
   * - ``0x0030``
     - ``MDIO_CMD``
     - RW
     - 0
     - [26] read (1) or write (0), [25:21] PHY address, [20:16] register, [15:0] write
       data. A write starts a frame unless one runs. A read returns the command of the
       last frame started.
   * - ``0x0034``
     - ``MDIO_STATUS``
     - RO
     - 0
     - [31] busy, [18] command dropped, [17] no answer, [16] read valid, [15:0] read data.

The time-out registers are cleared by a core reset, the MDIO registers by the board
reset only.

MDIO
~~~~

The four PHYs share the management pins ``MDC`` and ``MDIO`` (IEEE 802.3 clause 22).
``MDC`` runs at ``clk_core`` / 24 (2.08 MHz, 240 ns high and 240 ns low) during a frame
and is low otherwise. A frame is a preamble of 32 ones, the start bits 01, the op
code (10 read, 01 write), the PHY address, the register, two turnaround bits and 16
data bits, most significant bit first. The master changes ``MDIO`` with the falling
edge of ``MDC``, 240 ns before and after the rising edge on which the PHY samples it,
and drives the turnaround of a write as 10. On a read it releases ``MDIO`` from the
first turnaround bit, and takes each bit 400 ns after the ``MDC`` rising edge after
which the PHY drives it, 80 ns before the next rising edge. The second turnaround bit
is the PHY's answer, and a high level there means that no PHY answered. After the
last bit ``MDIO`` stays released and ``MDC`` low for one more period, so that a PHY
still driving the last read bit has let go before the next preamble. A frame keeps the
master busy for 65 periods (31.2 µs, 1,560 core cycles). Between frames ``MDIO`` is
released to its pull-up.

A write to ``MDIO_CMD`` while ``MDIO_STATUS[31]`` is clear starts a frame. It sets
busy, clears bits [18:16] and keeps the command for reads of ``MDIO_CMD``. Busy clears
when the frame ends. A read that a PHY answered then sets [16] with the data in
[15:0], and a read without an answer sets [17]. Bits [15:0] are valid only while [16]
is set, because a read frame shifts them in one by one. A write to ``MDIO_CMD`` while
busy is dropped and sets [18], and the running frame and ``MDIO_CMD`` do not change.
The host polls ``MDIO_STATUS`` until [31] is clear before it writes the next command.

The master and both registers are reset by the board reset only, like the PHYs, so a
core reset never cuts a frame. A PHY would otherwise take the ones of the next
preamble as the rest of a cut write. During a core reset the frame goes on while the
register bus takes no access. The first access after the reset sees the master as the
reset left it. ``MDIO_STATUS`` shows the frame still busy, or the result of the last
frame, and a command written while that frame still runs is dropped. The board reset
ends a frame at once and holds the PHYs in reset.

Table update and commit manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0100`` to ``0x0110``
     - ``TBL_DATA0`` to ``TBL_DATA4``
     - RW
     - 0
     - Data of the next staged command, bits [31:0] in ``TBL_DATA0`` up to [159:128] in ``TBL_DATA4``.
   * - ``0x0114``
     - ``TBL_CMD``
     - WO
     -
     - [31:28] table, [20:16] level, [15:0] address. The write stages the command with the current data.
   * - ``0x0118``
     - ``MGR_STATUS``
     - RO
     -
     - [0] active epoch, [1] commit window open, [2] staging empty, [15:8] staging level, [31:16] commits done.
   * - ``0x0120``
     - ``ECC_INJECT0``
     - RW
     - 0
     - XORed into data bits [31:0] of every node write.
   * - ``0x0124``
     - ``ECC_INJECT1``
     - RW
     - 0
     - XORed into data bits [63:32] of every node write.
   * - ``0x0128``
     - ``ECC_INJECT2``
     - RW
     - 0
     - [7:0] XORed into the check bits of every node write.
   * - ``0x0130``
     - ``ECC_CORRECTED``
     - RO
     - 0
     - Corrected errors.
   * - ``0x0134``
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - Uncorrectable errors.
   * - ``0x0138``
     - ``ECC_LAST``
     - RO
     - 0
     - Last uncorrectable error: [31] valid, [24] pair, [20:16] level, [11:0] address.
   * - ``0x013C``
     - ``ECC_CLEAR``
     - WO
     -
     - Any write clears the three ECC counters and records.

.. list-table:: Staged commands
   :header-rows: 1

   * - Table code
     - Command
     - Level
     - Address
     - Data
   * - 1
     - ``NODE``
     - 2 to 16
     - node index
     - [63:0] node data
   * - 2
     - ``RESULT``
     -
     - 0 to 4,095
     - [17:0] result word
   * - 3
     - ``ROOT``
     -
     - 0 IPv4, 1 IPv6
     - [63:0] node data
   * - 4
     - ``GROUP``
     -
     - group
     - [143:0] group entry
   * - 5
     - ``FINE_ROW``
     -
     - row
     - [107:0] fine row, its port fields included
   * - 6
     - ``MEMBER_PORT``
     -
     - slot 0 to 2,047
     - [1:0] port, written to the member-port word and to the fine-row field
   * - 7
     - ``MEMBER_STATE``
     -
     - group
     - [5:0] member, [8] live, [13:12] bank (1 active, 2 shadow, 3 both)
   * - 8
     - ``COMMIT``
     -
     -
     -

The egress port of a member is held both in the member-port word of its slot and in the
port field at position ``slot mod 8`` of fine row ``slot / 8``. One ``MEMBER_PORT``
command writes both copies in the shadow bank, and the manager reads the fine row from its
mirror, sets the field and marks both words dirty, so the next commit carries both. A
``FINE_ROW`` command sets all eight port fields of the row. The driver must keep the two
copies equal. If they differ, members chosen by the weighted steps take the fine-row field
and a member chosen by the ring takes the member-port word.

A write to ``TBL_CMD`` while the staging FIFO is full holds the register bus until an
entry frees. Commands are applied in the order they were staged.

Key generator, latency monitor and hit counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0200``
     - ``GEN_CONTROL``
     - RW
     - 0
     - [0] enable, [2:1] family (0 IPv4, 1 IPv6, 2 mixed).
   * - ``0x0204``
     - ``GEN_SEED``
     - RW
     - 0
     - Seed loaded when the generator is enabled.
   * - ``0x0208``
     - ``GEN_COUNT_LO``
     - RO
     - 0
     - Keys taken by the pipes [31:0]. A read latches [63:32].
   * - ``0x020C``
     - ``GEN_COUNT_HI``
     - RO
     - 0
     - Latched [63:32].
   * - ``0x0218``
     - ``LAT_EXPECT``
     - RW
     - 84
     - Expected latency, [7:0] compared. A write also clears ``LAT_COUNT`` and ``LAT_ERRORS``.
   * - ``0x021C``
     - ``LAT_COUNT``
     - RO
     - 0
     - Results checked.
   * - ``0x0220``
     - ``LAT_ERRORS``
     - RO
     - 0
     - Results whose latency differed from ``LAT_EXPECT``.
   * - ``0x0224``
     - ``LAT_LAST``
     - RO
     - 0
     - Of the most recent cycle with results, lowest pipe first: [7:0] latency, [9:8] pipe, [16] wrong.
   * - ``0x0230``
     - ``HIT_SLOT``
     - WO
     -
     - Writing a slot number [10:0] starts a read of its counter, replaces any read
       in progress and clears ``HIT_STATUS[0]``.
   * - ``0x0234``
     - ``HIT_COUNT_LO``
     - RO
     - 0
     - Count [31:0] of the last completed read.
   * - ``0x0238``
     - ``HIT_COUNT_HI``
     - RO
     - 0
     - Count [36:32] in [4:0]. The count is the sum of two 36-bit counters.
   * - ``0x023C``
     - ``HIT_STATUS``
     - RO
     - 2
     - [0] count of the last ``HIT_SLOT`` write valid, [1] clear in progress or
       waiting, [2] read in progress.
   * - ``0x0240``
     - ``HIT_CLEAR``
     - WO
     -
     - Any write clears every counter.

The generator's key sequence is defined in ``lookup_spec.rst`` so that a testbench can
predict every key.

A counter read needs, in each of the two pipe pairs, a cycle in which one of the pair's
two results is not forwarded, is for the slot read, or names the same slot as the
other. With no traffic, a ``HIT_STATUS`` read taken six or more cycles after the cycle
in which the ``HIT_SLOT`` write was taken shows bit 0 set. Under traffic, bit 0 is set
within six cycles after the first such cycle of the later pair. While both pipes of a
pair forward to other slots in every cycle the read waits, and under a steady pattern
of that kind it waits without bound. The bus is never held by it. A driver polls
``HIT_STATUS``, or sets ``GEN_CONTROL[0]`` to 0 to pause the generator, after which the
read ends as soon as the results already in the pipes have left them. A clear ends,
and ``HIT_STATUS[1]`` falls, within 1,030 cycles of the ``HIT_CLEAR`` write or of the
end of a core reset.

Capture and replay
~~~~~~~~~~~~~~~~~~

The registers of ``0x0300`` to ``0x03FF`` and the SDRAM layout are listed in
``sdram.rst``. The capture ring and the replay rate follow these rules.

Capture record n after a ``CAP_CONTROL`` clear is written to unit
n mod 2,097,152 of the capture ring, at SDRAM word addresses 4(n mod 2,097,152)
to 4(n mod 2,097,152) + 3. The ring therefore wraps after 2,097,152 records
(32 MB), record 2,097,152 overwrites unit 0, and no record is written outside
word addresses ``0x000000`` to ``0x7FFFFF``. ``CAP_WRPTR`` reads n mod 2,097,152
for the next record, and ``CAP_COUNT`` reads n mod 2^32.

Replay keys are offered on a fixed schedule. Let R be ``RPL_RATE`` (0 and 1
act as 2) and t0 the core cycle in which a pipe takes key 0 of a run. Key 0 is
due from the start. One key falls due in each cycle t0 + mR, for m = 1, 2 and
so on, and at most one key is due at a time. A due key is offered until a pipe
takes it, once it is fetched and while the sdram domain is ready. A due that
comes while the previous key is still due is dropped and sets
``RPL_STATUS[2]`` (rate missed). Key k is never taken before cycle t0 + kR.
Without a dropped due, a key that waits does not move the due cycles of later
keys, so a run takes its keys at a mean of exactly one per R core cycles
(2.5 M keys/s at the reset value of 20). In any window of nR core cycles
the pipes take at most n + 1 replay keys, so a stall releases no burst.
``RPL_RATE`` is written only while no run is active.

Replay keys enter pipes 0, 1, 2 and 3 in turn. The turn starts at pipe 0 after a core
reset and continues across runs, so the first key of a run does not always enter pipe 0.

Ports
~~~~~

Each port has a block of counters and status at ``0x0400 + 0x40 p``, listed in
``port.rst`` with the domain that keeps each counter and the reset that clears it.
Counters are 32 bits and wrap. A read returns a copy that the counting domain refreshes
about every 100 ns. ``RX_DELAY`` (offset ``0x30``) is the only writable register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access, reset
     - Fields
   * - ``0x30``
     - ``RX_DELAY``
     - RW, 61
     - [6:0] receive delay in taps of every RXD and RX_CTL input, [8] read only, set
       while the receive side is held for a step or a load (the cells are not yet at
       [6:0])
   * - ``0x34``
     - ``FLUSH_DROPS``
     - RO, 0 after ``rst_tx_n``
     - frames of this ingress port lost to a flush
   * - ``0x38``
     - ``STRAY_RESULTS``
     - RO, 0 after ``rst_tx_n``
     - results of this port dropped without a frame

A write to ``RX_DELAY`` takes effect at once in [6:0]. While the cells differ from it,
the port is out of service and its receive side is held, the cells step once every 160 ns
toward the register, and [8] reads 1. The port runs again (``PORT_STATUS[1]``) about
0.3 us after [8] falls, and a receive clock that is absent does not delay the steps.
A second write during a step moves the target, and the cells step to the last value
written. A core reset returns the register to 61 and loads the cells to 61 before the
port runs again. Frames that arrive while the port is out of service are lost, and
the accepted frames in flight are counted as ``port.rst`` describes.

The counters add up. Between two snapshots of every port's counters, taken with no
frame arriving, every egress queue empty and every port running, and with no
receive, transmit or core reset between them, the sum over the four ports of the
growth of ``RX_FRAMES`` equals the sum over the four ports of the growth of
``TX_FRAMES``, ``TX_ADMIT_DROPS``, ``PAIR_DROPS``, ``LOOKUP_DROPS``, ``RESULT_DROPS``
and ``FLUSH_DROPS``.

Receive delay sweep
~~~~~~~~~~~~~~~~~~~

The window of receive taps is found on a board port by port, with the link up at
1000 Mb/s and a link partner that sends a known number N of valid IPv4 or IPv6 frames
that the tables forward (1,000 frames of 64 to 1,518 bytes suffice). For each count t
from 0 to 127:

1. Write t to ``RX_DELAY`` and poll it until [8] is clear, then poll ``PORT_STATUS``
   until [1] is set.
2. Read ``RX_FRAMES``, ``RX_FCS_ERRORS``, ``RX_NON_IP`` and ``RX_ERRORS`` (preamble,
   symbol and length errors).
3. Have the partner send its N frames, wait 1 ms, and read the four counters again.
4. The count t passes when ``RX_FRAMES`` grew by exactly N and none of the three error
   counters grew. Frames sampled wrongly show as FCS, preamble or symbol errors, or
   are not seen at all, which only the shortfall of ``RX_FRAMES`` shows.

The passing counts form one window from a lowest count a to a highest count b. More
taps delay the data further, so below a the hold time is missed and above b the setup
time. When 0 < a and b < 127, the driver
writes the middle, (a + b) / 2 rounded down. When the window reaches 0 or 127, its
edge on that side lies beyond the sweep, and the driver writes the count 20 taps inside
the edge that it found. The driver keeps the count for that port and writes it again
after every core reset or PLL relock, which return every port to 61 taps. A window of
fewer than 25 counts is narrower than the budget of ``io_timing.rst`` allows and means
that its figures do not hold on that port.

Meeting points
--------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Lookup read and table write to one macro address in one core cycle
     - The lookup reads the old word. A lookup in any later cycle reads the new word.
   * - Member-state write and ``COMMIT``
     - Applied in staging order. A state write staged before the commit is applied to the banks it names before the flip, and the copy-back carries the active bank's masks to the other bank. A state write staged after the commit waits for the commit to report done and then names the banks as they are after the flip.
   * - Host write and copy-back
     - A host write staged during the commit window waits in the staging FIFO until the commit reports done, so it never meets the copy-back.
   * - Two member-state writes to one group in consecutive update cycles
     - Both take effect in staging order. The second sees the word written by the first through the manager's bypass.
   * - ``MEMBER_PORT`` and ``FINE_ROW`` or ``MEMBER_PORT`` commands on one fine row, back to back
     - All take effect in staging order, and every ``MEMBER_PORT`` replaces only its own field of the row as the commands before it left it. A ``FINE_ROW`` staged after a ``MEMBER_PORT`` of its row replaces the whole row, port field included, and leaves the member-port word as the ``MEMBER_PORT`` wrote it.
   * - Counter read and increments of the same slot
     - The count includes every forwarded result visible two or more cycles before the ``HIT_SLOT`` write and none visible after ``HIT_STATUS[0]`` is set. Results in between may or may not be counted, independently for the two pipe pairs. The mechanism is described in ``test_unit.rst``.
   * - ``HIT_SLOT`` write and a read in progress
     - The write is taken at once and replaces the read. The earlier read ends without a count and ``HIT_STATUS[2]`` stays set. The new slot is read, and ``HIT_STATUS[0]`` is set for the last write only. A pair that had already made the earlier read reads again, at most three cycles later than for a write on its own.
   * - ``HIT_SLOT`` write and a clear
     - The write is taken at once, and the read is made after the clear ends.
   * - ``HIT_CLEAR`` write and a running clear
     - The write is taken at once, and a second clear runs when the first ends. Further writes during the same clear add no third. ``HIT_STATUS[1]`` stays set until the second clear ends.
   * - ``HIT_CLEAR`` write and a read in progress
     - The write is taken at once. The read is made again after the clear, so its count includes only results after the clear. A count completed before the write is kept.
   * - Replay key and port key for one pipe in one cycle
     - The port key enters the pipe. The replay key waits for the next cycle in which its pipe is free, and the due cycles of the keys after it do not move.
   * - A register access and its block's answer in the time-out cycle
     - The answer is taken and the access ends without an error.
   * - A read answered after its time-out and a later access to the same block
     - The later access waits until the late answer has come, which is dropped. The
       wait counts towards the later access's own time-out.
   * - A ``TBL_CMD`` write held by the full staging FIFO and the time-out
     - Cycles of the hold are not counted, so the write waits for its entry however
       long the hold lasts.
   * - ``MDIO_CMD`` write and a running frame
     - The write is dropped and sets ``MDIO_STATUS[18]``. The frame goes on.
   * - Core reset and a running frame
     - The frame finishes, and ``MDIO_STATUS`` keeps its result.
   * - Host SDRAM access and capture or replay
     - A host access takes effect after every record and result queued before it has been written. The controller serves, in order of priority, the rest of a replay key already begun, a host access that has waited 64 cycles, capture and result writes, a new replay key, and then the host. The registers are listed in ``sdram.rst``.
