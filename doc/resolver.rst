ECMP resolver
=============

Each pipe ends in a resolver (``fib_resolver``) that turns the walk's group number into
a member and an egress port. It takes the walk result in cycle 64 and the key's payload
in cycle 67, and its result is visible on the core output in cycle 84. The group table
and the live table are shared by the two pipes of a pair (``fib_ecmp_pair_tables``, port
A for the even pipe and port B for the odd one). Every resolver owns two copies of its
fine-row table (2R1W and 1R1W, each 512 x 108, written together) and its member-port
table (1R1W, 4,096 x 2). The hash, the search, the selection steps and the drop reasons
are those of the Lookup specification (sections Hash and ECMP resolution), and this
section describes how they are built.

Operation
---------

The group and live words are read with the address ``{walk_epoch, walk_group}``, and
only for a walk that hit without an uncorrectable error. In cycle 67 the folds that the
group selects are XORed into ``F``, both mixes of ``F`` are formed and the 64-bit ``h``
is registered, and the live mask is cut to the group's ``member_count``. Four multiplier
blocks form ``h1 x W`` (cycle 68), ``h2 x W2`` and ``P3 = h3 x W2`` (cycle 73) and
``Q = h3 x w2`` (cycle 78). The ring start ``s = (r x n) >> 16`` is a shift-add in
logic over cycles 68 and 69.

Each search is a coarse step, seven 14-bit comparisons of the position with the row-end
sums whose count gives the row and the fine-row address, and a fine step three cycles
later, seven comparisons with the local sums of the row that pick the first sum above the
position. The fine step also gives the member's port, its weight (the difference of the
two selected sums), the start of its interval and, for the first search, the reduced
total ``W2``, all in the same cycle. The first search reads fine-row port A, the second
port B, and the third reads the 1R1W copy.

The third position is ``x3' = (P3 - Q) >> 16``. In cycle 78 the intervals of ``m1`` and
``m2`` are ordered by their starts into ``(sa, wa)`` and ``(sb, wb)``, and in cycle 79
``x3 = x3' + wa + wb`` from ``sb - wa`` on, ``x3' + wa`` from ``sa`` on and ``x3'`` below.

The ring is searched in cycle 70 for every lookup, by groups of eight members, and the
ring member's slot ``8 base_row + m`` (modulo 2,048) addresses the member-port table in
cycle 73. This is the only read of that table. The slot of a searched member is the
fine-row address followed by the position in the row, and its port is the port field
of that position.

In cycle 78 everything except the third step is settled: the reason for an ECC error or
a miss, and a candidate that is ``m1`` if live, else ``m2`` if live and ``n >= 2``, else
the ring member. In cycle 83 ``m3`` replaces the candidate when the candidate is neither
``m1`` nor ``m2``, ``n >= 3`` and ``m3`` is live, and the group is down when no step and
no ring member is live.

Values that only wait are held in delay lines (``fib_delay_line``, distributed RAM in the
FPGA build for six cycles or more, flip-flops for fewer) rather than in pipeline
registers. Each line is written in the cycle that the value appears and read in the cycle
that needs it, and a value read in two cycles has two lines. The row-end sums are
registered again for the row starts in cycles 70, 75 and 81, and ``h2`` and ``h3`` are
registered for the multipliers of cycle 73. The walk's hit, ECC error and epoch bits stay
in registers to cycle 80.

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
     - 72
     - ``W``, ``base_row``
   * - ``second_line``
     - 67
     - 74
     - row-end sums, ``base_row``, ``n >= 2``, live mask
   * - ``third_line``
     - 67
     - 80
     - row-end sums, ``base_row``, ``n >= 3``, live mask
   * - ``payload_line``
     - 67
     - 83
     - ``seq``, ``tag``, ``source``, epoch, ``ipv6``, ``stamp``, ``ecc_corrected``, group
   * - ``hash_low_line``
     - 68
     - 72
     - ``h2``, ``h3``
   * - ``hash_line``
     - 68
     - 83
     - ``h[31:0]``
   * - ``first_line``
     - 73
     - 78
     - ``m1`` with its slot, live bit and port, ``start1``, ``w1``, the ring member with its slot and live bit, ``P3``, ``h3``
   * - ``decision_line``
     - 78
     - 83
     - reason, the candidate with its slot and port, whether it is ``m1`` or ``m2``, ring live bit

.. list-table:: Stages as built
   :header-rows: 1

   * - Cycle
     - Step
   * - 64
     - Walk result in. Group and live addresses sampled.
   * - 67
     - Group entry, live mask and payload visible. Field select, XOR of the folds and both mixes registered as ``h``. Live mask cut to ``n``.
   * - 68
     - ``x1 = (h1 x W) >> 16`` in multiplier 1. First half of ``r x n``.
   * - 69
     - Coarse search of ``x1``. Fine-row address A sampled. ``s`` registered.
   * - 70
     - Row start and live byte of row 1. Ring search from ``s``.
   * - 71
     - Position of ``x1`` in its row.
   * - 72
     - Fine row A visible. Fine search 1 gives ``m1``, its slot, live bit and port, ``w1``, ``start1`` and ``W2 = W - w1``. Ring slot formed.
   * - 73
     - ``x2' = (h2 x W2) >> 16`` in multiplier 2, then ``x2`` past ``m1``'s interval. ``P3 = h3 x W2`` in multiplier 3. Ring slot sampled by the member-port table.
   * - 74
     - Coarse search of ``x2``. Fine-row address B sampled. Live byte of row 2.
   * - 75
     - Row start of row 2.
   * - 76
     - Position of ``x2`` in its row. Ring port visible.
   * - 77
     - Fine row B visible. Fine search 2 gives ``m2``, its slot, live bit and port, ``w2`` and ``start2``.
   * - 78
     - ``Q = h3 x w2`` in multiplier 4, ``x3' = (P3 - Q) >> 16``. Intervals ordered, ``sb - wa`` and ``wa + wb``. Reason and candidate of steps 1, 2 and the ring.
   * - 79
     - ``x3`` past both intervals.
   * - 80
     - Coarse search of ``x3``. Fine-row address C sampled. Live byte of row 3.
   * - 81
     - Row start of row 3.
   * - 82
     - Position of ``x3`` in its row.
   * - 83
     - Fine row C visible. Fine search 3 gives ``m3``, its slot, live bit and port. Reason and member chosen, result register loaded.
   * - 84
     - ``res_valid`` and ``res`` visible.

Cycles 65 and 66 only carry state. The live bytes of rows 2 and 3 are selected in the
coarse cycle, beside the fine-row address, because selecting them a cycle later would
register the 64-bit mask twice more. The choice between ``m1``, ``m2`` and the ring is
made in cycle 78 rather than 83, so cycle 83 holds only the third fine search and a
two-way choice.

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
     - both fine-row copies of every resolver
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
word, as for every macro. A change of a member's egress port arrives as two writes, the
member-port word and the whole fine row with its port field. Where the two differ, the
three searches use the fine-row field and the ring uses the member-port word.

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

Disabled reads leave the previous word on the macro outputs. The group and live tables,
fine row A and the member-port table are read only for a hit without an ECC error. Of
those lookups, fine row B is read only when ``m1`` is down and ``n >= 2``, and fine row C
only when neither ``m1`` nor ``m2`` is live and ``n >= 3``. In each case the reason or the earlier choice already
masks the stale word.

Only the valid pipeline and the result register are reset. The result register loads
only with a valid result, so ``res`` holds its reset value until the first result. The
delay lines are not reset, but a valid result reads only words that its own lookup wrote. In
simulation an assertion checks that ``pay_valid`` equals ``walk_valid`` of three cycles
earlier.

Cost and timing
---------------

One resolver with one set of pair tables was synthesized with ``synth_ecp5 -nowidelut``
and placed and routed by ``nextpnr-ecp5 --out-of-context`` with ``clk`` at 67 MHz and
``clk2x`` at 134 MHz (``make ooc-resolver`` on seed 1, and its netlist again on seed 2).
The run record is ``runs/ooc_resolver.md``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells (``TRELLIS_COMB``)
     - 4,480 (2,220 LUT4, 495 CCU2C and 164 ``TRELLIS_DPR16X4`` before packing)
   * - Flip-flops
     - 3,188
   * - Distributed RAM
     - 164 ``TRELLIS_DPR16X4`` in eight delay lines
   * - Block RAMs
     - 13 (group table 4, live table 2, fine-row copies 3 each, member-port table 1)
   * - Multipliers
     - 4 ``MULT18X18D``
   * - Fmax, seed 1
     - ``clk`` 82.84 MHz, ``clk2x`` 245.22 MHz
   * - Fmax, seed 2
     - ``clk`` 79.03 MHz, ``clk2x`` 238.27 MHz

On both seeds the worst ``clk`` path starts at the pointer of a delay line and runs
through its RAM, a coarse search and the add of ``base_row`` into a fine-row address
(``third_line`` to fine row C in 12.07 ns on seed 1, ``second_line`` to fine row B in
12.65 ns on seed 2, against a period of 14.93 ns). The fine-search cycles that also form
the weight, the interval start, ``W2`` and the port (72 and 77), and cycle 83 with the
third fine search and the choice, are shorter on both seeds.

Against release 1.0, run with the same tools and macro wrappers, the resolver grows as
follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Three-step choice
   * - LUT4
     - 1,537
     - 2,220
   * - CCU2C
     - 314
     - 495
   * - ``TRELLIS_DPR16X4``
     - 92
     - 164
   * - Logic cells
     - 2,899
     - 4,480
   * - Flip-flops
     - 2,736
     - 3,188
   * - Block RAMs
     - 10
     - 13
   * - Multipliers
     - 2
     - 4
   * - ``clk`` Fmax, seeds 1 and 2
     - 86.12 and 82.43 MHz
     - 82.84 and 79.03 MHz

Most of the growth is the third search. Its line of row-end sums, ``base_row`` and live
mask to cycle 80 takes 43 RAMs, and the line that carries ``m1``, the ring member,
``P3`` and ``h3`` from cycle 73 to 78 takes 28. The third coarse and fine comparisons,
the interval ordering and skip, and 98 flip-flops of row-end sums for the row start in
cycle 81 make up most of the rest. Counting six LUT sites per RAM and two per CCU2C, one
resolver grows by about 1,480 LUT sites and four by about 5,900.

With the field select fixed to all five fields the same run used 4,454 cells against
4,480.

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
the member comes back. The cases also cover groups of 1, 2 and 3 members, weights 1 and
255, positions at interval starts and adjacent removed intervals, a ring member in a row
that no search reads, member-port words unlike the fine-row fields, the flows that stay
with one, two and three members down, the third-step share of the 1 to 128 group, and
port changes under traffic, each result checked against the cycle of the write it may
see. Expected values come from the testbench's own reference of the selection, the
hash included. ``make test-resolver-planted`` plants eight faults in copies of the
resolver and fails unless the testbench catches each.
