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

The ports' pins are on the left edge (``pins.rst``), ports 3, 2, 0 and 1 from the top,
on tile rows 14 to 20, 35 to 44, 47 to 56 and 56 to 77. Ports 3 and 0 therefore sit
about 30 rows from their blocks. Placing every port's blocks on the row nearest its pins
(ports 3, 2 and 0, 1 on rows 22, 46 and 46, 70, the node banks taking the rest of rows 22
and 70) was tried on two netlists. It crowds the left edge, so routing took two to three
times as long and no clock gained enough to close (``runs/full_pnr.md``, fifth round),
and the floorplan above was kept. The script runs as nextpnr's ``--pre-place`` step
of ``make pnr`` and writes the block of every site to ``floorplan.txt`` in the flow
folder. It stops the run if a bank or a port has more blocks than its row has free
sites, or if a bank, a port or the hit counters' eight blocks are not found. Every other
cell, the rest of the block RAMs and the multipliers included, is left to the placer.

Placement
---------

The table gives where the placer put each unit, from the routed netlist of seed 4, the
committed seed, of the release run in ``runs/release.md`` (``scripts/pnr/unit_regions.py``).
Columns run from 0 at the left to 126, rows from 0 at the top to 95.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centre X, Y
     - X, 5% to 95%
     - Y, 5% to 95%
   * - trie pipe 0
     - 11,465
     - 66, 12
     - 10 to 118
     - 2 to 42
   * - trie pipe 1
     - 11,517
     - 65, 18
     - 5 to 118
     - 4 to 42
   * - trie pipe 2
     - 12,864
     - 67, 74
     - 9 to 121
     - 35 to 93
   * - trie pipe 3
     - 11,945
     - 67, 74
     - 8 to 121
     - 44 to 92
   * - node bank 0
     - 6,105
     - 71, 16
     - 7 to 122
     - 6 to 25
   * - node bank 1
     - 5,827
     - 73, 74
     - 7 to 123
     - 63 to 88
   * - resolver 0
     - 4,671
     - 89, 34
     - 55 to 105
     - 24 to 50
   * - resolver 1
     - 4,581
     - 111, 38
     - 66 to 123
     - 25 to 53
   * - resolver 2
     - 4,919
     - 98, 59
     - 58 to 116
     - 31 to 81
   * - resolver 3
     - 4,576
     - 86, 67
     - 63 to 102
     - 57 to 80
   * - pair tables 0
     - 1,890
     - 78, 42
     - 34 to 112
     - 25 to 56
   * - pair tables 1
     - 1,757
     - 73, 67
     - 34 to 107
     - 44 to 83
   * - manager
     - 3,820
     - 69, 41
     - 50 to 108
     - 29 to 47
   * - port 0
     - 4,949
     - 11, 68
     - 2 to 19
     - 18 to 92
   * - port 1
     - 5,629
     - 28, 71
     - 15 to 43
     - 28 to 93
   * - port 2
     - 4,946
     - 27, 36
     - 15 to 40
     - 16 to 53
   * - port 3
     - 4,996
     - 15, 33
     - 2 to 39
     - 3 to 54
   * - capture, replay, sdram
     - 5,155
     - 77, 61
     - 46 to 121
     - 49 to 80
   * - test unit
     - 6,340
     - 55, 53
     - 31 to 96
     - 38 to 67
   * - host
     - 1,785
     - 63, 28
     - 35 to 73
     - 7 to 36

Each pipe lies in a band around its bank's row, pipes 0 and 1 in the upper part of
the die and pipes 2 and 3 in the lower part. The resolvers, the pair tables and the
manager fill the middle between the two bands, toward the right. Ports 2 and 3 lie at
the left above row 57 and ports 1 and 0 mostly below it, each between its pins and its
blocks, and the capture unit lies right of the middle, toward the SDRAM. Port 0 spans
rows 18 to 92 and port 3 rows 3 to 54, because their pins are about 30 rows from their
blocks. A unit's cells are those whose names
begin with its instance path, so the host count includes cells that the packer named
after the host's reset and bus nets.

Without the port and hit-counter blocks fixed (run U), the same netlist and the node
banks alone gave ports spanning up to 73 rows, and three clocks missed. With them (runs
V and W), routing took 2,673 s in place of 6,783 s, and only ``clk_tx`` missed, on a
path inside port 0's egress queue. With the transmit side registered, its counters
moved off the frame-end logic and the port FIFOs' blocks written on the rising edge, the
release run meets ``clk_tx`` with 23% of margin or more, and its thinnest margins are
single port cells that the placer put far from their paths (``runs/full_pnr.md``,
``runs/release.md``).
