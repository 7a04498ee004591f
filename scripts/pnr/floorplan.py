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

# Each port's block RAMs sit at the left end of a block-RAM row, on the side
# of its pins, ports 3 and 2 on row 46 and ports 0 and 1 on row 82, so that
# the placer cannot leave a port's FIFOs across the die from its logic. The
# hit counters' blocks sit together on row 46 next to the test unit.
PORT_ROWS = {3: 46, 2: 46, 0: 82, 1: 82}
HIT_ROW = 46
HIT_CENTRE = 95

port_pattern = re.compile(r"ports\.rgmii_ports\.port\[(\d)\]\.unit\.")
hit_pattern = re.compile(r"test\.hit_counters\.pairs\[(\d)\]\.counters\.columns\[(\d+)\]\.block")

port_blocks = {port: [] for port in PORT_ROWS}
hit_blocks = []
for name, cell in ctx.cells:
    name = str(name)
    if str(cell.type) != "DP16KD":
        continue
    match = port_pattern.match(name)
    if match:
        port_blocks[int(match.group(1))].append(name)
        continue
    match = hit_pattern.match(name)
    if match:
        hit_blocks.append(((int(match.group(1)), int(match.group(2))), name))

taken = {line.split()[1] for line in placed}
free = {row: [site for site in sorted(sites[row]) if site[1] not in taken] for row in sites}
for port, row in PORT_ROWS.items():
    if not port_blocks[port]:
        raise RuntimeError(f"floorplan: no block of port {port} found")
    if len(port_blocks[port]) > len(free[row]):
        raise RuntimeError(f"floorplan: port {port} has {len(port_blocks[port])} blocks for {len(free[row])} free sites")
    for name in sorted(port_blocks[port]):
        _, site = free[row].pop(0)
        ctx.cells[name].setAttr("BEL", site)
        placed.append(f"{name} {site}")

if len(hit_blocks) != 8:
    raise RuntimeError(f"floorplan: {len(hit_blocks)} hit-counter blocks found, 8 expected")
nearest = sorted(free[HIT_ROW], key=lambda site: abs(site[0] - HIT_CENTRE))[:len(hit_blocks)]
for (_, name), (_, site) in zip(sorted(hit_blocks), sorted(nearest)):
    ctx.cells[name].setAttr("BEL", site)
    placed.append(f"{name} {site}")

with open(os.environ.get("FLOORPLAN_OUT", os.devnull), "w") as handle:
    handle.write("\n".join(placed) + "\n")
print(f"floorplan: {len(placed)} blocks fixed")
