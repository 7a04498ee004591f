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
   * - any other byte
     -
     - ``0x3F``, and the byte is dropped

Commands are executed in order. A read returns its reply after every earlier write
has been taken by the register bus, so a read can be used as a barrier. The bridge
stops taking bytes from the FIFO while the register bus holds a request, and while the
core or the USB domain is in reset.

Register bus
------------

Registers are 32 bits wide at byte addresses that are multiples of four. Reads of
unmapped addresses return zero, and writes to them are ignored.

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
     - [107:0] fine row
   * - 6
     - ``MEMBER_PORT``
     -
     - slot
     - [1:0] port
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
     - Expected latency.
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
     - Latency of the last such result, modulo 256.
   * - ``0x0230``
     - ``HIT_SLOT``
     - WO
     -
     - Writing a slot number starts a read of its counter.
   * - ``0x0234``
     - ``HIT_COUNT_LO``
     - RO
     -
     - Count [31:0] of the slot read.
   * - ``0x0238``
     - ``HIT_COUNT_HI``
     - RO
     -
     - Count [35:32].
   * - ``0x023C``
     - ``HIT_STATUS``
     - RO
     -
     - [0] count valid, [1] clear in progress.
   * - ``0x0240``
     - ``HIT_CLEAR``
     - WO
     -
     - Any write clears every counter.

The generator's key sequence is defined in ``lookup_spec.rst`` so that a testbench can
predict every key.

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

Ports
~~~~~

Each port has a block of read-only counters and status at ``0x0400 + 0x40 p``, listed
in ``port.rst`` with the domain that keeps each counter. Counters are 32 bits and wrap.
A read returns a copy that the counting domain refreshes about every 100 ns.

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
   * - Counter read and increments of the same slot
     - The count includes every forwarded result visible two or more cycles before the ``HIT_SLOT`` write and none visible after ``HIT_STATUS[0]`` is set. Results in between may or may not be counted, independently for the two pipe pairs. The mechanism is described in ``test_unit.rst``.
   * - Replay key and port key for one pipe in one cycle
     - The port key enters the pipe. The replay key waits for the next cycle in which its pipe is free, and the due cycles of the keys after it do not move.
   * - Host SDRAM access and capture or replay
     - A host access takes effect after every record and result queued before it has been written. The controller serves, in order of priority, a queue write cut short by an sdram-domain reset, the rest of a replay key already begun, a host access that has waited 64 cycles, capture and result writes, a new replay key, and then the host. The registers are listed in ``sdram.rst``.
