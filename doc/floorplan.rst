Floorplan
=========

The LFE5U-85F has its block RAMs in four rows of 52 sites (tile rows 22, 46, 70 and
82, numbered from the top) and its multipliers in three rows (10, 34 and 58). The
PHYs enter on the left side, the SDRAM on the right and the USB bridge at the top
(``pins.rst``). The design uses 192 of the 208 block RAMs, so each unit's logic goes
where its blocks are.

Node banks
----------

Each pair of trie pipes reads one node bank, and a lookup passes the levels in order.
``scripts/pnr/floorplan.py`` therefore fixes the blocks of each bank along one
block-RAM row before placement, level 2 at the left end and the result array at the
right, spread evenly over the row's 52 sites.

.. list-table::
   :header-rows: 1

   * - Bank
     - Pipes
     - Row
     - Blocks fixed
   * - 0
     - 0 and 1
     - 22
     - 44 (42 node, 2 result)
   * - 1
     - 2 and 3
     - 70
     - 44 (42 node, 2 result)

Port and hit-counter blocks
---------------------------

With 192 of the 208 sites in use, the placer otherwise puts a unit's block RAMs
wherever sites are left, and in run U of ``runs/full_pnr.md`` it left the queue and
result FIFOs of ports 0 and 2 and the key FIFO of port 3 between 50 and 93 columns from
the centres of their ports, and the hit counters' blocks up to 64 columns from their
logic. The
script therefore also fixes these blocks.

.. list-table::
   :header-rows: 1

   * - Unit
     - Row
     - Sites
   * - ports 3 and 2, seven blocks each
     - 46
     - the 14 free sites at the left end, port 3 first
   * - ports 0 and 1, seven blocks each
     - 82
     - the 14 sites at the left end, port 0 first
   * - hit counters, four blocks per pipe pair
     - 46
     - the 8 free sites nearest column 95, pair 0 first

The ports' pins are on the left edge (``pins.rst``), ports 2 and 3 in bank 7 in the
upper half and ports 0 and 1 in bank 6 in the lower half. The script runs as nextpnr's ``--pre-place`` step
of ``make pnr`` and writes the block of every site to ``floorplan.txt`` in the flow
folder. It stops the run if a bank or a port has more blocks than its row has free
sites, or if a bank, a port or the hit counters' eight blocks are not found. Every other
cell, the rest of the block RAMs and the multipliers included, is left to the placer.

Placement
---------

The table gives where the placer put each unit, from the routed netlist of run V in
``runs/full_pnr.md`` (``scripts/pnr/unit_regions.py``). Columns run from 0 at the left
to 126, rows from 0 at the top to 95.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centre X, Y
     - X, 5% to 95%
     - Y, 5% to 95%
   * - trie pipe 0
     - 12,344
     - 64, 12
     - 5 to 119
     - 2 to 37
   * - trie pipe 1
     - 11,518
     - 66, 17
     - 11 to 121
     - 4 to 40
   * - trie pipe 2
     - 11,824
     - 67, 78
     - 8 to 119
     - 51 to 93
   * - trie pipe 3
     - 11,957
     - 67, 73
     - 7 to 121
     - 43 to 91
   * - node bank 0
     - 6,066
     - 71, 15
     - 6 to 121
     - 4 to 25
   * - node bank 1
     - 5,840
     - 73, 75
     - 7 to 123
     - 65 to 89
   * - resolver 0
     - 4,580
     - 88, 34
     - 66 to 111
     - 24 to 57
   * - resolver 1
     - 4,583
     - 103, 37
     - 59 to 123
     - 25 to 50
   * - resolver 2
     - 4,575
     - 83, 66
     - 60 to 95
     - 54 to 78
   * - resolver 3
     - 4,740
     - 98, 58
     - 54 to 115
     - 47 to 77
   * - pair tables 0
     - 1,779
     - 79, 43
     - 31 to 118
     - 23 to 62
   * - pair tables 1
     - 1,759
     - 71, 65
     - 36 to 105
     - 45 to 81
   * - manager
     - 3,875
     - 71, 43
     - 61 to 84
     - 27 to 53
   * - port 0
     - 5,090
     - 18, 68
     - 3 to 42
     - 26 to 92
   * - port 1
     - 4,806
     - 25, 71
     - 5 to 39
     - 26 to 93
   * - port 2
     - 5,355
     - 23, 40
     - 11 to 38
     - 13 to 62
   * - port 3
     - 4,675
     - 14, 36
     - 2 to 34
     - 12 to 55
   * - capture, replay, sdram
     - 5,129
     - 90, 62
     - 40 to 123
     - 48 to 84
   * - test unit
     - 6,749
     - 55, 52
     - 31 to 98
     - 32 to 67
   * - host
     - 1,727
     - 56, 28
     - 28 to 65
     - 16 to 38

Each pipe lies in a band around its bank's row, pipes 0 and 1 in the upper part of
the die and pipes 2 and 3 in the lower part. The resolvers, the pair tables and the
manager fill the middle between the two bands, toward the right. Ports 2 and 3 lie at
the left above row 62 and ports 0 and 1 below row 26, each beside its blocks, and the
capture unit is at the right beside the SDRAM. A unit's cells are those whose names
begin with its instance path, so the host count includes cells that the packer named
after the host's reset and bus nets.

Without the port and hit-counter blocks fixed (run U), the same netlist and the node
banks alone gave ports spanning up to 73 rows, and three clocks missed. With them (runs
V and W), routing took 2,673 s in place of 6,783 s, and only ``clk_tx`` misses, on a
path inside port 0's egress queue (``runs/full_pnr.md``).
