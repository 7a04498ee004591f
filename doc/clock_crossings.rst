Clock crossings
===============

Nine clocks drive registers (see ``clocks_resets.rst``). Every path from a
register, memory or asynchronous input of one clock to a register of another is
a crossing, and each crossing must be of one of the six kinds below. ``make
test-cdc`` finds every crossing in the synthesized netlist and fails on any other
path. ``make cdc-routed`` compares the routed delay of each crossing with the bound
of its kind. nextpnr does not do this itself, because it takes the four PLL
outputs, the receive clocks and the USB clock as unrelated and only reports the
largest delay between each pair.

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
       the vector is named as a gray code in the RTL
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
   * - related clocks
     - A path between ``clk_core`` and ``clk_core2x`` that ends in
       ``fib_mem_2r1w``, ``fib_ebr_block``, ``fib_hit_counters`` or
       ``fib_hit_pair``
     - setup and hold at the edges of the 2R1W schedule, less 0.5 ns of
       assumed skew between the two clock trees

A level, the words of a FIFO and the words of a handshake are all sampled at least
one destination cycle after the first synchronizer stage could have seen the
change, so a routed path shorter than one destination period keeps that order.
The bits of one gray pointer must also arrive within one source period of each
other, or two successive codes could overlap at the first stage and the
destination could take a value that was never written. A reset request that
arrives within one destination period puts the domain into reset by its second
edge. The block RAM of a FIFO holds the crossing inside the block, where the
pointers keep a read at least one destination cycle behind the write.

``clk_core`` and ``clk_core2x`` come from one PLL with equal coarse phase, so their
paths are timed as related clocks with the windows of the 2R1W schedule (see
``fpga_wrappers.rst``). Registers that the wrapper and the hit counters load or
change only between core edges get the windows of those edges. This is the check
of ``runs/gating_run.md``, applied to the whole design.

Crossings
---------

The table lists every crossing of the tree at commit 87c5ca2, from
``build/cdc/flow/inventory.json``. A port row stands for the four ports, with
``clk_rx`` the port's receive clock, and its routed figure is the worst of the
four. A register count of a FIFO row counts the destination registers that read
the memory. The periods are 20 ns (``clk_core``), 10 ns (``clk_core2x``,
``clk_sdram``), 8 ns (``clk_tx``, ``clk_rx``) and 16.67 ns (``clk_usb``). Routed
figures are the largest arrival at the first destination register, clock to
output included, from the run described under Routed check. A figure marked
"at most" is an upper bound, because the path shares its last LUT with a path of
the destination clock.

.. list-table:: Host bridge, register bus, clocks and resets
   :header-rows: 1

   * - From
     - To
     - Signal (registers)
     - Kind
     - RTL
     - Bound
     - Routed
   * - ``clk_usb``
     - ``clk_core``
     - host commands (50)
     - FIFO storage
     - ``host.bridge.command_fifo`` (``fib_async_fifo``)
     - 20 ns
     - ROUTED
   * - ``clk_usb``
     - ``clk_core``
     - command write pointer (5)
     - gray pointer
     - ``command_fifo.write_pointer_sync``
     - 20 ns, skew 16.67 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_usb``
     - command read pointer (5)
     - gray pointer
     - ``command_fifo.read_pointer_sync``
     - 16.67 ns, skew 16.67 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_usb``
     - replies (33)
     - FIFO storage
     - ``host.bridge.reply_fifo`` (``fib_async_fifo``)
     - 16.67 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_usb``
     - reply write pointer (5)
     - gray pointer
     - ``reply_fifo.write_pointer_sync``
     - 16.67 ns, skew 16.67 ns
     - ROUTED
   * - ``clk_usb``
     - ``clk_core``
     - reply read pointer (5)
     - gray pointer
     - ``reply_fifo.read_pointer_sync``
     - 20 ns, skew 16.67 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_usb``
     - bus master running (1)
     - level
     - ``host.bridge.core_state`` (``fib_bit_sync``)
     - 16.67 ns
     - ROUTED
   * - PLL lock
     - ``clk_core``
     - lock for ``STATUS`` (1)
     - level
     - ``host.system.lock_sync`` (``fib_bit_sync``)
     - 20 ns
     - ROUTED
   * - PLL lock, ``reset_n``, ``clk_core``
     - every domain
     - domain reset requests (34)
     - reset synchronizer
     - ``host.clock_reset.*_sync`` (``fib_reset_sync``)
     - one period of the domain
     - ROUTED
   * - PLL lock
     - ``clk_core``
     - ``led[0]`` (1)
     - unsynchronized
     - ``fib_top``, board lights
     - none
     - ROUTED

.. list-table:: Capture, replay and SDRAM controller
   :header-rows: 1

   * - From
     - To
     - Signal (registers)
     - Kind
     - RTL
     - Bound
     - Routed
   * - ``clk_core``
     - ``clk_sdram``
     - host commands and replay starts (69)
     - FIFO storage
     - ``capture.capture_replay.commands`` (``fib_async_fifo``)
     - 10 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_sdram``
     - command write pointer (3)
     - gray pointer
     - ``commands.write_pointer_sync``
     - 10 ns, skew 10 ns
     - ROUTED
   * - ``clk_sdram``
     - ``clk_core``
     - command read pointer (3)
     - gray pointer
     - ``commands.read_pointer_sync``
     - 20 ns, skew 10 ns
     - ROUTED
   * - ``clk_sdram``
     - ``clk_core``
     - host replies (32)
     - FIFO storage
     - ``capture.capture_replay.replies`` (``fib_async_fifo``)
     - 20 ns
     - ROUTED
   * - ``clk_sdram``
     - ``clk_core``
     - reply write pointer (3)
     - gray pointer
     - ``replies.write_pointer_sync``
     - 20 ns, skew 10 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_sdram``
     - reply read pointer (3)
     - gray pointer
     - ``replies.read_pointer_sync``
     - 10 ns, skew 10 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_sdram``
     - records and results (4 blocks)
     - FIFO storage
     - ``capture.capture_replay.queue`` (``fib_async_fifo``, block RAM)
     - in the block
     - none
   * - ``clk_core``
     - ``clk_sdram``
     - record write pointer (7)
     - gray pointer
     - ``queue.write_pointer_sync``
     - 10 ns, skew 10 ns
     - ROUTED
   * - ``clk_sdram``
     - ``clk_core``
     - record read pointer (7)
     - gray pointer
     - ``queue.read_pointer_sync``
     - 20 ns, skew 10 ns
     - ROUTED
   * - ``clk_sdram``
     - ``clk_core``
     - replay key bursts (4 blocks)
     - FIFO storage
     - ``capture.capture_replay.keys`` (``fib_async_fifo``, block RAM)
     - in the block
     - none
   * - ``clk_sdram``
     - ``clk_core``
     - key write pointer (7)
     - gray pointer
     - ``keys.write_pointer_sync``
     - 20 ns, skew 10 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_sdram``
     - key read pointer (7)
     - gray pointer
     - ``keys.read_pointer_sync``
     - 10 ns, skew 10 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_sdram``
     - key bursts taken (11)
     - gray pointer
     - ``capture.capture_replay.key_taken_sync``
     - 10 ns, skew 10 ns
     - ROUTED
   * - ``clk_sdram``
     - ``clk_core``
     - controller ready (1)
     - level
     - ``capture.capture_replay.ready_sync``
     - 20 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_sdram``
     - core reset as a level (1)
     - level
     - ``capture.capture_replay.link_sync``
     - 10 ns
     - ROUTED

.. list-table:: Ports, each row for ports 0 to 3
   :header-rows: 1

   * - From
     - To
     - Signal (registers)
     - Kind
     - RTL, in ``ports.rgmii_ports.port[p].unit``
     - Bound
     - Routed
   * - ``clk_rx``
     - ``clk_core``
     - key record (329)
     - FIFO storage
     - ``key_fifo`` (``fib_port_fifo``)
     - 20 ns
     - ROUTED
   * - ``clk_rx``
     - ``clk_core``
     - key write pointer (5)
     - gray pointer
     - ``key_fifo.write_to_read``
     - 20 ns, skew 8 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_rx``
     - key read pointer (5)
     - gray pointer
     - ``key_fifo.read_to_write``
     - 8 ns, skew 8 ns
     - ROUTED
   * - ``clk_rx``
     - ``clk_tx``
     - frame status (55)
     - FIFO storage
     - ``status_fifo`` (``fib_port_fifo``)
     - 8 ns
     - ROUTED
   * - ``clk_rx``
     - ``clk_tx``
     - status write pointer (6)
     - gray pointer
     - ``status_fifo.write_to_read``
     - 8 ns, skew 8 ns
     - ROUTED
   * - ``clk_tx``
     - ``clk_rx``
     - status read pointer (6)
     - gray pointer
     - ``status_fifo.read_to_write``
     - 8 ns, skew 8 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_tx``
     - lookup result (37)
     - FIFO storage
     - ``result_fifo`` (``fib_port_fifo``)
     - 8 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_tx``
     - result write pointer (7)
     - gray pointer
     - ``result_fifo.write_to_read``
     - 8 ns, skew 8 ns
     - ROUTED
   * - ``clk_tx``
     - ``clk_core``
     - result read pointer (7)
     - gray pointer
     - ``result_fifo.read_to_write``
     - 20 ns, skew 8 ns
     - ROUTED
   * - ``clk_rx``
     - ``clk_tx``
     - ingress buffer words (2 blocks)
     - FIFO storage
     - ``ingress_buffer`` (``fib_port_ram``, block RAM)
     - in the block
     - none
   * - ``clk_tx``
     - ``clk_rx``
     - ingress release pointer (12)
     - gray pointer
     - ``reader.release_gray`` into ``rx.release_sync``
     - 8 ns, skew 8 ns
     - ROUTED
   * - ``clk_rx``
     - ``clk_core``
     - receive counters (160)
     - handshake
     - ``rx_snapshot`` (``fib_port_snapshot``)
     - 20 ns
     - ROUTED
   * - ``clk_rx``
     - ``clk_core``
     - receive snapshot acknowledge (1)
     - level
     - ``rx_snapshot.acknowledge_sync``
     - 20 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_rx``
     - receive snapshot request (1)
     - level
     - ``rx_snapshot.request_sync``
     - 8 ns
     - ROUTED
   * - ``clk_tx``
     - ``clk_core``
     - transmit counters (128)
     - handshake
     - ``tx_snapshot`` (``fib_port_snapshot``)
     - 20 ns
     - ROUTED
   * - ``clk_tx``
     - ``clk_core``
     - transmit snapshot acknowledge (1)
     - level
     - ``tx_snapshot.acknowledge_sync``
     - 20 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_tx``
     - transmit snapshot request (1)
     - level
     - ``tx_snapshot.request_sync``
     - 8 ns
     - ROUTED
   * - ``clk_rx``
     - ``clk_core``
     - receive clock toggle (1)
     - level
     - ``monitor.toggle_sync``
     - 20 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_rx``
     - receive flush request (1)
     - level
     - ``rx_side.request_sync``
     - 8 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_tx``
     - transmit flush request (1)
     - level
     - ``tx_side.request_sync``
     - 8 ns
     - ROUTED
   * - ``clk_rx``
     - ``clk_core``
     - receive flush acknowledge and ready (2)
     - level
     - ``control.side_sync``
     - 20 ns
     - ROUTED
   * - ``clk_tx``
     - ``clk_core``
     - transmit flush acknowledge and ready (2)
     - level
     - ``control.side_sync``
     - 20 ns
     - ROUTED
   * - ``clk_core``
     - ``clk_rx``
     - receive hold while the clock is not clean (2)
     - reset synchronizer
     - ``rx_reset_sync`` (``fib_port_reset_sync``)
     - 8 ns
     - ROUTED

.. list-table:: Related clocks
   :header-rows: 1

   * - From
     - To
     - Signal (registers)
     - Kind
     - RTL
     - Bound
     - Routed
   * - ``clk_core``, ``clk_core2x``
     - the other
     - node memories and result arrays (2,944 into ``clk_core2x``, 4,356 into ``clk_core``)
     - related clocks
     - ``core.lookup_core.pair_memory[i].nodes`` (``fib_mem_2r1w``)
     - schedule windows
     - ROUTED
   * - ``clk_core``, ``clk_core2x``
     - the other
     - group and live tables (500 into ``clk_core2x``, 784 into ``clk_core``)
     - related clocks
     - ``core.lookup_core.pair_memory[i].ecmp`` (``fib_mem_2r1w``)
     - schedule windows
     - ROUTED
   * - ``clk_core``, ``clk_core2x``
     - the other
     - fine-row tables (524 into ``clk_core2x``, 660 into ``clk_core``)
     - related clocks
     - ``core.lookup_core.lane[i].resolver.fine_table`` (``fib_mem_2r1w``)
     - schedule windows
     - ROUTED
   * - ``clk_core``, ``clk_core2x``
     - the other
     - hit counter requests and results (79 into ``clk_core2x``, 85 into ``clk_core``)
     - related clocks
     - ``test.hit_counters`` (``fib_hit_counters``, ``fib_hit_pair``)
     - schedule windows
     - ROUTED
   * - ``clk_core2x``
     - ``clk_core``
     - hit counter clear done, through ``bus_ready`` (87)
     - unsynchronized
     - ``test.hit_counters`` to ``host.decoder`` and ``host.bridge``
     - none
     - ROUTED

.. list-table:: Registers per kind, tree at commit 87c5ca2
   :header-rows: 1

   * - Kind
     - Destination registers
   * - level
     - 48
   * - gray pointer
     - 263
   * - FIFO storage
     - 1,884
   * - handshake
     - 1,152
   * - reset synchronizer
     - 42
   * - related clocks
     - 9,932
   * - unsynchronized
     - 88
   * - total
     - 13,409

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
several bits must either come from separate signals or be named as a gray code.
Memory reads, handshakes and reset chains are then judged as in the table of kinds.
Synthesis merges equal registers across instances and often names a register after
a net of another module, so the module of a register is taken from its source file
where the netlist records one. The release pointer of the ingress buffer loses every
name in synthesis, so its always block (``fib_port_reader.sv``, line 211) is
declared a gray source in ``mk/cdc.mk``. Moving that block makes the check fail
until the line is updated.

``make test-cdc`` synthesizes the tree into ``build/cdc/flow`` with the flow's own
script, because CI runs ``test-flow`` on ``build/flow`` at the same time. It checks
that exactly the nine clocks appear and that there are at least 1,000 crossings,
then runs the written cases in ``tests/cases/cdc``. Each case is synthesized from
its source with the wrapper library and must pass or fail with the stated text.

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

The check on the tree at commit 87c5ca2 fails with 88 unsynchronized registers,
listed under Findings. The 16 cases give the expected result, and the target ends
with ``cdc: 16 passed, 1 failed``.

Routed check
------------

``make cdc-routed`` runs the structural check on the netlist that was routed
(``CDC_SYNTH``, default ``build/flow``) and ``check_routed.py`` on the nextpnr
outputs (``CDC_RUN``, the same folder by default). It writes
``build/cdc/routed/<run>/bounds.txt``. For each crossing it takes nextpnr's arrival
time at the first destination register from the detailed net timings of the report,
which include clock to output, logic and routing. nextpnr labels each net with one
launch clock only, so where the last net also carries destination paths, the
largest arrival of that pin is taken as an upper bound. The related clocks are
checked by ``scripts/ooc/check_crossings.py`` on every ``clk_core`` and
``clk_core2x`` endpoint, and the routed check fails if a related register of the
inventory has no timing in the report.

The route stage of ``scripts/pnr/nextpnr.sh`` must therefore also write the
detailed net timings (``--detailed-timing-report``), the routed netlist
(``--write routed.json``) and the clock insertion delays (``--post-route
scripts/ooc/clock_sinks.py`` with ``CLOCK_SINKS_OUT=clocks.json``). Without the
detailed timings the check bounds each crossing by the worst cross-domain path of
its clock pair, and it cannot check hold between the related clocks, so it fails.

ROUTED_RUN

Findings
--------

Two paths in the RTL are of no allowed kind. The structural check fails on both.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers
     - Effect
     - Fix
   * - PLL lock (``pll_locked``) sampled by ``led[0]`` in the board lights of
       ``fib_top`` without a synchronizer
     - 1
     - the lock LED can go metastable when the lock changes. The register is
       held in reset while the lock is low, so only the moment of a lock loss is
       exposed.
     - take the synchronized lock of ``host.system.lock_sync``, or ``rst_board_n``
   * - ``bus_ready`` of ``fib_hit_counters`` depends through ``clear_busy`` on
       ``pairs[i].counters.clear_done_toggle``, a ``clk_core2x`` register
     - 87
     - a ``clk_core2x`` path leaves the hit counters through the register decoder
       and the bus master into the command and reply FIFOs of the host bridge.
       It is a related-clock path, but nextpnr does not time it, and the
       schedule leaves it 10 ns when the toggle changes between core edges.
     - register ``clear_busy`` on ``clk_core`` inside ``fib_hit_counters``

Not checked
-----------

* That a vector named as a gray code changes one bit per source cycle. The FIFO
  and port testbenches exercise the pointers, and the names are a convention of
  the RTL. A gray pointer also jumps to zero on a reset or a port flush, which is
  safe only because the far side is reset or flushed first (``port.rst``).
* That a handshake holds its data for the whole request. The structure shows that
  the source loads only under the synchronized acknowledge, and the port testbench
  checks the counters.
* Metastability itself. Two stages at these frequencies are taken as enough, and
  no MTBF figure is derived.
* The phase of ``clk_core`` against ``clk_core2x`` on the device, and the clock
  tree skew, which nextpnr does not model. The 0.5 ns margin is assumed, as in the
  gating run.
* I/O timing of the synchronous pins, which ``io_timing.rst`` covers.
* Any corner other than nextpnr's single speed model of grade 7.
