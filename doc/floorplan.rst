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

The script runs as nextpnr's ``--pre-place`` step of ``make pnr`` and writes the
block of every site to ``floorplan.txt`` in the flow folder. It stops the run if a
bank has more blocks than its row has sites or no block is found. Every other cell,
the rest of the block RAMs and the multipliers included, is left to the placer.

Placement
---------

The table gives where the placer put each unit with the floorplan, from the placed
netlist of run M in ``runs/full_pnr.md`` (``scripts/pnr/unit_regions.py``).
Columns run from 0 at the left to 126, rows from 0 at the top to 95.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centre X, Y
     - X, 5% to 95%
     - Y, 5% to 95%
   * - trie pipe 0
     - 12,589
     - 67, 15
     - 7 to 118
     - 2 to 41
   * - trie pipe 1
     - 11,542
     - 72, 20
     - 11 to 120
     - 7 to 37
   * - trie pipe 2
     - 12,001
     - 71, 82
     - 5 to 120
     - 42 to 93
   * - trie pipe 3
     - 11,700
     - 68, 74
     - 4 to 122
     - 38 to 92
   * - node bank 0
     - 6,076
     - 73, 19
     - 8 to 123
     - 7 to 29
   * - node bank 1
     - 5,838
     - 73, 77
     - 6 to 123
     - 65 to 90
   * - resolver 0
     - 4,629
     - 59, 48
     - 44 to 79
     - 24 to 71
   * - resolver 1
     - 4,705
     - 70, 39
     - 57 to 89
     - 25 to 53
   * - resolver 2
     - 4,558
     - 52, 72
     - 30 to 79
     - 48 to 85
   * - resolver 3
     - 4,729
     - 70, 66
     - 54 to 90
     - 50 to 79
   * - pair tables 0
     - 1,779
     - 76, 45
     - 42 to 109
     - 25 to 59
   * - pair tables 1
     - 1,762
     - 73, 69
     - 37 to 104
     - 43 to 83
   * - manager
     - 3,588
     - 59, 38
     - 18 to 107
     - 30 to 48
   * - port 0
     - 4,545
     - 20, 46
     - 3 to 48
     - 6 to 77
   * - port 1
     - 4,746
     - 20, 60
     - 8 to 34
     - 16 to 85
   * - port 2
     - 5,538
     - 32, 43
     - 6 to 50
     - 5 to 69
   * - port 3
     - 5,100
     - 25, 34
     - 8 to 56
     - 3 to 54
   * - capture, replay, sdram
     - 5,147
     - 110, 54
     - 76 to 124
     - 37 to 79
   * - test unit
     - 1,575
     - 89, 30
     - 79 to 110
     - 24 to 37
   * - host
     - 8,499
     - 78, 38
     - 9 to 107
     - 3 to 64

Each pipe lies in a band around its bank's row, pipes 0 and 1 in the upper part of
the die and pipes 2 and 3 in the lower part. The resolvers, the pair tables and the
manager fill the middle between the two bands, the ports lie at the left beside their
pins, and the capture unit at the right beside the SDRAM. A unit's cells are those
whose names begin with its instance path, so the host count includes cells that the
packer named after the host's reset and bus nets.

Run U of ``runs/full_pnr.md``, the first whole-design run that routed to the end, placed
the units within a few tiles of the table above. Its three missed clocks come from units
that the floorplan leaves to the placer. The ports span 37 to 77 of the 96 rows (port 0
from row 8 to 81), so the worst ``clk_tx`` and ``clk_rx3`` paths cross much of the die,
and the eight hit-counter blocks take the block-RAM sites that are left on rows 22 and
46, up to 64 columns from their logic, which sets the worst ``clk_core2x`` path. Regions for
the ports and fixed sites for the hit-counter blocks are the next floorplan step.
