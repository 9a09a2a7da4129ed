import re
from collections import Counter

# The rows give every band the same fill for the logic that it holds, and each sector band one
# block RAM row. A band without sites of a cell type leaves that type free, which frees the host's
# block RAMs and the multipliers of sectors 0 and 3.
REGIONS = [
    # name        x0   y0   x1   y1   cell name pattern
    ("host",       1,   1, 125,  12, r"^u_(host|sdram)"),
    ("sector0",   12,  13, 125,  31, r"^u_core\.g_sector\[0\]\."),
    ("sector1",   12,  32, 125,  53, r"^u_core\.g_sector\[1\]\."),
    ("sector2",   12,  54, 125,  74, r"^u_core\.g_sector\[2\]\."),
    ("sector3",   12,  75, 125,  93, r"^u_core\.g_sector\[3\]\."),
]
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")

# SITES PER REGION
sites = {name: Counter() for name, *_ in REGIONS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in PLACED_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    for name, x0, y0, x1, y1, _ in REGIONS:
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[name][kind] += 1

for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# CLUSTERS
# The packer places a carry chain, the LUTs of a wide multiplexer, and a flip-flop with the LUT or
# adder that feeds it, each as one cluster, while synthesis may name a shared LUT or adder after
# the unit on either side of a port. Every cell of such a group therefore takes one region, the
# one that most of its flip-flops name, or the placer finds no legal site for the cluster and
# fails or never ends.
parent = {}

def group_of(cell_name):
    root = parent.setdefault(cell_name, cell_name)
    while parent[root] != root:
        root = parent[root]
    while cell_name != root:
        parent[cell_name], cell_name = root, parent[cell_name]
    return root

for net_name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.type != "TRELLIS_COMB":
        continue
    for user in net.users:
        dedicated = driver.port == "FCO" or user.port in ("F1", "FXA", "FXB")
        feeds_flip_flop = driver.port in ("F", "OFX") and user.cell.type == "TRELLIS_FF" and user.port == "DI"
        if dedicated or feeds_flip_flop:
            parent[group_of(user.cell.name)] = group_of(driver.cell.name)

# CONSTRAINTS
patterns = [(name, re.compile(pattern)) for name, *_, pattern in REGIONS]

def named_region(cell_name):
    return next((name for name, pattern in patterns if pattern.search(cell_name)), None)

votes = {}
for cell_name, cell in ctx.cells:
    region = named_region(cell_name)
    if region and cell_name in parent:
        weight = 1000 if cell.type == "TRELLIS_FF" else 1
        votes.setdefault(group_of(cell_name), Counter())[region] += weight

used = {name: Counter() for name, *_ in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    if cell_name in parent:
        group_votes = votes.get(group_of(cell_name))
        region = group_votes.most_common(1)[0][0] if group_votes else None
    else:
        region = named_region(cell_name)
    if region and sites[region][cell.type]:
        ctx.constrainCellToRegion(cell_name, region)
        used[region][cell.type] += 1

# FILL
# A region with more cells than sites of their type cannot be placed, and the placer would only
# find that out after a long search, so the script stops here instead.
over = []
for name, x0, y0, x1, y1, _ in REGIONS:
    fills = [f"{kind} {used[name][kind]} of {sites[name][kind]} ({100 * used[name][kind] / sites[name][kind]:.0f}%)"
             for kind in PLACED_TYPES if used[name][kind]]
    print(f"floorplan: {name} rows {y0} to {y1}: " + (", ".join(fills) or "no cell"))
    over += [f"{name} ({kind} {used[name][kind]} of {sites[name][kind]})"
             for kind in PLACED_TYPES if used[name][kind] > sites[name][kind]]
if not any(sum(used[name].values()) for name in used if name.startswith("sector")):
    raise SystemExit("floorplan: no sector cell matched, the hierarchy names have changed")
if over:
    raise SystemExit("floorplan: more cells than sites in " + ", ".join(over))
