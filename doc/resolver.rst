ECMP resolver
=============

Each pipe ends in a resolver (``fib_resolver``) that turns the walk's group number into
a member and an egress port. It takes the walk result in cycle 64 and the key's payload
in cycle 67, and its result is visible on the core output in cycle 84. The group table
and the live table are shared by the two pipes of a pair (``fib_ecmp_pair_tables``, port
A for the even pipe and port B for the odd one). Every resolver owns its fine-row table
(2R1W, 512 x 108) and its member-port table (1R1W, 4,096 x 2). The hash, the search, the
selection steps and the drop reasons are those of the Lookup specification (sections
Hash and ECMP resolution), and this section describes how they are built.

Operation
---------

The group and live words are read with the address ``{walk_epoch, walk_group}``, and
only for a walk that hit without an uncorrectable error. In cycle 67 the folds that the
group selects are XORed, mixed into ``h`` and registered, and the live mask is cut to the
group's ``member_count``. Two multiplier blocks scale ``h1`` by ``W`` (cycle 68) and
``h2`` by ``W2`` (cycle 74). The ring start ``s = (h3 x n) >> 16`` is a shift-add in
logic over cycles 68 and 69, so that the resolver needs no third multiplier.

Each search is a coarse step, seven 14-bit comparisons of the position with the row-end
sums whose count gives the row and the fine-row address, and a fine step three cycles
later, seven comparisons with the local sums of the row that pick the first sum above the
position. The first search reads fine-row port A and the second reads port B. The ring
fallback is searched in cycle 70 for every lookup, by groups of eight members, so it is
ready when the selection needs it.

In cycle 80 the reason and the member are chosen, and the member's slot addresses the
member-port table. The slot of a searched member is the fine-row address followed by the
position in the row, which equals ``8 base_row + m`` modulo 2,048.

Values that only wait are held in delay lines (``fib_delay_line``, distributed RAM in the
FPGA build for four cycles or more, flip-flops for fewer) rather than in pipeline registers. Each line is written in the cycle that the
value appears and read in the cycle that needs it, and a value read in two cycles has two
lines. Only the hash, the total weight and the member count are registered in cycle 68,
because the multiplier and the ring product start there, and only the row-end sums are
registered again for the row starts in cycles 70 and 76. The walk's hit, ECC error and
epoch bits stay in registers to cycle 80.

.. list-table:: Delay lines
   :header-rows: 1

   * - Line
     - Written
     - Read
     - Contents
   * - ``coarse_line``
     - 67
     - 69
     - row-end sums, ``base_row``
   * - ``live_line``
     - 67
     - 70
     - live mask cut to ``n``
   * - ``weight_line``
     - 67
     - 73
     - ``W``, ``base_row``
   * - ``second_line``
     - 67
     - 75
     - row-end sums, ``base_row``, ``n >= 2``, live mask
   * - ``payload_line``
     - 67
     - 83
     - ``seq``, ``tag``, ``source``, epoch, ``ipv6``, ``stamp``, ``ecc_corrected``, group
   * - ``hash_low_line``
     - 68
     - 73
     - ``h2``, registered again for the multiplier in cycle 74
   * - ``hash_line``
     - 68
     - 83
     - ``h``
   * - ``choice_line``
     - 74
     - 80
     - ``m1`` and the ring member with their slots and live bits

.. list-table:: Stages as built
   :header-rows: 1

   * - Cycle
     - Step
   * - 64
     - Walk result in. Group and live addresses sampled.
   * - 67
     - Group entry, live mask and payload visible. Field select, XOR of the folds and ``mix`` registered as ``h``. Live mask cut to ``n``.
   * - 68
     - ``x1 = (h1 x W) >> 16`` in multiplier block 1. First half of ``h3 x n``.
   * - 69
     - Coarse search of ``x1``. Fine-row address A sampled. ``s`` registered.
   * - 70
     - Row start and live byte of row 1. Ring search from ``s``.
   * - 71
     - Position of ``x1`` in its row.
   * - 72
     - Fine row A visible. Fine search gives the position ``j1`` and the sums around it.
   * - 73
     - ``m1``, its slot and live bit, ``w1``, the start of its interval and ``W2 = W - w1``. Ring slot.
   * - 74
     - ``x2' = (h2 x W2) >> 16`` in multiplier block 2, then ``x2`` past ``m1``'s interval.
   * - 75
     - Coarse search of ``x2``. Fine-row address B sampled. Live byte of row 2.
   * - 76
     - Row start and position of ``x2`` in its row.
   * - 78
     - Fine row B visible. Fine search gives ``m2``, its slot and live bit.
   * - 80
     - Reason and member chosen. Member-port address sampled.
   * - 83
     - Port visible. Result register loaded.
   * - 84
     - ``res_valid`` and ``res`` visible.

Cycles 65, 66, 77, 79, 81 and 82 only carry state.

Ports
-----

.. list-table:: ``fib_resolver #(PIPE)``
   :header-rows: 1

   * - Port
     - Direction
     - Cycle
     - Meaning
   * - ``clk``, ``clk2x``, ``rst_n``
     - in
     -
     - Core clock, the double-rate clock of the 2R1W wrapper, core reset.
   * - ``walk_valid``, ``walk_hit``, ``walk_group[7:0]``, ``walk_ecc_error``, ``walk_ecc_corrected``, ``walk_epoch``, ``walk_ipv6``, ``walk_stamp[7:0]``
     - in
     - 64
     - Walk result of the trie pipe.
   * - ``pay_valid``, ``pay_fold[4:0][31:0]``, ``pay_seq``, ``pay_tag``, ``pay_source``
     - in
     - 67
     - Payload from the key delay line. ``pay_fold[i]`` is the fold of field select bit ``i``.
   * - ``group_rd_en``, ``group_rd_addr[8:0]``
     - out
     - 64
     - Read of the group and live tables, sampled at the end of the cycle.
   * - ``group_rd_data[143:0]``, ``live_rd_data[71:0]``
     - in
     - 67
     - Group entry and live word.
   * - ``tw_en``, ``tw_table[3:0]``, ``tw_addr[12:0]``, ``tw_data[143:0]``
     - in
     -
     - Table write bus.
   * - ``res_valid``, ``res`` (``fib_pkg::result_t``)
     - out
     - 84
     - Lookup result.

``fib_ecmp_pair_tables`` has ``clk``, ``clk2x``, the table write bus, and per read port
``rd_en_a``, ``rd_addr_a[8:0]``, ``group_rd_data_a[143:0]`` and ``live_rd_data_a[71:0]``
(and the same with ``_b``). One address reads both tables.

Table writes
------------

.. list-table::
   :header-rows: 1

   * - ``tw_table``
     - Table
     - Address
     - Data
   * - 4 (``GROUP``)
     - group table, both ports of the pair
     - ``tw_addr[8:0]``
     - ``tw_data[143:0]``
   * - 5 (``FINE_ROW``)
     - fine-row table of every resolver
     - ``tw_addr[8:0]``
     - ``tw_data[107:0]``
   * - 6 (``MEMBER_PORT``)
     - member-port table of every resolver
     - ``tw_addr[11:0]``
     - ``tw_data[1:0]``
   * - 9 (live)
     - live table of the pair
     - ``tw_addr[8:0]``
     - ``tw_data[71:0]``

A write and a group read of the same word sampled at the same edge give the read the old
word, as for every macro.

Result
------

``seq``, ``tag``, ``source``, ``ipv6``, ``epoch``, ``stamp`` and ``ecc_corrected`` are
passed through for every result. The other fields depend on the reason.

.. list-table::
   :header-rows: 1

   * - Reason
     - ``group``, ``hash``
     - ``member``, ``slot``, ``port``
   * - forwarded (0)
     - group and hash
     - chosen member, its slot and port
   * - no route (1), ECC (2)
     - 0
     - 0
   * - group down (3)
     - group and hash
     - 0

The reference model reports -1 where the hardware gives 0.

Special cases
-------------

The fine search compares only the first seven local sums and takes the first sum above
the position as a one-hot pick instead of counting. In a well-formed row the sums rise
and the sum of the row's last member is above the position, so the compare results form
a thermometer and the pick is the specification's count over eight. A malformed row
(sums not ascending, or a position at or past the last sum) can give another member or
none, so the hardware and the model can differ only on tables that the builder never
writes. The counted form cost more logic and made the technology mapping unstable.

Disabled reads leave the previous word on the macro outputs. The group and live tables
and fine row A are read only for a hit without an ECC error, fine row B only when ``m1``
is down and ``n >= 2``, and the member-port table only for a forwarded lookup. In each
case the reason already masks the stale word.

Only the valid pipeline and the result register are reset. The result register loads
only with a valid result, so ``res`` holds its reset value until the first result. The
delay lines are not reset, but a valid result reads only words that its own lookup wrote. In
simulation an assertion checks that ``pay_valid`` equals ``walk_valid`` of three cycles
earlier.

Cost and timing
---------------

One resolver with one set of pair tables was synthesized with ``synth_ecp5`` and placed
and routed by ``nextpnr-ecp5 --out-of-context`` with ``clk`` at 67 MHz and ``clk2x`` at
134 MHz (``make ooc-resolver``). The run record is ``runs/ooc_resolver.md``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells (``TRELLIS_COMB``)
     - 3,236 (1,616 LUT4, 314 CCU2C and 135 ``TRELLIS_DPR16X4`` before packing)
   * - Flip-flops
     - 2,538, of which 1,052 in the resolver and 1,486 in the macro wrappers
   * - Distributed RAM
     - 135 ``TRELLIS_DPR16X4`` in eight delay lines
   * - Block RAMs
     - 10 (group table 4, live table 2, fine-row table 3, member-port table 1)
   * - Multipliers
     - 2 ``MULT18X18D``
   * - Fmax
     - ``clk`` 84.5 MHz, ``clk2x`` 248.9 MHz

The worst ``clk`` path starts at the pointer of ``coarse_line`` and runs through its read
address, the RAM, the first coarse search and the add of ``base_row`` into the fine-row
address (11.8 ns). About 2.8 ns of it is the read of the line, which the registered
group entry did not have.

Of the 1,052 resolver flip-flops, 136 are the result register, 32 the pointers of the
eight lines and 196 the row-end sums of cycles 70 and 76. The lines cost 725 logic
cells against the registered design (2,511 with the same tools), mostly the 135 RAMs, which
are packed as four logic cells each with a write-port cell beside them.

The field selection costs under 5% of the resolver. With the field select fixed to all
five fields the same run used 3,187 cells against 3,236, and the cycle-67 XOR and mix
synthesized alone take 308 LUT4 with the select bits and 168 without.

Verification
------------

``make test-resolver`` runs the unit testbench (``tests/unit/resolver``) under Verilator
with the FPGA macro wrappers and both read ports of a pair. It loads the tables through
the write bus, drives walk results and payloads at their cycles with and without bubbles,
and checks every result field against its own reference of the selection rules, and
every result for a latency of exactly 84 from its stamp. The cases cover groups of 1, 8,
9, 12 and 64 members with unequal weights, a 64-member group at ``W = 16,320``, random
down masks, the ring fallback, all members down, live bits above ``member_count``,
``member_count`` 0, field select 0 and each single field, the reasons, both banks,
shadow-bank writes under traffic and member flaps with same-cycle collisions. For
weights 80, 1 and 19 with the first member down, the flows that were on it must split
1:19 within four standard deviations, no other flow may move, and all must return when
the member comes back. ``make test-resolver-planted`` plants five faults in copies of the
resolver and fails unless the testbench catches each.
