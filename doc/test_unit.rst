Test unit
=========

The test unit drives the four pipes from an on-chip key generator and watches
every result with a latency monitor and per-slot hit counters. All three blocks
run on clk_core with the core reset and are register bus slaves. Each block
takes every request in the cycle it is presented outside reset and asserts no
hold, and a read returns its data one cycle after it is taken. Unmapped
addresses in a block's window read as zero.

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
     - [10:0] slot; a write starts a read of that slot, replaces any read in
       progress and clears HIT_STATUS.valid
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
     - [0] valid, the count of the last HIT_SLOT write is ready; [1] clear
       running or another clear waiting; [2] read in progress
   * - 0x0240
     - HIT_CLEAR
     - W
     -
     - any write sets every counter to zero

The block takes every request in the cycle it is presented and never holds the
register bus, whatever the counters are doing. Reads and clears run behind the
bus and report their progress in HIT_STATUS.

Reads
~~~~~

Each clk2x edge of a pair carries one operation: the even pipe's result on the
edge at the core edge, the odd pipe's between core edges. A read needs an edge
of its own in each pair, or an increment of the slot read, which it rides and
whose count it returns. An edge is free for the read when its result is not
forwarded, is for the slot read, or has gone into the even edge because both
results named one slot. Increments are never held back, so the read waits in a
pair until one of its edges is free. While both pipes of a pair forward to
other slots in every cycle, the read waits for as long as that lasts, without
bound. With all four pipes forwarding to random slots in every cycle, reads in
the testbench waited up to a few thousand cycles (4,815 in one Verilator run of
hits_reads_under_load), and under a fixed pattern that keeps both pairs on
other slots a read never ends until the traffic changes. The bus stays free
meanwhile. A driver polls HIT_STATUS, or pauses the generator
(GEN_CONTROL.enable = 0), after which the read ends as soon as the results
already in the pipes have left them.

The core side gives each pair its own read toggle and hands it the slot and a
3-bit tag, which the pair samples together between core edges and returns with
its count. Every HIT_SLOT write advances the tag. A pair whose read is still
waiting simply picks up the new slot and tag. A pair that has already read an
earlier slot, or the same slot under an earlier tag, is asked again once its
count is back. The read completes when both pairs are idle and hold a count
with the current tag, and HIT_COUNT then holds their sum.

The pair changes its done toggle, tag and count together on one edge between
core edges, and holds them until its next result, which it makes only after
the core side has flipped the read toggle again. The core side takes all three
into its own registers on the next core edge and compares only those copies,
so no clk_core2x path reaches the read logic.

A read issued on the clk2x edge between core edges k and k+1 carries the tag
sampled at the mid edge before core edge k. Its count reaches the pair's
outputs at the mid edge after core edge k+2, is copied at core edge k+3 and is
compared with the tag as it stands after core edge k+3. The register bus can
present a HIT_SLOT write in every core cycle, so the tag can advance four times
in between (at core edges k to k+3). A 2-bit tag could come round to the
sampled value and let a stale count answer the new slot, so the tag has three
bits.

The read is made in each pair in the first cycle after the write that has a
free edge. The cycle figures that a driver can rely on are given with the
register map in the interface specification.

A read meets increments of its own slot only through the edge it takes. The
count therefore includes every forwarded result that was visible two or more
cycles before the cycle in which HIT_SLOT was written, and none visible after
HIT_STATUS.valid was set. Results in between may or may not be included,
independently for the two pairs.

Clears
~~~~~~

A clear writes one slot per clk2x edge, so it takes 1,024 core cycles and a
few more for the handshake. Results that reach the counters during a clear are
not counted. Every core reset starts a clear, so HIT_STATUS reads 2 after reset
until the counters are zero.

A HIT_CLEAR written during a clear is kept and runs as a second clear when the
first ends, because the core side cannot tell exactly when the clk2x side stops
clearing. Any number of HIT_CLEAR writes during one clear give one more clear.

A clear takes precedence over reads. A HIT_SLOT written during a clear is read
after the clear ends. A HIT_CLEAR written while a read is in progress marks
both pairs' counts stale, so each pair reads again after the clear and the
count covers only results after it. A completed count is left as it is.

Counters wrap at 2^36.

Out-of-context timing
~~~~~~~~~~~~~~~~~~~~~

The block was synthesized alone and placed and routed out of context with
67 MHz on clk and 133 MHz on clk2x, on the working tree based on ``8cb67ea``:

.. code-block:: sh

   yosys -p "read_slang rtl/fpga/fib_ecp5_cells.sv rtl/common/fib_pkg.sv \
     rtl/fpga/fib_fpga_pkg.sv rtl/fpga/fib_ebr_block.sv rtl/test/fib_hit_pair.sv \
     rtl/test/fib_hit_counters.sv --top fib_hit_counters; \
     synth_ecp5 -nowidelut -top fib_hit_counters -json hits.json"
   nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
     --json hits.json --lpf hits_ooc.lpf --lpf-allow-unconstrained --seed N

``hits_ooc.lpf`` holds only the two ``FREQUENCY PORT`` lines. The unit's ports
have no pins out of context, hence ``--lpf-allow-unconstrained``. The rows
below are the release 1.0 sources (``8cb67ea``), the variant that held back odd
results against owed bits per slot to bound the read (not adopted), and the
design above.

.. list-table:: Out-of-context maximum frequency after routing, MHz
   :header-rows: 1

   * - Design
     - Seeds
     - clk_core2x (target 133)
     - clk_core (target 67)
     - LUT4, FF
   * - Release 1.0, bus held for reads and clears
     - 1 to 6
     - 132.36, 127.94, 121.14, 122.88, 124.21, 131.96
     - 218.34, 213.40, 246.61, 222.22, 231.96, 232.56
     - 510, 641
   * - Owed bits
     - 1 to 3
     - 106.67, 110.24, 115.31
     - 70.95, 72.92, 72.64
     -
   * - Read tags, bus never held
     - 1 to 6
     - 119.80, 128.32, 122.04, 133.67, 124.63, 123.96
     - 198.65, 204.37, 193.95, 219.11, 205.00, 184.16
     - 522, 667

The clk_core2x critical path is the same in release 1.0 and with the read tags:
six LUTs from the odd result's held flag through the read decision to the
address of a counter block. The tags add flip-flops only, and the spread
between seeds comes from routing (5.7 to 6.5 ns of the 7.5 to 8.4 ns path on
seed 1). The 133 MHz out-of-context target, a third above the real 100 MHz
clock, is missed on most seeds, as it was in release 1.0. The transfer from the
pairs' done registers to clk, which has one clk2x period (10 ns) in the real
clocks, grows from 3.4 ns to 4.1 to 4.9 ns on seeds 1 to 3 because the tag
compare adds a LUT.

Verification
------------

``make test-test-unit`` lints the three blocks, runs their testbenches under
Verilator and Icarus, checks that the latency monitor stops a simulation on a
wrong latency, synthesizes the hit counters to their eight blocks, and plants
faults in copies of the blocks, each of which the testbenches must catch. The
hit counter testbench checks exact counts after traffic stops, a single slot
hit on all four pipes in every cycle, reads during traffic against the bounds
above, drops and bubbles, clears and the clear after reset. Every write it
makes must be taken in the cycle it is presented, and a write that waits
1,024 cycles is withdrawn, as the register decoder would end it.

.. list-table:: Hit counter checks for a bus that is never held
   :header-rows: 1

   * - Check
     - Case
   * - hits_read_cycles
     - with no traffic, a HIT_STATUS read taken five cycles after a HIT_SLOT
       write shows the count valid
   * - hits_clear_after_reset
     - a core reset in mid-traffic and a HIT_CLEAR presented in the first cycle
       after it, while the reset's clear runs; then exact counts
   * - hits_reads_under_load
     - 24 reads while all four pipes forward to random slots in every cycle,
       12 of them behind four more HIT_SLOT writes back to back; each count
       between the bounds, then all 2,048 counts exact
   * - hits_read_waits_fixed_pattern
     - every pipe on its own fixed slot and a read of a fifth slot: HIT_STATUS
       shows the read in progress for 3,000 cycles while every access is taken
       at once, and the read ends with the exact count when the traffic stops
   * - hits_read_replaced
     - under the fixed pattern, a waiting read replaced by a slot that only
       pair 0 hits and then by one that only pair 1 hits, both still waiting,
       until pair 0 is moved onto that slot too and the read ends under the
       traffic; then a waiting read replaced by a slot that both pairs hit
   * - hits_requests_meet
     - a second HIT_SLOT during a read, HIT_SLOT during a clear, HIT_CLEAR
       during a clear, HIT_CLEAR during a read, and HIT_CLEAR while one pair
       has answered and the other waits under traffic
   * - hits_slot_bursts
     - with no traffic, bursts of two to eight HIT_SLOT writes in consecutive
       cycles over slots with distinct counts, most of them behind a write two
       to six cycles earlier: HIT_STATUS shows the read in progress until the
       count is valid, every poll nine or more cycles after the last write
       (six, and three for a pair that reads again) shows it valid, and the
       count is that of the last slot written
   * - hits_slot_bursts_traffic
     - the same bursts under traffic to other slots, first on the even pipes
       only, so that every read is made between core edges, then on all pipes
       at random, each count exact; then under full traffic to the slots
       read, each count between the bounds
   * - hits_slot_bursts_waiting
     - bursts while a read waits under a fixed pattern of other slots, some
       after one pair has answered it: the read stays in progress with
       HIT_COUNT unchanged, and ends with the count of the last slot once the
       traffic stops or leaves edges free

On the release 1.0 hit counters every check in the table but hits_read_cycles
fails. The HIT_CLEAR after the reset waits 1,024 cycles and is withdrawn, the
HIT_SLOT writes behind a read wait until the read ends or they are withdrawn,
and the writes under the fixed pattern are withdrawn.
