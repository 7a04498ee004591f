Test unit
=========

The test unit drives the four pipes from an on-chip key generator and watches
every result with a latency monitor and per-slot hit counters. All three blocks
run on clk_core with the core reset and are register bus slaves. The bus is
ready in every cycle outside reset, except where a hit counter request waits
for the one before it, and a read returns its data one cycle after it is
taken. Unmapped addresses in a block's window read as zero.

Key generator
-------------

``fib_key_generator`` offers a key to every pipe in every cycle while it is
enabled. Each pipe p has a 64-bit state s, seeded in the cycle after
GEN_CONTROL.enable goes from 0 to 1 with
``s = {GEN_SEED, ~GEN_SEED} ^ (p + 1) * 64'h9E3779B97F4A7C15``. Every key that
the pipe takes (``gen_valid & gen_ready``) advances s by one xorshift64 step
(``s ^= s << 13; s ^= s >> 7; s ^= s << 17``). No key is offered in the seeding
cycle.

.. list-table:: Key fields from the state s
   :header-rows: 1

   * - Field
     - IPv4 key
     - IPv6 key
   * - dst
     - ``{s[63:32], 96'h0}``
     - ``{s, 64'h0}``
   * - src
     - ``{s[31:0], 96'h0}``
     - ``{~s, 64'h0}``
   * - proto
     - ``s[0] ? 17 : 6``
     - ``s[0] ? 17 : 6``
   * - sport
     - ``s[15:0] ^ s[47:32]``
     - ``s[15:0] ^ s[47:32]``
   * - dport
     - ``s[31:16]``
     - ``s[31:16]``
   * - source, length
     - 5, 0
     - 5, 0
   * - seq
     - keys taken by the pipe since seeding
     - keys taken by the pipe since seeding
   * - tag
     - ``cycle_count`` of the cycle the key is offered in
     - ``cycle_count`` of the cycle the key is offered in

.. list-table:: Generator registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0200
     - GEN_CONTROL
     - RW
     - 0
     - [0] enable, [2:1] family mode: 0 IPv4, 1 IPv6, 2 and 3 IPv6 when s[1] is set
   * - 0x0204
     - GEN_SEED
     - RW
     - 0
     - seed, used at the next enable
   * - 0x0208
     - GEN_COUNT_LO
     - RO
     - 0
     - keys taken by all four pipes since seeding, [31:0]; a read latches [63:32]
   * - 0x020C
     - GEN_COUNT_HI
     - RO
     - 0
     - [63:32] as latched by the last GEN_COUNT_LO read

Latency monitor
---------------

``fib_latency_monitor`` checks every result on the four core outputs. A result
has the right latency when ``(stamp_count - res.stamp) mod 256`` equals
``LAT_EXPECT mod 256``, where ``stamp_count`` is the low byte of the core cycle
counter in the cycle the result is visible. The internal signal
``latency_fault`` is high for one cycle after any cycle with a wrong result,
for a testbench to watch. In simulation the monitor also stops the run with
``$error`` at the first wrong result, unless the simulator is given
``+latency_fault_ok``.

.. list-table:: Latency monitor registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0218
     - LAT_EXPECT
     - RW
     - 84
     - expected latency, [7:0] compared; a write also clears LAT_COUNT and LAT_ERRORS
   * - 0x021C
     - LAT_COUNT
     - RO
     - 0
     - results checked, wraps at 2^32
   * - 0x0220
     - LAT_ERRORS
     - RO
     - 0
     - results with the wrong latency, wraps at 2^32
   * - 0x0224
     - LAT_LAST
     - RO
     - 0
     - of the most recent cycle with results, lowest pipe first: [7:0] latency, [9:8] pipe, [16] wrong

Hit counters
------------

``fib_hit_counters`` counts forwarded results (reason 0) by member slot. Each
pipe pair has its own 2,048 x 36 counter memory, read-modify-written on
clk_core2x so that both results of a pair in one cycle are counted. When both
results of a pair name one slot in one cycle, they go in as a single increment
of two. An increment is written two clk2x edges after its read, and an
operation takes the sum of the two writes still ahead of the memory instead of
the memory word, so increments of one slot in consecutive edges are all
counted. A read returns the sum of both pairs, 37 bits.

.. list-table:: Hit counter registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0230
     - HIT_SLOT
     - W
     -
     - [10:0] slot; a write starts a read of that slot and clears HIT_STATUS.valid
   * - 0x0234
     - HIT_COUNT_LO
     - RO
     - 0
     - [31:0] of the count of the last completed read
   * - 0x0238
     - HIT_COUNT_HI
     - RO
     - 0
     - [4:0] holds bits [36:32]
   * - 0x023C
     - HIT_STATUS
     - RO
     - 2
     - [0] valid, the count of the last HIT_SLOT write is ready; [1] clear busy
   * - 0x0240
     - HIT_CLEAR
     - W
     -
     - any write sets every counter to zero

A write to HIT_SLOT while a read is in flight, or to HIT_CLEAR while a clear
runs, waits on the bus until the earlier one is done. A clear writes one slot
per clk2x edge and takes about 1,024 core cycles. Results that reach the
counters during a clear are not counted, and a read waits for the clear to
end. Every core reset starts a clear, so HIT_STATUS reads 2 after reset until
the counters are zero.

A read meets increments of its own slot in two ways. Within each pair the read
takes the first clk2x edge that has no increment or has an increment of the
slot read, and in the second case it returns the count including that
increment. The count therefore includes every forwarded result that was
visible two or more cycles before the cycle in which HIT_SLOT was written, and
none visible after HIT_STATUS.valid was set; results in between may or may not
be included, independently for the two pairs. While both pipes of a pair
forward a result in every cycle and none is for the slot read, the read waits.
It completes at the first bubble, drop or result for that slot.

Counters wrap at 2^36. Placed and routed alone out of context, the hit counters
reach 143.97 MHz on clk_core2x and 234.63 MHz on clk_core, against targets of
133 and 67 MHz.

Verification
------------

``make test-test-unit`` lints the three blocks, runs their testbenches under
Verilator and Icarus, checks that the latency monitor stops a simulation on a
wrong latency, synthesizes the hit counters to their eight blocks, and plants
faults in copies of the blocks, each of which the testbenches must catch. The
hit counter testbench checks exact counts after traffic stops, a single slot
hit on all four pipes in every cycle, reads during full-rate traffic against
the bounds above, drops and bubbles, clears and the clear after reset.
