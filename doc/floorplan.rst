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
committed seed, of the release run of ``d0c4994`` in ``runs/release.md``
(``scripts/pnr/unit_regions.py``). Columns run from 0 at the left to 126, rows from 0 at
the top to 95.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centre X, Y
     - X, 5% to 95%
     - Y, 5% to 95%
   * - trie pipe 0
     - 10,075
     - 69, 11
     - 11 to 120
     - 2 to 28
   * - trie pipe 1
     - 10,070
     - 66, 13
     - 5 to 120
     - 3 to 23
   * - trie pipe 2
     - 10,288
     - 71, 79
     - 11 to 121
     - 56 to 93
   * - trie pipe 3
     - 11,283
     - 67, 73
     - 11 to 121
     - 26 to 90
   * - node bank 0
     - 4,923
     - 74, 13
     - 9 to 122
     - 4 to 24
   * - node bank 1
     - 4,733
     - 75, 79
     - 10 to 122
     - 66 to 91
   * - resolver 0
     - 6,753
     - 80, 37
     - 61 to 104
     - 26 to 56
   * - resolver 1
     - 6,672
     - 75, 26
     - 54 to 105
     - 14 to 45
   * - resolver 2
     - 6,850
     - 110, 47
     - 77 to 123
     - 30 to 65
   * - resolver 3
     - 6,790
     - 96, 60
     - 73 to 117
     - 48 to 72
   * - pair tables 0
     - 1,583
     - 72, 47
     - 43 to 107
     - 24 to 68
   * - pair tables 1
     - 1,541
     - 87, 61
     - 42 to 120
     - 39 to 80
   * - manager
     - 4,383
     - 67, 56
     - 43 to 112
     - 43 to 81
   * - port 0
     - 6,323
     - 10, 71
     - 2 to 18
     - 43 to 92
   * - port 1
     - 6,655
     - 28, 73
     - 16 to 38
     - 50 to 92
   * - port 2
     - 6,355
     - 27, 34
     - 16 to 39
     - 14 to 51
   * - port 3
     - 6,223
     - 16, 30
     - 2 to 41
     - 15 to 49
   * - capture, replay, sdram
     - 4,375
     - 74, 66
     - 47 to 119
     - 52 to 84
   * - test unit
     - 1,802
     - 83, 42
     - 50 to 104
     - 33 to 47
   * - host
     - 7,440
     - 53, 56
     - 41 to 71
     - 26 to 77

Each pipe lies in a band around its bank's row, pipes 0 and 1 in the upper part of
the die and pipes 2 and 3 in the lower part. The resolvers, the pair tables and the
manager fill the middle between the two bands, toward the right. Ports 2 and 3 lie at
the left above row 52 and ports 1 and 0 below row 42, each between its pins and its
blocks, and the capture unit lies right of the middle, toward the SDRAM. Port 0 spans
rows 43 to 92 and port 3 rows 15 to 49. A unit's cells are those whose names
begin with its instance path, so the host count includes cells that the packer named
after the host's reset and bus nets.

Without the port and hit-counter blocks fixed (run U), the same netlist and the node
banks alone gave ports spanning up to 73 rows, and three clocks missed. With them (runs
V and W), routing took 2,673 s in place of 6,783 s, and only ``clk_tx`` missed, on a
path inside port 0's egress queue. With the transmit side registered, its counters
moved off the frame-end logic and the port FIFOs' blocks written on the rising edge, the
release run of ``a132a2f`` met ``clk_tx`` with 23% of margin or more and that of
``d0c4994`` with 22% or more. In the run of ``a132a2f`` the thinnest margins were single
port cells that the placer put far from their paths (``runs/full_pnr.md``, ``runs/release.md``).
