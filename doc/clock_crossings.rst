Clock crossings
===============

Nine clocks drive registers (see ``clocks_resets.rst``). Every path from a
register, memory or asynchronous input of one clock to a register of another is
a crossing, and each crossing must be of one of the eight kinds below or be waived
as quasi-static. A reset asserted from another clock or a pin is also a crossing
into the registers of its domain that it leaves running (see Reset assertion).
``make test-cdc`` finds every crossing in the synthesized netlist
and fails on any other path. ``make cdc-routed`` compares the routed delay of each
crossing with the bound of its kind. nextpnr does not do this itself, because it
takes the four PLL outputs, the receive clocks and the USB clock as unrelated and
only reports the largest delay between each pair.

Kinds
-----

.. list-table::
   :header-rows: 1

   * - Kind
     - Structure in the netlist
     - Routed bound
   * - level
     - One register of the source clock drives the first stage of a synchronizer,
       directly or through one LUT whose other inputs belong to the destination
       (a synchronous clear). The first stage drives only the second stage.
     - source register to first stage at most one destination period
   * - gray pointer
     - Two or more levels from one source vector into one synchronizer, where
       the vector is named as a gray code in the RTL, or where each of its
       registers loads ``b[i] ^ b[i+1]`` (the last one ``b[n-1]``) of one
       vector ``b`` of other registers while its clear is inactive
     - each bit as a level, and the skew between the bits at most the shorter of
       the source and destination periods
   * - FIFO storage
     - Memory written on the source clock and read into destination registers,
       inside ``fib_async_fifo`` or ``fib_port_fifo`` with gray pointers both
       ways, or a ``fib_port_ram`` whose enclosing instance has them
     - memory to destination register at most one destination period, and no
       routed path for block RAM
   * - handshake
     - Destination registers load source registers, their inputs hold a
       synchronized request from the source, and every source register loads
       only under a synchronized acknowledge from the destination
     - source register to destination register at most one destination period
   * - reset synchronizer
     - An asynchronous reset from another clock or a pin reaches only registers
       that load a constant or the stage before them on the same reset
     - request to first stage at most one destination period
   * - reset assertion
     - An asynchronous reset asserted from a register of another clock or a pin
       clears registers whose outputs reach other registers of the destination,
       and each of those is cleared by the same assertion or left under the rule
       of a board reset, a domain reset or a synchronizer
     - none, classified by its rule
   * - related clocks
     - A path between ``clk_core`` and ``clk_core2x`` that ends in
       ``fib_mem_2r1w``, ``fib_ebr_block``, ``fib_hit_counters`` or
       ``fib_hit_pair``
     - setup and hold at the edges of the 2R1W schedule, less 0.5 ns of
       assumed skew between the two clock trees
   * - delay control
     - LOADN, MOVE and DIRECTION of a ``DELAYF`` whose output drives only
       ``IDDRX1F`` inputs of one clock, each pin driven straight by a flip-flop of
       ``fib_port_delay_control``
     - none, classified by the rule of the delay controls (see Routed check)
   * - quasi-static
     - A path of no other kind that a waiver names, with the rule that makes it
       safe and the reason the rule holds (see Waivers)
     - source register to destination register at most one destination period

A level, the words of a FIFO and the words of a handshake are all sampled at least
one destination cycle after the first synchronizer stage could have seen the
change, so a routed path shorter than one destination period keeps that order.
The bits of one gray pointer must also arrive within one source period of each
other, or two successive codes could overlap at the first stage and the
destination could take a value that was never written. A reset request that
arrives within one destination period puts the domain into reset by its second
edge. The block RAM of a FIFO holds the crossing inside the block, where the
pointers keep a read at least one destination cycle behind the write.

The delay controls have no clock of their own. A change of LOADN, MOVE or DIRECTION
moves the delay of an input that an ``IDDRX1F`` samples on the receive clock, so the
check captures the three pins on that clock. The controller changes them only while
the port's receive side is held in reset. It waits until it reads the receive reset
flip-flop back as asserted, at least four core cycles after it asks for the hold, and
releases the hold four core cycles after the last step (``port.rst``, Receive delay).
After a core reset LOADN falls once that read-back shows the hold. A sample taken while
the delay moves therefore reaches only logic in reset, and the MAC waits for RX_DV low
after the release, so no routed bound applies. The structural rule
holds the pins to flip-flops of the controller, so no other logic can move a delay. A
``DELAYF`` whose output also reaches fabric logic, or input registers of two clocks, has
no single clock to capture its controls on, and the check fails on it by itself.

``clk_core`` and ``clk_core2x`` come from one PLL with equal coarse phase, so their
paths are timed as related clocks with the windows of the 2R1W schedule (see
``fpga_wrappers.rst``). Registers that the wrapper and the hit counters load or
change only between core edges get the windows of those edges. This is the check
of ``runs/gating_run.md``, applied to the whole design.

Reset assertion
---------------

A reset synchronizer releases its domain on an edge of the domain's clock, but it
asserts at once, so the assertion reaches the cleared registers at any point of that
clock. The cleared registers are safe. A register of the same clock that takes one of
their outputs and is not cleared samples the change in its setup and hold window, and
it can keep a mix of old and new values after the reset. The check therefore follows
every asynchronous reset net back to where its assertion starts and looks at the
registers that the cleared ones feed.

The trace passes through LUTs, global buffers and reset synchronizer stages, which
assert through their reset pin. Any other flip-flop asserts on its own clock edge and
is a source, and its own asynchronous reset is followed as well, because clearing it
can assert the net. The pins and the PLL lock are sources too. A source on the clock
of the cleared registers asserts on an edge of that clock and needs no further check,
so a hold that is taken into the destination clock through a synchronizer before it
drives the reset pins passes.

For every other source, each register of the destination clock that a cleared register
feeds through logic is checked, and so are the write ports of block and distributed RAM
and the DDR output registers of that clock. A register counts as cleared when the same
source also asserts its asynchronous reset. A register whose synchronous clear is
asserted whatever its other inputs, with every register that the source clears at its
reset value, is overwritten on the next edge while the reset is still held, so it also
counts as cleared, and its own loads are checked in turn. Every other register is left
by the assertion, and the check fails on it unless one of the following rules holds.

.. list-table::
   :header-rows: 1

   * - Rule
     - Condition
     - Reason
   * - board reset
     - The source is the ``reset_n`` pin, another input pin or the PLL lock, and each
       register left has no asynchronous reset or one that the same source asserts,
       directly or through at most four single-input register stages
       (``link_sync`` of the SDRAM subsystem)
     - The board reset reaches every domain, so the design restarts as after
       configuration. A register cleared later by the same source is overwritten
       before its domain is released, and a register without reset starts unknown
       after configuration as well, which the four-state run covers.
   * - domain reset
     - The source is a register of another clock, it asserts the asynchronous reset
       of every register of the destination clock that has one, and the registers
       left have no asynchronous reset
     - The whole domain restarts, as a reset of that domain alone is specified to
       do. The design already requires its registers without reset to be written
       before they are read after configuration, and the four-state run checks this
       from the end of each domain's reset.
   * - synchronizer
     - Every register left has no reset, takes its one input from the last stage of
       the reset synchronizer and feeds only the next flip-flop of its clock
     - The register samples the reset as it would any asynchronous input, and the
       next stage resolves it (``command_sync`` of the SDRAM subsystem).

A register left with an asynchronous reset of its own keeps state across the
assertion, so it fails under either rule. A register without reset fails when the
assertion resets only part of its domain, because it can also keep state across that
partial reset, as the write side of a port FIFO does between flushes. No waiver
applies to this kind. The check prints one group per source, destination clock and
reset, with the path of the assertion, the registers left that have a reset of their
own, those left without reset, and the cleared registers that feed each list.

Crossings
---------

The tables list every crossing of the tree at commit 8db4651, from
``build/cdc/flow/inventory.json``. A port row stands for the
four ports, with ``clk_rx`` the port's receive clock. A register count of a FIFO
row counts the destination registers that read the memory. The bound is the
routed limit of the kind, from the periods 20 ns (``clk_core``), 10 ns
(``clk_core2x``, ``clk_sdram``), 8 ns (``clk_tx``, ``clk_rx``) and 16.67 ns
(``clk_usb``). No crossing is waived. The routed figures of the whole design are
given under Routed check. The transmit and USB reset requests from ``clk_core``
reach ``tx_sync`` and ``usb_sync`` through ``tx_request_sync`` and
``usb_request_sync``, each a level, so only the board reset and the PLL lock reach
those two as reset synchronizers. The SDRAM controller takes ``rst_sdram_n``
only through ``command_sync`` (see Reset assertion).

.. list-table:: Host bridge, register bus, clocks and resets
   :header-rows: 1

   * - From
     - To
     - Signal (registers)
     - Kind
     - RTL
     - Bound
   * - ``clk_usb``
     - ``clk_core``
     - host commands (50)
     - FIFO storage
     - ``host.bridge.command_fifo`` (``fib_async_fifo``)
     - 20 ns
   * - ``clk_usb``
     - ``clk_core``
     - command write pointer (5)
     - gray pointer
     - ``command_fifo.write_pointer_sync``
     - 20 ns, skew 16.67 ns
   * - ``clk_core``
     - ``clk_usb``
     - command read pointer (5)
     - gray pointer
     - ``command_fifo.read_pointer_sync``
     - 16.67 ns, skew 16.67 ns
   * - ``clk_core``
     - ``clk_usb``
     - replies (34)
     - FIFO storage
     - ``host.bridge.reply_fifo`` (``fib_async_fifo``)
     - 16.67 ns
   * - ``clk_core``
     - ``clk_usb``
     - reply write pointer (5)
     - gray pointer
     - ``reply_fifo.write_pointer_sync``
     - 16.67 ns, skew 16.67 ns
   * - ``clk_usb``
     - ``clk_core``
     - reply read pointer (5)
     - gray pointer
     - ``reply_fifo.read_pointer_sync``
     - 20 ns, skew 16.67 ns
   * - ``clk_core``
     - ``clk_usb``
     - bus master running (1)
     - level
     - ``host.bridge.core_state`` (``fib_bit_sync``)
     - 16.67 ns
   * - PLL lock
     - ``clk_core``
     - lock for ``STATUS`` (1)
     - level
     - ``host.system.lock_sync`` (``fib_bit_sync``)
     - none, see PLL lock
   * - PLL lock, ``reset_n``, ``clk_core``
     - every domain
     - domain reset requests (34)
     - reset synchronizer
     - ``host.clock_reset.*_sync`` (``fib_reset_sync``)
     - one period of the domain
   * - ``clk_core``
     - ``clk_tx``
     - transmit reset request (1)
     - level
     - ``host.clock_reset.tx_request_sync`` (``fib_bit_sync``)
     - 8 ns
   * - ``clk_core``
     - ``clk_usb``
     - USB reset request (1)
     - level
     - ``host.clock_reset.usb_request_sync`` (``fib_bit_sync``)
     - 16.67 ns

.. list-table:: Capture, replay and SDRAM controller
   :header-rows: 1

   * - From
     - To
     - Signal (registers)
     - Kind
     - RTL
     - Bound
   * - ``clk_core``
     - ``clk_sdram``
     - host commands and replay starts (69)
     - FIFO storage
     - ``capture.capture_replay.commands`` (``fib_async_fifo``)
     - 10 ns
   * - ``clk_core``
     - ``clk_sdram``
     - command write pointer (3)
     - gray pointer
     - ``commands.write_pointer_sync``
     - 10 ns, skew 10 ns
   * - ``clk_sdram``
     - ``clk_core``
     - command read pointer (3)
     - gray pointer
     - ``commands.read_pointer_sync``
     - 20 ns, skew 10 ns
   * - ``clk_sdram``
     - ``clk_core``
     - host replies (32)
     - FIFO storage
     - ``capture.capture_replay.replies`` (``fib_async_fifo``)
     - 20 ns
   * - ``clk_sdram``
     - ``clk_core``
     - reply write pointer (3)
     - gray pointer
     - ``replies.write_pointer_sync``
     - 20 ns, skew 10 ns
   * - ``clk_core``
     - ``clk_sdram``
     - reply read pointer (3)
     - gray pointer
     - ``replies.read_pointer_sync``
     - 10 ns, skew 10 ns
   * - ``clk_core``
     - ``clk_sdram``
     - records and results (4 blocks)
     - FIFO storage
     - ``capture.capture_replay.queue`` (``fib_async_fifo``, block RAM)
     - in the block
   * - ``clk_core``
     - ``clk_sdram``
     - record write pointer (7)
     - gray pointer
     - ``queue.write_pointer_sync``
     - 10 ns, skew 10 ns
   * - ``clk_sdram``
     - ``clk_core``
     - record read pointer (7)
     - gray pointer
     - ``queue.read_pointer_sync``
     - 20 ns, skew 10 ns
   * - ``clk_sdram``
     - ``clk_core``
     - replay key bursts (4 blocks)
     - FIFO storage
     - ``capture.capture_replay.keys`` (``fib_async_fifo``, block RAM)
     - in the block
   * - ``clk_sdram``
     - ``clk_core``
     - key write pointer (7)
     - gray pointer
     - ``keys.write_pointer_sync``
     - 20 ns, skew 10 ns
   * - ``clk_core``
     - ``clk_sdram``
     - key read pointer (7)
     - gray pointer
     - ``keys.read_pointer_sync``
     - 10 ns, skew 10 ns
   * - ``clk_core``
     - ``clk_sdram``
     - key bursts taken (11)
     - gray pointer
     - ``capture.capture_replay.key_taken_sync``
     - 10 ns, skew 10 ns
   * - ``clk_sdram``
     - ``clk_core``
     - controller ready (1)
     - level
     - ``capture.capture_replay.ready_sync``
     - 20 ns
   * - ``clk_core``
     - ``clk_sdram``
     - core reset as a level (1)
     - level
     - ``capture.capture_replay.link_sync``
     - 10 ns
   * - ``clk_sdram``
     - ``clk_core``
     - link reset seen (1)
     - level
     - ``capture.capture_replay.link_seen_sync``
     - 20 ns

.. list-table:: Ports, each row for ports 0 to 3
   :header-rows: 1

   * - From
     - To
     - Signal (registers)
     - Kind
     - RTL, in ``ports.rgmii_ports.port[p].unit``
     - Bound
   * - ``clk_rx``
     - ``clk_core``
     - key words (1 block)
     - FIFO storage
     - ``key_fifo`` (``fib_port_fifo``, block RAM)
     - in the block
   * - ``clk_rx``
     - ``clk_core``
     - key write pointer (5)
     - gray pointer
     - ``key_fifo.write_to_read``
     - 20 ns, skew 8 ns
   * - ``clk_core``
     - ``clk_rx``
     - key read pointer (5)
     - gray pointer
     - ``key_fifo.read_to_write``
     - 8 ns, skew 8 ns
   * - ``clk_rx``
     - ``clk_tx``
     - frame status words (1 block)
     - FIFO storage
     - ``status_fifo`` (``fib_port_fifo``, block RAM)
     - in the block
   * - ``clk_rx``
     - ``clk_tx``
     - status write pointer (6)
     - gray pointer
     - ``status_fifo.write_to_read``
     - 8 ns, skew 8 ns
   * - ``clk_tx``
     - ``clk_rx``
     - status read pointer (6)
     - gray pointer
     - ``status_fifo.read_to_write``
     - 8 ns, skew 8 ns
   * - ``clk_core``
     - ``clk_tx``
     - lookup result (1 block)
     - FIFO storage
     - ``result_fifo`` (``fib_port_fifo``, block RAM)
     - in the block
   * - ``clk_core``
     - ``clk_tx``
     - result write pointer (7)
     - gray pointer
     - ``result_fifo.write_to_read``
     - 8 ns, skew 8 ns
   * - ``clk_tx``
     - ``clk_core``
     - result read pointer (7)
     - gray pointer
     - ``result_fifo.read_to_write``
     - 20 ns, skew 8 ns
   * - ``clk_rx``
     - ``clk_tx``
     - ingress buffer words (2 blocks)
     - FIFO storage
     - ``ingress_buffer`` (``fib_port_ram``, block RAM)
     - in the block
   * - ``clk_tx``
     - ``clk_rx``
     - ingress release pointer (12)
     - gray pointer
     - ``reader.release_gray`` into ``rx.release_sync``
     - 8 ns, skew 8 ns
   * - ``clk_rx``
     - ``clk_core``
     - receive counters (160)
     - handshake
     - ``rx_snapshot`` (``fib_port_snapshot``)
     - 20 ns
   * - ``clk_rx``
     - ``clk_core``
     - receive snapshot acknowledge (1)
     - level
     - ``rx_snapshot.acknowledge_sync``
     - 20 ns
   * - ``clk_core``
     - ``clk_rx``
     - receive snapshot request (1)
     - level
     - ``rx_snapshot.request_sync``
     - 8 ns
   * - ``clk_tx``
     - ``clk_core``
     - transmit counters (192)
     - handshake
     - ``tx_snapshot`` (``fib_port_snapshot``)
     - 20 ns
   * - ``clk_tx``
     - ``clk_core``
     - transmit snapshot acknowledge (1)
     - level
     - ``tx_snapshot.acknowledge_sync``
     - 20 ns
   * - ``clk_core``
     - ``clk_tx``
     - transmit snapshot request (1)
     - level
     - ``tx_snapshot.request_sync``
     - 8 ns
   * - ``clk_rx``
     - ``clk_core``
     - receive clock toggle (1)
     - level
     - ``monitor.toggle_sync``
     - 20 ns
   * - ``clk_core``
     - ``clk_rx``
     - receive flush request (1)
     - level
     - ``rx_side.request_sync``
     - 8 ns
   * - ``clk_core``
     - ``clk_tx``
     - transmit flush request (1)
     - level
     - ``tx_side.request_sync``
     - 8 ns
   * - ``clk_rx``
     - ``clk_core``
     - receive flush acknowledge and ready (2)
     - level
     - ``control.side_sync``
     - 20 ns
   * - ``clk_tx``
     - ``clk_core``
     - transmit flush acknowledge and ready, marker pair taken (3)
     - level
     - ``control.side_sync``
     - 20 ns
   * - ``clk_core``
     - ``clk_rx``
     - receive hold while the clock is not clean or the taps move (1)
     - level
     - ``hold_sync``
     - 8 ns
   * - ``clk_rx``
     - ``clk_core``
     - receive hold in force, read back by the delay controller (1)
     - level
     - ``held_sync``
     - 20 ns
   * - ``clk_core``
     - ``clk_rx``
     - LOADN, MOVE and DIRECTION of the five receive delays (5 cells)
     - delay control
     - ``delay_control`` (``fib_port_delay_control``)
     - none

.. list-table:: Related clocks
   :header-rows: 1

   * - From
     - To
     - Signal (registers)
     - Kind
     - RTL
     - Bound
   * - ``clk_core``, ``clk_core2x``
     - the other
     - node memories and result arrays (2,944 into ``clk_core2x``, 4,356 into ``clk_core``)
     - related clocks
     - ``core.lookup_core.pair_memory[i].nodes`` (``fib_mem_2r1w``)
     - schedule windows
   * - ``clk_core``, ``clk_core2x``
     - the other
     - group and live tables (500 into ``clk_core2x``, 784 into ``clk_core``)
     - related clocks
     - ``core.lookup_core.pair_memory[i].ecmp`` (``fib_mem_2r1w``)
     - schedule windows
   * - ``clk_core``, ``clk_core2x``
     - the other
     - fine-row tables (524 into ``clk_core2x``, 660 into ``clk_core``)
     - related clocks
     - ``core.lookup_core.lane[i].resolver.fine_table`` (``fib_mem_2r1w``)
     - schedule windows
   * - ``clk_core``, ``clk_core2x``
     - the other
     - hit counter requests, results and clear done (79 into ``clk_core2x``, 41 into ``clk_core``)
     - related clocks
     - ``test.hit_counters`` (``fib_hit_counters``, ``fib_hit_pair``)
     - schedule windows

.. list-table:: Reset assertions, each port row for ports 0 to 3
   :header-rows: 1

   * - Source
     - To
     - Reset
     - Registers left
     - Result
   * - ``reset_n``, PLL lock
     - every domain
     - every domain reset
     - 0 to 3,888 per group
     - board reset
   * - ``hold[RESET_RX + p]``, ``hold[RESET_CORE]``
     - ``clk_rx``
     - ``rx_request_sync`` on ``clk_core``, ``rx_sync``, then ``rx_count_reset_sync``
       and the receive reset flip-flop
     - 225 and 790
     - domain reset
   * - ``hold[RESET_SDRAM]``
     - ``clk_sdram``
     - ``sdram_request_sync`` on ``clk_core``, ``sdram_sync``, to ``command_sync``
     - the first stage of ``command_sync``
     - synchronizer

.. list-table:: Registers per kind
   :header-rows: 1

   * - Kind
     - Destination registers
   * - level
     - 48
   * - gray pointer
     - 263
   * - FIFO storage
     - 212
   * - handshake
     - 1,152
   * - reset synchronizer
     - 42
   * - related clocks
     - 9,888
   * - quasi-static
     - 0
   * - unsynchronized
     - 0
   * - total
     - 11,605

Structural check
----------------

``find_crossings.py`` (``scripts/cdc``) reads the netlist that ``synth_ecp5``
writes and a dump of the same sources elaborated with their hierarchy kept, which
names the module of every instance. It takes the clock of every flip-flop, block
RAM port, distributed RAM write port and DDR cell from its clock pin, which must be
a PLL output or a clock pin, and fails on a clock made in logic. It then walks back
from every register input through LUTs, carry chains, muxes and the read side of
distributed RAM, and lists each register whose cone holds an element of another
clock, the PLL lock or the ``reset_n`` pin. Inputs that a LUT's function ignores
are skipped. A register with cones from two clocks is two crossings. Input pins
other than ``reset_n`` are interface timing (``io_timing.rst``), and the check only
requires that each of them is sampled on one clock.

Each crossing is classified by structure first. A register that takes exactly one
foreign bit from a register, not through its enable, and feeds exactly one register
of its own clock through at most one LUT is a first stage, and its load is the
second. First stages that sample one synchronizer are grouped, and a group of
several bits must either come from separate signals or be a gray code. A vector is
taken as a gray code when its name says so, or when the LUTs and carry cells in
front of each of its registers compute ``b[i] ^ b[i+1]`` (the last one ``b[n-1]``)
of one vector ``b`` of other registers, with any further inputs (a flush or a
clear) held at one value across the vector. The order of ``b`` is found from the
pairs, so the rule needs no names. It finds the release pointer of the ingress
buffer, whose register keeps no name through synthesis. Memory reads, handshakes
and reset chains are then judged as in the table of kinds. Synthesis merges equal
registers across instances and often names a register after a net of another
module, so the module of a register is taken from its source file where the
netlist records one.

``make test-cdc`` synthesizes the tree into ``build/cdc/flow`` with the flow's own
script, because CI runs ``test-flow`` on ``build/flow`` at the same time. It checks
that exactly the nine clocks appear and that there are at least 1,000 crossings,
then runs the written cases in ``tests/cases/cdc``. Each case is synthesized from
its source with the wrapper library and must pass or fail with the stated text. A
case named ``source.variant`` checks ``source.sv`` with the waiver file
``source.variant.waivers``.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Expected
   * - ``cdc_good``
     - level, async FIFO, snapshot handshake, reset synchronizers
     - pass, all five kinds found
   * - ``cdc_related_good``
     - one ``fib_mem_2r1w``
     - pass, related clocks
   * - ``cdc_single_flop``
     - one stage that steers a counter
     - fail
   * - ``cdc_binary_bus``
     - binary counter through ``fib_synchronizer``
     - fail, not a gray code
   * - ``cdc_gray_unnamed``
     - ``b ^ (b >> 1)`` of a counter, with a flush, under names that do not say gray
     - pass, gray pointer
   * - ``cdc_gray_skipped``
     - the same with ``b ^ (b >> 2)``
     - fail, not a gray code
   * - ``cdc_logic_before``
     - AND of two source bits into a synchronizer
     - fail
   * - ``cdc_loose_handshake``
     - synchronized request, counter not held
     - fail, not held
   * - ``cdc_foreign_reset``
     - register of one clock resets the other directly
     - fail
   * - ``cdc_stray_memory``
     - memory written and read on two clocks without pointers
     - fail
   * - ``cdc_related_outside``
     - ``clk_core`` to ``clk_core2x`` outside the wrappers
     - fail
   * - ``cdc_quasi_static``
     - step size of one clock added on the other, no waiver
     - fail
   * - ``cdc_quasi_static.waived``
     - the same with a waiver under the configuration rule
     - pass, quasi-static
   * - ``cdc_quasi_static.no_reason``
     - a waiver without its reason
     - fail
   * - ``cdc_quasi_static.wrong_source``
     - a waiver that names another source line
     - fail, the crossing stays unsynchronized
   * - ``cdc_good.stale``
     - a waiver for a crossing that is synchronized
     - fail, stale waiver
   * - ``routed_within``
     - written inventory and nextpnr report, every crossing inside its bound
     - pass
   * - ``routed_skew``, ``routed_late``
     - one gray pointer with 8.6 ns of skew, one level arriving at 21 ns
     - fail
   * - ``routed_untimed``, ``routed_unsynchronized``
     - a crossing the report does not time, an unsynchronized crossing
     - fail
   * - ``routed_pair_worst``, ``routed_related_untimed``
     - reports without detailed net timings
     - pass on the worst path per clock pair, fail with related clocks
   * - ``routed_quasi_static``, ``routed_quasi_static_late``
     - a waived crossing arriving at 3.2 ns and at 8.4 ns into ``clk_tx``
     - pass, fail
   * - ``routed_lock``
     - PLL lock into two stages and, through a LUT with ``reset_n``, into a
       reset synchronizer, with no timing for LOCK in the report
     - pass, classified by the rule of the PLL lock
   * - ``routed_lock_logic``, ``routed_lock_one_stage``
     - the same with LOCK also through a LUT into a status register, and with
       the first stage also driving logic
     - fail
   * - ``cdc_delay_good``
     - ``fib_port_delay_control`` driving the two cells of a ``fib_ddr_input`` on
       another clock
     - pass, delay control
   * - ``cdc_delay_foreign``
     - MOVE from a register outside the controller
     - fail, names the pin and the register
   * - ``cdc_delay_logic``
     - LOADN through a LUT with a second register
     - fail, not driven straight from a flip-flop
   * - ``cdc_delay_fabric``, ``cdc_delay_two_clocks``
     - the delayed pad also into a fabric register, and into input registers of
       two clocks
     - fail
   * - ``routed_delay``
     - written inventory and routed netlist, two ``IOLOGIC`` cells under one
       controller and a third with its controls tied by the packer
     - pass, classified by the rule of the delay controls
   * - ``routed_delay_logic``, ``routed_delay_foreign``
     - LOADN of one cell through a LUT, MOVE of one cell from a register outside
       the group
     - fail
   * - ``routed_delay_two_clocks``, ``routed_delay_fabric``
     - the two cells on different clock nets, the delayed pad also into a fabric
       register
     - fail
   * - ``routed_unknown_kind``
     - a group of a kind that has no routed rule
     - fail
   * - ``cdc_assert_hold``
     - a ``clk_a`` register holds ``accept`` of ``clk_b`` through a reset
       synchronizer, and ``seq``, cleared only by the domain reset, counts on it
     - fail, ``seq`` left with a reset of its own
   * - ``cdc_assert_command``
     - a ``clk_a`` register and a ``clk_b`` link reset both reset the command
       state, and the pointer that the state steps is cleared by the link reset only
     - fail, the pointer left with a reset of its own, and the board reset passes
       because it clears the pointer through the link synchronizer
   * - ``cdc_assert_partial``
     - the hold of ``cdc_assert_hold`` with a word without reset in place of ``seq``
     - fail, resets only part of ``clk_b``
   * - ``cdc_assert_board``
     - two reset pins, one clearing ``accept`` and the other ``seq``
     - fail, ``seq`` left with a reset of its own
   * - ``cdc_assert_synchronous``
     - the hold taken into ``clk_b`` by a synchronizer and a flip-flop before it
       clears ``accept``
     - pass
   * - ``cdc_assert_cleared``
     - the hold also clears ``seq``
     - pass
   * - ``cdc_assert_domain``
     - a ``clk_a`` register resets the whole ``clk_b`` domain, which has a word
       without reset
     - pass, by the rule of a domain reset
   * - ``cdc_assert_stage``
     - a ``clk_a`` register resets one pin register of ``clk_b``, and a two-flop
       synchronizer without reset samples that reset for the rest of ``clk_b``
     - pass, first stages of synchronizers
   * - ``cdc_assert_stage_loads``
     - the same with the first stage also feeding logic of its own
     - fail, resets only part of ``clk_b``
   * - ``routed_reset_assertion``
     - written inventory with one group under each rule of a reset assertion
     - pass, classified by its rule
   * - ``routed_reset_assertion_no_rule``
     - the same group without its rule
     - fail

On the tree of the Crossings tables the design check passes with 11,605
registers in 328 groups and none unsynchronized, and the 25 cases then written
give the expected result (``make test-cdc`` in CI at commit ``8db4651``). With
the three cases of the PLL lock, ``make test-cdc-cases``, which runs the cases
without the design, gives 28 passed and 0 failed on the working tree of
``596e292``. With the eleven cases of the delay controls and the unknown kind it
gives 39 passed and 0 failed on the working tree of ``8cb67ea``, where ``make
test-cdc`` also passes the design with 8,815 registers in 333 groups, among them
the four delay-control groups of five cells each.

With the eleven cases of the reset assertion, ``make test-cdc-cases`` gives 50 passed
and 0 failed on ``565b684`` with this check, and ``make test-cdc`` passes the design with
31,979 registers in 380 groups, none unsynchronized. 44 of the groups, with 23,162
registers, are reset assertions left under a rule.

Waivers
-------

A crossing that has no synchronizer because it does not need one is waived in a
``.txt`` file under ``scripts/cdc/waivers``, and ``make test-cdc`` and ``make
cdc-routed`` pass every such file to the check. Each waiver is a block of lines, separated from
the next by a blank line.

.. list-table::
   :header-rows: 1

   * - Line
     - Content
   * - ``crossing``
     - source clock, ``->``, destination clock and the group name that the check
       prints (``clk_a -> clk_b count``)
   * - ``source``
     - one line per source register, by its name or its always block
       (``tests/cases/cdc/cdc_quasi_static.sv:18``). Every source of the group
       must be named, and every name must match a source.
   * - ``rule``
     - ``quiet`` or ``configuration``
   * - ``reason``
     - why the rule holds, in at least eight words, on one or more lines

Under ``quiet`` the destination uses the value only while its own domain is held
in reset or idle, and the source changes it only then. Under ``configuration`` the
value is set before the destination domain leaves reset and does not change while
that domain runs. The check cannot prove either rule, so the reason must name the
mechanism that enforces it. A waived group is listed as quasi-static and gets the
routed bound of a level. A waiver that matches no unsynchronized group, because the
path is gone, is now synchronized or has another source, fails the check, and so
does a block without a reason or with an unknown rule. No crossing of the design
is waived at present, so the folder does not exist.

Routed check
------------

``make cdc-routed`` runs the structural check on the netlist that was routed
(``CDC_SYNTH``, default ``build/flow``) and ``check_routed.py`` on the nextpnr
outputs (``CDC_RUN``, the same folder by default). It writes ``bounds.txt`` and
``bounds.json`` to ``CDC_OUT``, by default ``build/cdc/routed/<run>``, where
``<run>`` is the name of the run folder. For each crossing it takes nextpnr's
arrival time at the first destination register from the detailed net timings of
the report, which include clock to output, logic and routing. nextpnr labels
each net with one launch clock only, so where the last net also carries
destination paths, the largest arrival of that pin is taken as an upper bound.
The related clocks are checked by ``scripts/ooc/check_crossings.py`` on every
``clk_core`` and ``clk_core2x`` endpoint, and the routed check fails if a
related register of the inventory has no timing in the report. The synchronizer
of the PLL lock, the delay controls and the reset assertions are judged by the rules
below. Any other
group without a routed figure, and every group of a kind that the routed check
has no rule or bound for, is listed as failed, and the remaining groups are still
checked.

The target needs the netlist and file list of the synthesis, the report
(``pnr_report.json``), the routed netlist (``routed.json``) and the clock insertion
delays (``clocks.json``), and it fails at once, naming the missing files, without
any of them. The inventory and ``bounds.json`` are deleted before the checks run,
so a failed run cannot leave older figures behind.

PLL lock
~~~~~~~~

The LOCK output of EHXPLLL has no launching clock, and nextpnr gives it no timing
arc, so the report has no arrival time for it. LOCK is therefore treated like an
asynchronous pin. Its synchronizer has no delay bound, because a level with no
launch edge can arrive at any time and two stages resolve it as they would a pin.
In place of a bound, the check requires that the synchronizer is exactly two
stages, which it verifies in the routed netlist (``--netlist``, or the netlist
named by the inventory when none is given):

* LOCK drives the data pin of every first stage of the group directly, with no
  LUT between.
* Each first stage has no clock enable, and its output drives only the data pin
  of one flip-flop on the same clock net, which has no clock enable either.
* Every other path from LOCK passes only through LUTs and carry cells and ends at
  the asynchronous reset pin (LSR) of a flip-flop. These are the reset requests,
  which the structural check already holds to the reset synchronizer kind.

A group that meets the rule passes and is printed as classified by the rule of
the PLL lock, with its reason. A load of LOCK anywhere else, logic between LOCK
and the first stage, or a first stage with other loads fails the group and names
the cell.

Delay controls
~~~~~~~~~~~~~~

A delay-control group has no routed bound. Its pins change only while the receive
side behind the cells is held in reset, so the time a change takes to reach a cell
does not matter, and nextpnr gives LOADN, MOVE and DIRECTION no timing arc. A routed
run of the case ``cdc_delay_good`` on the device reports no arrival at them. The
group is classified by rule instead, in the routed netlist, where nextpnr has packed
each ``DELAYF`` with its ``IDDRX1F`` into one ``IOLOGIC`` cell:

* Every LOADN, MOVE and DIRECTION pin of an ``IOLOGIC`` cell that the packer has not
  tied to a constant is driven straight by a flip-flop that the inventory lists as
  a source of a delay-control group, and all pins of one cell by the same group.
* Each group drives exactly as many cells as it has crossings, and they share one
  clock net.
* The delayed pad (INDD) of each cell drives only the cell's own input register.

A group that meets the rule passes and is printed as classified by the rule of the
delay controls. A pin driven through logic or from another flip-flop, a group whose
cell count differs from the inventory, and a netlist that still holds ``DELAYF``
cells, which is not the routed one, fail the group and name the cell.

Reset assertions
~~~~~~~~~~~~~~~~

A reset assertion group has no routed bound, because a register left by the
assertion takes a mix of old and new values however late the assertion arrives. The
group passes when the inventory marks it with the rule of a board reset or of a domain
reset, which the structural check has already applied to the same netlist, and fails
with any other rule or none. A reset assertion that no rule allows is listed as
unsynchronized and fails as such. Once such a hold is taken into the destination
clock by a synchronizer before it clears anything, its path is an ordinary level and
gets that bound.

Figures
~~~~~~~

In the release run of ``d0c4994`` (``runs/release.md``), every one of the 381 groups of
each of the four seeds is within its bound or classified by rule (48 groups, the lock's
synchronizer by the rule of the PLL lock), and the 8,646 ``clk_core`` and
``clk_core2x`` endpoints of each seed have no setup or hold failure. On seed 4, the
committed seed, the largest reset-synchronizer delay against its bound is 6.47 ns of
16.67 ns (the USB reset, from the reset pin), the largest gray-pointer delay 3.09 ns of
8 ns (skew 2.97 ns of 8 ns), the largest FIFO storage delay 13.24 ns of 20 ns (host
commands, ``clk_usb`` to ``clk_core``) and the largest handshake delay 6.70 ns of 20 ns.
The receive reset requests reach their synchronizers from their ``clk_core`` registers
in 0.99 to 1.55 ns of 8 ns, the transmit request in 2.63 ns and the SDRAM request in
1.25 ns of 10 ns. The board reset pin reaches its ``clk_core`` synchronizers in at most
9.97 ns of 20 ns (the SDRAM request on seed 1).

The routed figures below are from run V of ``runs/full_pnr.md`` (the netlist of
commit 2b3bf5c with the committed floorplan and seed), checked again with the
rule of the PLL lock on the working tree of ``596e292``::

    make cdc-routed CDC_RUN=<copy of run V> CDC_SYNTH=<its synthesis folder> CDC_OUT=<folder>

Every one of the 332 groups is within its bound or classified, the lock's
synchronizer by the rule of the PLL lock. The 11,628 ``clk_core`` and
``clk_core2x`` endpoints have no setup or hold failure. The worst setup slack is
2.29 ns (``clk_core`` to the falling ``clk_core2x`` edge in the 5 ns window) and
the worst hold slack 0.58 ns (the port b word, ``clk_core2x`` to ``clk_core`` on
the same edge), with 0.5 ns of uncertainty in both.

.. list-table:: Routed figures of run V
   :header-rows: 1

   * - Kind
     - Groups within bound
     - Largest delay against its bound
   * - FIFO storage
     - 22 of 22
     - 11.20 ns of 20 ns (host commands, ``clk_usb`` to ``clk_core``)
   * - gray pointer
     - 41 of 41
     - 2.97 ns of 8 ns, skew 5.86 ns of 8 ns (port 3 status and port 1 key FIFOs)
   * - handshake
     - 8 of 8
     - 4.25 ns of 20 ns (port 1 receive snapshot)
   * - level
     - 40 of 40, the PLL lock by its rule
     - 2.54 ns of 10 ns (capture link state)
   * - reset synchronizer
     - 24 of 24
     - 7.39 ns of 8 ns (transmit reset)
   * - related clocks
     - 197 of 197
     - setup and hold by ``scripts/ooc/check_crossings.py``

The same check on the products of runs X (seed 2) and W (seed 3), through the dry
run of ``make release`` on the same tree, finds every group of X within its bound or
classified. On W the two groups of the receive reset of port 0
(``host.clock_reset.rx_reset[0].rx_sync``, from the asynchronous request and from
``clk_core``) take at most 8.65 ns against the 8 ns bound of a reset synchronizer
and fail. In run U, placed before the ports' block RAMs were fixed, the reset
requests of receive ports 0, 1 and 3 took 8.03 to 9.59 ns and failed.

Findings
--------

Two paths of the tree at commit f285255 were of no allowed kind, and the
structural check failed on 88 registers. Both are fixed in the RTL.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Effect
     - Fix
   * - PLL lock (``pll_locked``) sampled by ``led[0]`` in the board lights of
       ``fib_top`` without a synchronizer
     - 1
     - the lock LED could go metastable when the lock fell, just before the
       board reset cleared it
     - ``led[0]`` loads a constant 1 under ``rst_board_n``, which the PLL lock
       already holds through its reset synchronizer, so the light still shows
       the lock
   * - ``bus_ready`` of ``fib_hit_counters`` depended through ``clear_busy`` on
       ``pairs[i].counters.clear_done_toggle``, a ``clk_core2x`` register
     - 87
     - a ``clk_core2x`` path left the hit counters through the register decoder
       and the bus master into the command and reply FIFOs of the host bridge,
       with 10 ns from the toggle's edge between core edges, and no check
       timed it
     - the done toggles are taken into ``clear_done_seen`` on ``clk_core``
       inside ``fib_hit_counters``, and ``clear_busy`` compares that copy, so
       ``HIT_STATUS[1]`` falls one core cycle later than before

The reset assertion rule found two more paths, on the tree of ``44a4c38``, where
``make test-cdc`` failed with 7,012 registers in nine groups. Both are fixed in the RTL.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers left
     - Effect
     - Fix
   * - ``receive_allowed`` (``clk_core``) formed ``hold_n`` with ``rst_rx_n``, and
       ``rx_reset_sync`` asserted ``rx_reset_n`` at any point of ``clk_rx``. A core
       reset cleared ``receive_allowed`` and took the same path.
     - ``seq``, ``restart`` and the five event flags of ``fib_port_rx``, which only
       ``rx_count_reset_n`` clears, and the write pointers and staging registers of
       the key and status FIFOs (828 per port)
     - a hold could leave ``seq`` or a receive counter half stepped, and a FIFO
       write pointer with a wrong value until the next flush
     - the hold passes ``hold_sync`` into the flip-flop that drives the receive
       reset, so it asserts on a ``clk_rx`` edge (``port.rst``)
   * - ``hold[RESET_SDRAM]`` (``clk_core``) through ``sdram_sync`` asserted
       ``rst_sdram_n``, and ``command_reset`` reached the controller through
       ``command_buffer`` with no ``clk_sdram`` register
     - the keys FIFO write pointer, the slot choice and ``pending_count``,
       ``pending_head``, ``fetch_left``, ``fetch_issued``, ``fetch_done``,
       ``done_phase``, ``key_reserved`` and ``key_written`` (388)
     - a command reset could corrupt the record of taken work and the keys FIFO
       pointer that it keeps so that nothing taken is lost
     - ``rst_sdram_n`` passes ``command_sync`` before the command reset, and no
       register takes it at once (``sdram.rst``, Resets)

Not checked
-----------

* The polarity of the logic on a reset net. A source is listed when it can reach
  the net, even where it can only release it, so the check may report more than
  there is.
* A clear through the data input of a register. Only a synchronous clear on the
  reset pin counts as cleared, and other registers are reported as left.
* That a register without reset is written before it is read after a reset of its
  domain, on which the rules of a board and a domain reset rest.
* Registers that synthesis leaves without a name are reported by the source line of
  their block.

* That the controller changes LOADN, MOVE and DIRECTION only while the receive
  side is held. The rule of the delay controls shows only where the pins come
  from, and the port testbench checks the hold around every change.
* A ``DELAYF`` whose controls come from registers of its own receive clock forms
  no crossing, so the structural check does not judge it. The routed check fails
  on it only when the design has at least one delay-control group.
* That a gray code changes one bit per source cycle. The structural rule shows
  the encoding ``b ^ (b >> 1)``, but not that ``b`` counts in the order that the
  pairs give, and a named vector is taken on its name. The FIFO and port
  testbenches exercise the pointers. A gray pointer also jumps to zero on a reset
  or a port flush, which is safe only because the far side is reset or flushed
  first (``port.rst``).
* That a handshake holds its data for the whole request. The structure shows that
  the source loads only under the synchronized acknowledge, and the port testbench
  checks the counters.
* The rule of a waiver, which rests on its written reason.
* Metastability itself. Two stages at these frequencies are taken as enough, and
  no MTBF figure is derived.
* The arrival of the PLL lock at its first stage, which nextpnr does not time.
  The rule of the PLL lock checks only the structure.
* The phase of ``clk_core`` against ``clk_core2x`` on the device, and the clock
  tree skew, which nextpnr does not model. The 0.5 ns margin is assumed, as in the
  gating run.
* I/O timing of the synchronous pins, which ``io_timing.rst`` covers.
* Any corner other than nextpnr's single speed model of grade 7.
