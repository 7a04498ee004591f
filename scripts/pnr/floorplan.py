import os
import re

# Each pair's node bank is laid along one block-RAM row, level 2 at the left
# and the result array at the right, so that a pipe's levels follow one
# another across the die instead of spreading over all four rows. The placer
# takes the fixed blocks as anchors and the rest of the design is free.
BANK_ROWS = {0: 22, 1: 70}

node_pattern = re.compile(
    r"core\.lookup_core\.pair_memory\[(\d)\]\.nodes\.level_memory\[(\d+)\]\.node_memory"
    r"\.slices\[(\d+)\]\.columns\[(\d+)\]\.block")
result_pattern = re.compile(
    r"core\.lookup_core\.pair_memory\[(\d)\]\.nodes\.result_memory"
    r"\.slices\[(\d+)\]\.columns\[(\d+)\]\.block")

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "DP16KD":
        continue
    location = ctx.getBelLocation(bel)
    sites.setdefault(location.y, []).append((location.x, str(bel)))

blocks = {bank: [] for bank in BANK_ROWS}
for name, cell in ctx.cells:
    name = str(name)
    if str(cell.type) != "DP16KD":
        continue
    match = node_pattern.match(name)
    if match:
        bank, level, slice_index, column = map(int, match.groups())
        blocks[bank].append(((level, slice_index, column), name))
        continue
    match = result_pattern.match(name)
    if match:
        bank, slice_index, column = map(int, match.groups())
        blocks[bank].append(((17, slice_index, column), name))

placed = []
for bank, row in BANK_ROWS.items():
    row_sites = sorted(sites[row])
    ordered = [name for _, name in sorted(blocks[bank])]
    if not ordered:
        raise RuntimeError(f"floorplan: no block of node bank {bank} found")
    if len(ordered) > len(row_sites):
        raise RuntimeError(f"floorplan: node bank {bank} has {len(ordered)} blocks for {len(row_sites)} sites")

    # spread the bank over the whole row, with the spare sites between levels
    step = len(row_sites) / len(ordered)
    for index, name in enumerate(ordered):
        _, site = row_sites[int(index * step)]
        ctx.cells[name].setAttr("BEL", site)
        placed.append(f"{name} {site}")

with open(os.environ.get("FLOORPLAN_OUT", os.devnull), "w") as handle:
    handle.write("\n".join(placed) + "\n")
print(f"floorplan: {len(placed)} node-bank blocks fixed on rows {sorted(BANK_ROWS.values())}")
