Ports
=====

Each of the four gigabit RGMII ports receives frames on its PHY's 125 MHz receive
clock, keeps each frame in a 4 KB ingress buffer while its header goes to the lookup
core as a key record, and forwards the frame to the egress queue of the port that the
lookup chooses. The receive side runs on the port's ``clk_rx``, the key and result
crossings meet the core on ``clk_core``, and the copy into the egress queues and
every transmit MAC run on the shared 125 MHz ``clk_tx``. ``fib_port`` is one port
with its own egress queue and transmit MAC. ``fib_ports`` holds the four ports and
the copy bus between them, and is the unit top for integration.

Frame path
----------

The PHY's internal delays centre the clock on the data in both directions. Receive
data passes a ``DELAYF`` of ``RX_DELAY`` taps and is captured by ``fib_ddr_input`` on
both edges of ``clk_rx``, the rising edge giving the low nibble and RX_DV and the
falling edge the high nibble and RX_DV ^ RX_ER. The receive MAC accepts any number of ``0x55`` bytes followed by the
``0xD5`` SFD, then takes one byte per cycle until RX_DV falls. It runs the CRC-32
over every byte, the FCS included, and expects the residue ``0xDEBB20E3``.

While the frame arrives it is written into the ingress buffer, two bytes to a 16-bit
word, starting on a word boundary. The header is parsed from the same byte stream:
the destination and source MAC addresses, one optional 802.1Q tag, the EtherType,
then an IPv4 header of any length or the fixed IPv6 header, then four bytes of TCP or
UDP ports. Address bytes are written straight into their place in the key, so an
IPv4 address lands in the top 32 bits of its 128-bit field with zeros below. When
the frame ends the port applies the checks below in this order, and one cycle later
either commits the buffer words and sends the key, or rewinds the buffer to the start
of the frame.

.. list-table::
   :header-rows: 1

   * - Check, first match wins
     - Counter
   * - RX_ER during the frame, or length below 64 or above 1,518 bytes (1,522 with one VLAN tag)
     - ``RX_ERRORS``
   * - FCS residue wrong
     - ``RX_FCS_ERRORS``
   * - EtherType neither IPv4 nor IPv6, IPv4 version not 4 or IHL below 5, IPv6 version not 6
     - ``RX_NON_IP``
   * - ingress buffer filled during the frame, key FIFO or status FIFO full
     - ``RX_OVERFLOW``
   * - none of the above, key and frame status sent
     - ``RX_FRAMES``

A byte other than ``0x55`` before the SFD, RX_ER in the preamble, or RX_DV falling
before the SFD also counts in ``RX_ERRORS``, and the rest of that frame is ignored.
RX_ER while RX_DV is low between frames is ignored and counted nowhere.
Lengths count from the destination address to the end of the FCS.

The key record (``fib_pkg::key_t``) carries the port number as ``source``, the frame
length, a 32-bit ``seq`` that counts accepted frames of the port (the first frame accepted
after a receive reset has seq 0), and a zero ``tag``.
``proto`` is the IPv4 protocol or the IPv6 next header. The ports are filled only
for TCP and UDP, only when an IPv4 fragment offset is zero, and only when all four
port bytes precede the FCS. IPv6 extension headers are not followed, so a packet
with one has the extension's code as ``proto`` and zero ports.

At the frame decision a frame status with ``seq``, buffer start and length is pushed
towards the transmit side, and the key towards the core. On the core side the key is
offered to pipe ``p`` as ``port_valid``/``port_key`` in the cycle after it leaves the
FIFO, and the pipe always takes it. ``port_key`` is defined only while ``port_valid``
is high. Results whose ``source`` names the port return through a second FIFO to
``clk_tx``.

Pairing and egress
------------------

The reader of each port holds the heads of its status and result FIFOs in registers
and compares their ``seq`` in serial-number order, so the sequence may wrap. Equal
numbers pair. If the two differ the older one is dropped and ``PAIR_DROPS`` counts it,
so a lost result costs only its own frame. A paired result with a nonzero reason
drops the frame and counts ``LOOKUP_DROPS``. Otherwise the reader asks the egress
queue of the result's port for room for the whole frame, ``ceil(length / 2) + 1``
words with the length word that leads it. If the queue has no room the frame is
dropped and ``TX_ADMIT_DROPS`` of the egress port counts it, which is how
oversubscription appears. If it has room the frame is copied 16 bits per ``clk_tx``
cycle and committed to the queue only after its last word, so a copy that stops early
leaves nothing behind. Every ingress buffer region is released in frame order as its
frame is copied or dropped.

Each egress queue serves one copy at a time. Requests from the four readers are
granted round robin, one whole frame per grant, starting after the last reader
served. A reader therefore waits for at most three other copies of at most 766 cycles,
about 18.4 us, in which its port can receive another 2.3 KB. That fits beside the
frame it holds (up to 1,522 bytes) in the 4 KB ingress buffer. A reader that waits
also holds back later frames of its own port for other queues.

The transmit MAC starts a frame only once it is committed whole, sends seven
``0x55`` bytes, the SFD and the frame with its own FCS, unmodified, and leaves a gap
of exactly 12 byte times before the next preamble. The header and first word of the
next frame are fetched during the gap, so back-to-back frames leave at line rate.
TXC is forwarded by ``fib_ddr_output`` with the data, high in the first half of each
cycle.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Store
     - Size
     - Reason
   * - Ingress buffer, egress queue
     - 2,048 x 16 bits, two blocks each
     - 4 KB holds two frames of 1,522 bytes, or 64 frames of 64 bytes
   * - Key FIFO, rx to core
     - 17 keys of 340 bits, one block
     - drained 2.4 times faster than minimum frames arrive
   * - Status FIFO, rx to tx
     - 33 statuses of 55 bits, one block
     - 27 minimum frames arrive during the longest wait for a grant
   * - Result FIFO, core to tx
     - 64 results of 36 bits, one block
     - every result in flight has its status still queued, so it cannot fill
       before the status FIFO refuses frames

The buffers and FIFOs use the block output register, because a block's clock-to-out
without it is 5.0 ns at speed grade 7. Their reads therefore take two cycles.

Clock-crossing FIFOs
--------------------

The key, status and result FIFOs (``fib_port_fifo``) keep their entries in one
512 x 36 block each, through the ``fib_ebr_block`` wrapper. An entry wider than 36
bits is cut into 36-bit words, word 0 holding the lowest bits, and occupies a slot of a
power-of-two number of words. The block address is the slot number above the word
number. The pointers count entries and cross in Gray code through two-flop
synchronizers.

A request is taken in one write cycle. Word 0 is registered for the block at once,
and the rest of the entry is held in flip-flops that shift down one word per cycle,
so the block's write word is always taken from the same register.
The block writes on the rising edge after each word is registered, so the word
register has a whole write cycle to the block. The write pointer moves on the same
edge as the last word's write, and the full flag stays set until then. The reader
cannot reach the slot earlier, because its block read comes four read edges after
the first synchronizer stage takes the new pointer.

The read side fetches the head entry ahead of ``read_enable``. Its words are read on
consecutive cycles and arrive two cycles later from the block's output register. A
one-word entry is presented straight from that register, and its slot is released
when it is taken. Longer entries are collected into flip-flops and their slot is
released once the last word is in, so the key and status FIFOs hold one entry more
than they have slots. A collected entry stays on ``read_data`` for three cycles after
it is taken. ``port_key`` is wired to the key FIFO's output for that reason, with
``port_valid`` registered one cycle after the pop.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Entry
     - Words, slot
     - Slots
     - Entries held
     - Request spacing
     - Entry spacing on read
   * - Key
     - 340 bits
     - 10, 16
     - 16
     - 17
     - 11 ``clk_rx`` cycles
     - 14 ``clk_core`` cycles
   * - Status
     - 55 bits
     - 2, 2
     - 32
     - 33
     - 3 ``clk_rx`` cycles
     - 6 ``clk_tx`` cycles
   * - Result
     - 36 bits
     - 1, 1
     - 64
     - 64
     - 1 ``clk_core`` cycle
     - 4 ``clk_tx`` cycles

A minimum frame with its preamble and the 12-byte gap takes 84 receive cycles
(672 ns, 33.6 core cycles) and gives one key and one status. The key FIFO can hand a
key to the core every 14 core cycles (280 ns), 2.4 times as often as keys can arrive,
and takes a request every 11 receive cycles. The status and result FIFOs are read at least
ten times faster than frames arrive.

A lookup result is stored as its ``seq`` and four more bits. Bit 3 is set when the
reason is nonzero and bits 2 to 0 then hold the reason, otherwise bits 1 and 0 hold
the egress port. A dropped frame needs no egress port, so the reader receives
meaningless port bits with every nonzero reason.

Receive clock loss
------------------

A four-bit counter runs on ``clk_rx`` without any reset, so that it keeps counting
while the receive domain is held. Its top bit toggles every 64 ns. ``clk_core``
counts the toggles, after a two-flop synchronizer, in windows of 25 cycles (500 ns).
A window with 6 to 10 toggles, where 7 or 8 are expected, means the clock is present.
A clock stopped at any time fails the window after the one it stopped in, which is
detected at most about 700 ns after the last edge. A 25 MHz or 2.5 MHz receive clock
of a slower link fails every window as well, so only 1000 Mb/s links are taken.

The clock is clean after 2,000 passing windows in a row, 1 ms. While it is not
clean the receive domain is held in reset. A failing window clears the count at once.
The hold passes a two-flop synchronizer on ``clk_rx`` into a flip-flop that drives the
reset pins, so it is asserted and released on the third ``clk_rx`` edge after it changes
in the core. It is not asserted asynchronously, because the logic it clears feeds
``seq``, the ``RX_*`` counters and the write sides of the key and status FIFOs, which
keep their values through it, and a reset that arrived near an edge could leave them
half updated. A stopped clock therefore leaves the receive side as it stood until the
clock returns. The first two edges after the return finish what was already in the
receive logic, and the hold clears the receive MAC on the third, before any input
sampled after the return reaches it.
``CLK_LOSS`` counts the windows that fail after a passing one, and
``PORT_STATUS[0]`` shows the last window's verdict.

Receive delay
-------------

Every RXD and RX_CTL input of a port passes a ``DELAYF`` (``DEL_MODE``
``USER_DEFINED``, ``DEL_VALUE`` 61) in front of its ``IDDRX1F``, and the five cells of a
port share their controls. Each falling edge of MOVE steps the cell one tap, up with
DIRECTION low and down with it high, and LOADN low returns it to 61. The count stops
at 0 and 127, where CFLAG is set, and it survives every fabric reset, since the cell
has no reset pin (Lattice Semiconductor, simulation library of the ECP5U family, cell
DELAYF). CFLAG is not used, because the controller keeps its own count.

``fib_port_delay_control`` runs on ``clk_core`` and holds ``RX_DELAY`` and the count
the cells are at. Whenever the two differ it holds the receive side and waits until the
hold is in force there, which it sees by reading the receive reset flip-flop back through
a two-flop synchronizer. That takes at least four core cycles and about 100 ns. It then
steps one tap every eight cycles (160 ns). DIRECTION is set two cycles before MOVE rises,
MOVE is high for two cycles and low for six, and the count follows on the falling edge.
Four cycles after the cells reach the register the hold is released. The hold enters the
port as the clock monitor's verdict does, so the port leaves service through the flush
below and runs again about 0.3 us later without waiting for a clean clock. The other
ports and the core keep running.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - write while the port runs
     - [6:0] takes the value at once and [8] reads 1 until the cells have reached
       it. The port is out of service for 0.3 us plus 160 ns a tap.
   * - write during a step
     - The target moves to the new value. The cells step from where they are to the
       last value written without releasing the port in between.
   * - write of the value the cells are at
     - Nothing happens and the port keeps running.
   * - write while the receive clock is stopped
     - [6:0] takes the value at once and [8] stays 1. Without the clock the hold
       cannot take effect, so the cells wait, and step once the clock has returned
       and the hold is in force. The port stays held by the clock monitor and runs
       again 1 ms after the clock returns, with the new count.
   * - core reset or PLL relock
     - The register returns to 61 and the receive side is held from the start of the
       reset. LOADN is driven low once the hold is seen in force, about 100 ns later,
       during the reset or after it, and stays low until eight cycles after the reset,
       so the cells are at 61 before the port runs again. With the receive clock
       stopped the load waits for the clock. Without the load a sweep that left the
       cells at 66 would put a later write of 64 at 69.
   * - receive or transmit reset
     - No effect on the register or the cells.

Port control and flush
----------------------

A small controller on ``clk_core`` decides when the port runs. Any of a clock that is
not clean, a reset of the receive or transmit domain, a core reset, or the port
enable input low takes it out of service through the same sequence.

1. The core stops taking keys and drops results of the port, counting them in
   ``RESULT_DROPS``. The transmit side is asked to flush. A reader that is already
   copying finishes that frame first, then empties its pairing registers, releases
   its buffer pointer and reports back.
2. Only then is the receive side asked to flush, which clears the write pointers of
   the key and status FIFOs and of the ingress buffer. Read sides are flushed before
   write sides so that no reader ever sees a write pointer move back while it still
   takes entries. For the same reason the write side of every port FIFO has no reset
   and is cleared only by this step.
3. The controller waits until every result owed for a key it handed over has arrived.
   It counts keys out and results back, and because a result that never returns would
   hold the port down, 1,023 core cycles without a key (20.5 us, far beyond the
   84-cycle lookup latency) also count as drained.
4. Both requests drop. Each side becomes ready only after it has seen a full request,
   so a reset of either domain, however short, keeps the port out until the
   controller has flushed it. The port runs again once both sides report ready.

The receive MAC waits for RX_DV low after every flush, so it never starts inside a
frame. With no result owed the sequence takes about 270 ns. ``PORT_STATUS[1]`` and
the ``port_up`` output show that the port runs.

Resets
------

Every domain reset is asserted asynchronously and released synchronously to its own
clock. ``rst_rx_n`` may be released at any time, because the port synchronizes it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the ports
   * - ``rst_rx_n[p]`` alone
     - Receive MAC, header parser and buffer writer of port ``p`` reset, and its
       ``RX_*`` counters and ``seq`` cleared. The port goes through the flush above.
       Frames in its ingress buffer, keys not yet taken and frames already received
       are lost, results still owed are dropped and counted. A frame that starts in
       the first cycle after the reset is ignored whole. The other ports and the core
       are not touched.
   * - ``rst_tx_n`` alone
     - Egress queues, transmit MACs, readers and the ``TX_FRAMES``,
       ``TX_ADMIT_DROPS``, ``PAIR_DROPS``, ``LOOKUP_DROPS``, ``FLUSH_DROPS`` and
       ``STRAY_RESULTS`` counters of all four ports reset. A frame on the wire is cut short, and the link partner sees a
       runt or an FCS error. Every port then flushes as above, losing the frames in
       its ingress buffer. The transmit pins stay idle until frames received after
       the flush reach the queues.
   * - ``rst_core_n`` alone
     - Port controllers, clock monitors, the core sides of the key and result FIFOs,
       the register blocks, ``CLK_LOSS`` and ``RESULT_DROPS`` reset, and
       ``RX_DELAY`` returns to 61 with its cells loaded (see Receive delay). Because the
       monitors restart, each receive domain is held until its clock has been clean
       for 1 ms again. Receive and transmit counters keep their values. The register
       bus is not ready while the reset is asserted, and a request in the first
       cycle after it is taken one cycle later.
   * - clock loss of port ``p``
     - Receive domain held in reset while the clock is not clean, otherwise as
       ``rst_rx_n[p]``, except that the ``RX_*`` counters and ``seq`` are kept.
       ``CLK_LOSS`` counts the loss.

Registers
---------

Each port has a block of registers at ``0x0400 + 0x40 * p``. Only ``RX_DELAY`` is
writable, writes to other offsets are taken and ignored, and offsets not listed read
zero. Counters are 32 bits, wrap, and
live in the domain named. Each counts a registered event, one cycle of its domain
after the frame or drop it counts, so that the counter can sit beside the core-domain
copy without its enable reaching back into the port's logic. The core reads them
through a copy that the counting domain refreshes about every 100 ns, so a read can
lag a count by that much. While
the receive clock is absent the copy keeps the last value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain, cleared by
     - Contents
   * - ``0x00``
     - ``RX_FRAMES``
     - rx, ``rst_rx_n``
     - Frames accepted, whose key was sent
   * - ``0x04``
     - ``RX_FCS_ERRORS``
     - rx, ``rst_rx_n``
     - Frames with a wrong FCS
   * - ``0x08``
     - ``RX_NON_IP``
     - rx, ``rst_rx_n``
     - Frames that are not IPv4 or IPv6
   * - ``0x0C``
     - ``RX_OVERFLOW``
     - rx, ``rst_rx_n``
     - Frames dropped for lack of buffer or FIFO room
   * - ``0x10``
     - ``TX_FRAMES``
     - tx, ``rst_tx_n``
     - Frames sent by this port
   * - ``0x14``
     - ``TX_ADMIT_DROPS``
     - tx, ``rst_tx_n``
     - Frames refused by this port's egress queue
   * - ``0x18``
     - ``PAIR_DROPS``
     - tx, ``rst_tx_n``
     - Frames of this port dropped because their result never came, seen on a ``seq``
       mismatch
   * - ``0x1C``
     - ``LOOKUP_DROPS``
     - tx, ``rst_tx_n``
     - Frames of this port whose result has a nonzero reason
   * - ``0x20``
     - ``CLK_LOSS``
     - core, ``rst_core_n``
     - Receive clock losses
   * - ``0x24``
     - ``PORT_STATUS``
     - core, ``rst_core_n``
     - [0] receive clock present, [1] port enabled and running
   * - ``0x28``
     - ``RX_ERRORS``
     - rx, ``rst_rx_n``
     - Framing errors: preamble, RX_ER, length
   * - ``0x2C``
     - ``RESULT_DROPS``
     - core, ``rst_core_n``
     - Results of this port dropped on the core side while the port was flushed
   * - ``0x30``
     - ``RX_DELAY``
     - core, ``rst_core_n`` (to 61)
     - RW, [6:0] receive delay taps, [8] cells not yet at [6:0]
   * - ``0x34``
     - ``FLUSH_DROPS``
     - tx, ``rst_tx_n``
     - Frames of this port lost to a flush and not in ``RESULT_DROPS``
   * - ``0x38``
     - ``STRAY_RESULTS``
     - tx, ``rst_tx_n``
     - Results of this port dropped on a ``seq`` mismatch without a frame

Counter identity
----------------

Every frame counted in ``RX_FRAMES`` leaves through exactly one of the counters below,
each counted once per frame. A frame goes to one egress port, so a copy and a sent
frame are the same frame.

.. list-table::
   :header-rows: 1

   * - Where the frame ends
     - Counter, port
   * - sent whole by the transmit MAC
     - ``TX_FRAMES``, egress port
   * - refused by the egress queue for lack of room
     - ``TX_ADMIT_DROPS``, egress port
   * - result with a nonzero reason
     - ``LOOKUP_DROPS``, ingress port
   * - result never came, a later result met its status
     - ``PAIR_DROPS``, ingress port
   * - result dropped on the core side while the port was out of service
     - ``RESULT_DROPS``, ingress port
   * - any other loss to a flush: key flushed before the core took it, result or
       status flushed on the transmit side, a frame accepted while the flush ran, a
       copy abandoned when the flush met its grant
     - ``FLUSH_DROPS``, ingress port

The flush losses are counted by sequence number, because most of them happen inside
the FIFOs. After every flush the receive side writes a marker status with the
``seq`` of its next frame, and the port control writes a marker result with the value
of ``RESULT_DROPS`` as the port runs again. The reader takes the two markers as a pair.
The frames from the last status it finished up to the marker's ``seq`` were lost, and
the results that the core dropped since the previous pair belong to frames among them,
so ``FLUSH_DROPS`` grows by the first number less the second. A marker of a receive
side whose ``seq`` restarted, or the first pair after a transmit reset, sets the
reader's base and counts nothing. A result without a frame (a duplicate, or one
older than the status it meets) goes to ``STRAY_RESULTS`` and is not a frame.

``RESULT_DROPS`` starts again from zero at a core reset, so the first marker pair that
the reader takes afterwards must take off the whole count rather than its growth. Its
core marker carries a restart flag for that. The marker written as the port runs again
is the first result of its run, and the next flush can discard it before the reader
takes it. The reader therefore reports whether it took a marker pair, holding the report
while the transmit side is flushed, and the port control keeps the flag set on every
marker until the flush that ends a run with a flagged marker finds that report set.
Since the next marker is written only after that flush, exactly the first pair taken
after the core reset carries the flag.

Between two snapshots of all four ports, each taken with no frame arriving, every
egress queue empty and every port running, and with no receive, transmit or core reset
between them,

    sum of the growth of ``RX_FRAMES`` = sum of the growth of ``TX_FRAMES`` +
    ``TX_ADMIT_DROPS`` + ``PAIR_DROPS`` + ``LOOKUP_DROPS`` + ``RESULT_DROPS`` +
    ``FLUSH_DROPS``,

each sum taken over the four ports. A port that is out of service counts its flush
losses when it runs again, so the identity needs every port running. A clock loss, a
disable and a tap step hold the receive side without a receive reset and keep the
identity. A result duplicated by the lookup while the port is flushed would be taken
off twice, which the lookup core never does.

Unit top
--------

``fib_ports`` has the following ports. The parameter ``CLEAN_WINDOWS`` (2,000) sets
the clean-clock time in 500 ns windows.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction, width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - Core clock and its reset
   * - ``clk_tx``, ``rst_tx_n``
     - in
     -
     - Shared 125 MHz transmit clock and its reset
   * - ``rst_rx_n``
     - in, 4
     - any
     - Receive reset of each port
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in, 4, 4, 4 x 4
     - own
     - Receive pins of each port, RXC is that port's ``clk_rx``
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out, 4, 4, 4 x 4
     - ``clk_tx``
     - Transmit pins of each port
   * - ``port_valid``, ``port_key``
     - out, 4, 4 x ``key_t``
     - ``clk_core``
     - Key for pipe ``p``, always taken, defined only with ``port_valid``
   * - ``res_valid``, ``res``
     - in, 4, 4 x ``result_t``
     - ``clk_core``
     - Result of pipe ``p``; only results whose source is port ``p`` are used
   * - ``port_enable``
     - in, 4
     - ``clk_core``
     - ``CONTROL[3:0]``
   * - ``rx_clock_present``, ``port_up``
     - out, 4
     - ``clk_core``
     - ``STATUS[3:0]`` and ``STATUS[7:4]``
   * - ``bus_valid``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - in
     - ``clk_core``
     - Register requests for ``0x0400`` to ``0x04FF``
   * - ``bus_ready``, ``bus_rvalid``, ``bus_rdata``
     - out
     - ``clk_core``
     - One read response per read, the cycle after the request is taken

Clock crossings
---------------

Every path between ``clk_rx``, ``clk_core`` and ``clk_tx`` is one of the crossings
below. Every crossing leaves a flip-flop. Each gray pointer moves by one step per
source cycle. Multi-bit data is only sampled after a synchronized pointer or toggle
shows it was written at least one destination cycle earlier, which holds while every
routed crossing path is shorter than the 8 ns ``clk_rx`` and ``clk_tx`` period. Where
a synchronizer has a synchronous clear, a LUT merges the clear, which belongs to the
destination domain, in front of the first stage. The routed delays of one port are
recorded in ``runs/ooc_port.md``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - key record, 340 bits
     - rx
     - core
     - block RAM FIFO of ten 36-bit words per key, 5-bit gray pointers through
       two-flop synchronizers both ways
   * - frame status, 55 bits
     - rx
     - tx
     - block RAM FIFO of two words per status, 6-bit gray pointers
   * - lookup result, 36 bits
     - core
     - tx
     - block RAM FIFO, 7-bit gray pointers
   * - ingress buffer words
     - rx
     - tx
     - dual-clock block RAM, read only for frames whose status has crossed
   * - ingress release pointer, 12 bits
     - tx
     - rx
     - gray code through a two-flop synchronizer, walked one word per cycle
   * - receive counters, 160 bits
     - rx
     - core
     - toggle handshake, data held stable while the core samples it
   * - transmit counters, 192 bits
     - tx
     - core
     - toggle handshake, as above
   * - ``DELAYF`` LOADN, MOVE, DIRECTION
     - core
     - rx (the cells in front of the ``IDDRX1F``)
     - flip-flops of ``fib_port_delay_control``, changed only while the receive side
       is held in reset (see Receive delay)
   * - receive clock toggle
     - rx
     - core
     - two-flop synchronizer, edges counted
   * - receive hold (clock not clean or taps moving)
     - core
     - rx
     - two-flop synchronizer into the flip-flop that drives the receive reset,
       asserted and released on ``clk_rx`` edges
   * - receive hold in force
     - rx
     - core
     - two-flop synchronizer, read by the delay controller
   * - ``rst_rx_n``
     - outside
     - rx
     - asynchronous reset, released by two-flop reset synchronizers
   * - flush requests
     - core
     - rx, tx
     - two-flop synchronizers, levels held for a full handshake
   * - flush acknowledge and ready, marker pair taken
     - rx, tx
     - core
     - two-flop synchronizers, registered levels. The marker report is set at
       least one ``clk_tx`` cycle before the flush acknowledge rises and holds
       while the transmit side is flushed
   * - RXD, RX_CTL
     - pins
     - rx
     - ``fib_ddr_input``, source synchronous with the PHY's delay
   * - TXD, TX_CTL, TXC
     - tx
     - pins
     - ``fib_ddr_output``

The copy bus between the readers and the egress queues, and the queues and transmit
MACs themselves, run on ``clk_tx`` alone. The four ports' blocks lie on three
block-RAM rows up to 48 tile rows apart (``floorplan.rst``), so every queue registers
the four copy buses as they arrive and every reader registers the grant of the queue
it asks. A queue also takes the size of the chosen copy a cycle after the round-robin
choice. A copy therefore starts three cycles later than it would without these
registers, which no port figure depends on.

Some decisions are taken a cycle ahead so that they leave a flip-flop: the receive
side's address and port windows of the IP header, and the transmit MAC's word request
(``next_word``) and last byte of a frame. Simulation stops if any of them differs from
the value computed in place from the same registers. Each of the four checks was seen
to stop ``make test-port`` on a copy of the RTL with its decision planted one byte
early or with a term left out.

Verification
------------

``make test-port`` builds the testbench in ``tests/unit/port`` with Verilator and
runs it. Four PHY models drive frames on receive clocks 100 ppm fast, 100 ppm slow,
50 ppm fast and 50 ppm slow against a nominal ``clk_tx``, with the data centred on
both edges, and receive the transmit pins 2 ns after each TXC edge. A lookup stub
answers every key 84 core cycles later, with the egress port and the drop taken from
one byte of the destination address, and can lose a result. Every key is compared
with the key the testbench derives from the frame it built, and every transmitted
frame with the frame that was sent, byte for byte, including its port and its order
among the frames of its ingress port. The run passes through these phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - Traffic and checks
   * - mixed
     - 70 slots on all ports: IPv4 and IPv6 with TCP, UDP and ICMP, IPv4 options and
       fragments, VLAN tags, 64 to 1,522 bytes, bad FCS, non-IP, runts, long frames,
       RX_ER in the frame and in the preamble, bad preamble, lookup drops, lost and
       duplicated results. Every counter exact, every frame delivered.
   * - oversubscribed
     - All four ports send back to back to port 0. Admission drops counted, every
       accepted frame either sent or counted, port 0 at line rate with a 12-byte gap.
   * - stalled
     - Results of port 3 held back 4,000 core cycles, so that the ingress buffer and
       then the status FIFO fill. Refused frames counted, every accepted frame sent.
   * - unplug
     - Port 2's clock stops 64 bytes into a frame while the previous frame's result
       is still owed. Loss seen within 1 us, other ports keep forwarding, the port
       returns 1 ms after the clock does, and no later frame is mispaired.
   * - rx reset
     - Port 1 reset mid-frame, a frame starting in the first cycle after the reset.
   * - tx reset
     - Reset mid-traffic, pins idle after it, counters restarted.
   * - core reset
     - Reset mid-traffic, a register read in the first cycle after it, ports held for
       1 ms, receive counters kept.
   * - disable, registers
     - Port enable low and high again, unmapped offsets, ignored writes.
   * - taps
     - Port 0 steps from 61 up to 66, down to 50, and to 70 then 55 with the second
       write during the first step, under traffic on every port. The cells of all
       five inputs are read from the model and must equal the register. Frames in
       flight are lost and counted, the other ports forward everything.
   * - window
     - Port 3 at 88 taps (2.2 ns, past the 2 ns of data around each edge) takes no
       good frame and counts errors, at 72 taps every frame passes.
   * - taps reset
     - Port 1 is written to 58 while its clock is stopped. The register reads 58 and
       busy while the cells stay at 61, and once the clock returns they reach 58 and
       busy falls before the port runs, 1 ms after the return. Four frames then pass
       at 58 taps. Port 0 is stepped to 66 and port 1's clock stopped again, and the
       core reset must load port 0 to 61 but leave port 1 at 58 until its clock
       returns. A write of 64 to port 0 must then give 64. Every port forwards
       afterwards.

The mixed, oversubscribed, stalled, unplug, disable and taps phases end with the
counter identity over their own snapshots, and the run checks throughout that a
delay control changes only while the receive side of its port is held (MOVE and
DIRECTION only after a core cycle of the hold).

``make test-port-markers`` builds the same testbench with ``CLEAN_WINDOWS`` 20
(10 us) and runs only the flush markers (``+markers_only``). Each case starts
from a board reset, or a core reset in the last, so that no result has been
written since the core reset. Port 0 routes to itself, and the results of the
keys it has handed over arrive while it is flushed. The pairs of flushes are a
tap step then a clock loss, a disable then a clock loss, a tap step then a
disable, a disable then a tap step, a clock loss with a tap step during the
outage then a tap step, and a tap step then a clock loss with a disable during
the outage. After a tap step, two disables 300, 400, 500 or 600 ns apart are
made while ports 1 to 3 keep every egress queue busy. In the last case the first
marker pair after a core reset is lost to a second flush before the reader takes
it, and ``FLUSH_DROPS`` must not move when the next pair is taken. Every case
checks ``RESULT_DROPS``, that ``FLUSH_DROPS`` does not change and the counter
identity over its own snapshots.

``make test-port-queue`` drives one egress queue directly: a copy abandoned before
its commit, a frame refused for lack of room and admitted once room is made, and four
readers served in turn. ``make test-port-fifo`` drives the three FIFO configurations
on their own clocks and checks the entries held and the spacings in the table above
exactly, order and contents at random rates on both sides, flushes in the port's order
in mid-traffic, in mid-entry and with a read-side reset, and that a collected entry
holds for three cycles after it is taken. ``make test-port-x`` runs a short four-state
simulation in Icarus and checks that no control output or transmit pin is unknown
after reset. It also runs the FIFO bench in Icarus, where no flag and no presented
entry may be unknown once both sides are out of reset. ``make test-port-plant`` runs the benches with a planted fault each (a
misrouted result, a corrupted frame, a lost result, a check started before reset, FIFO
words collected a cycle early) and passes only if every one of them fails. Seven more
run the delay phases alone (``+taps_only``) with a forced signal each: no LOADN after
the core reset, steps without the receive hold, no MOVE, LOADN held low, the core's
drops not taken off the flush losses, DIRECTION stuck low and a write during a step
lost.
``make lint-port`` runs Verilator's ``-Wall`` lint, ``make coverage-port`` reports
the lines of ``rtl/port`` that the testbench reaches, and ``make ooc-port`` places and
routes one port out of context.

Limitations
-----------

* Only 1000 Mb/s links are supported.
* A reader waiting for a busy egress queue holds back its port's later frames for
  other queues.
* When the transmit flush starts in the very cycle that a grant arrives, that copy
  is abandoned rather than finished, cleanly, and its frame is lost and counted in
  ``FLUSH_DROPS``.
* Flush losses are counted only when the port runs again. A marker pair lost to a
  second flush right after a receive reset leaves the reader without its base, and
  that one count of ``FLUSH_DROPS`` is then wrong. The identity excludes resets.
* A tap step takes the whole port out of service, as a clock loss does, so frames in
  flight are lost. The sweep is a bring-up procedure, not one for live traffic.
* The out-of-context run times the receive and transmit logic but not the DDR cells,
  whose timing belongs to the pin budget of the top level.
