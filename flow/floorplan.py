# Floorplan for nextpnr-ecp5 (--pre-place): multipliers and peak-list block RAM
#
# Multipliers. Left to itself the placer scatters each derivative lane's 27
# multipliers along the whole width of two DSP rows, so every lane's operand and
# product buses cross the die and the DSP rows overflow. Lane j gets the j-th
# quarter of the DSP sites in rows 34 and 58 (13 a row), vertical products first.
# Rows 34 and 58 hold 104 sites for 108 lane multipliers, so each lane's last
# product and the peak lanes' multipliers are left to the placer.
#
# Peak-list block RAM. Each peak lane reads and writes a 239-bit list entry per
# column from 14 list blocks and 2 pending blocks. Placed by the placer, these
# sit in the block RAM row between the two DSP rows, inside the Hessian lanes, and
# their buses are then the most congested nets of the design. Each peak lane gets
# 16 neighbouring sites in one half of block RAM row 70 or 82, below the Hessian
# lanes: bank 0, then the pending blocks, then bank 1.
import re

LANES = 4
DSP_ROWS = (34, 58)
EBR_ROWS = (70, 82)


def sites_by_row(bel_type, rows):
    found = {y: [] for y in rows}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == bel_type:
            loc = ctx.getBelLocation(bel)
            if loc.y in found:
                found[loc.y].append((loc.x, loc.z, bel))
    return {y: [bel for _, _, bel in sorted(found[y])] for y in rows}


def bind(pairs):
    count = 0
    for bel, cell in pairs:
        if not ctx.checkBelAvail(bel):
            raise RuntimeError("floorplan: site %s is taken" % bel)
        ctx.bindBel(bel, cell, STRENGTH_USER)
        count += 1
    return count


# multipliers
dsp = sites_by_row("MULT18X18D", DSP_ROWS)
quarters = [[] for _ in range(LANES)]
for y in DSP_ROWS:
    share = len(dsp[y]) // LANES
    for lane in range(LANES):
        quarters[lane] += dsp[y][lane * share:(lane + 1) * share]

mults = [[] for _ in range(LANES)]
for name, cell in ctx.cells:
    found = re.search(r"g_deriv\[(\d)\]\.u_deriv\.(vert|horz)_", name)
    if cell.type == "MULT18X18D" and found:
        mults[int(found.group(1))].append((found.group(2) != "vert", name, cell))

bound_dsp = 0
for lane in range(LANES):
    cells = [cell for _, _, cell in sorted(mults[lane], key=lambda item: (item[0], item[1]))]
    if len(cells) < len(quarters[lane]):
        raise RuntimeError("floorplan: lane %d has %d multipliers" % (lane, len(cells)))
    bound_dsp += bind(zip(quarters[lane], cells))

# peak-list block RAM
ebr = sites_by_row("DP16KD", EBR_ROWS)
halves = []
for y in EBR_ROWS:
    half = len(ebr[y]) // 2
    halves += [ebr[y][:half], ebr[y][half:]]


def ram_order(name):
    found = re.search(r"u_lane\.(g_bank\[(\d)\]\.u_list|u_pending)\.mem\.0\.(\d+)", name)
    group = 1 if found.group(2) is None else 2 * int(found.group(2))
    return (group, int(found.group(3)))


rams = [[] for _ in range(LANES)]
for name, cell in ctx.cells:
    found = re.search(r"g_lane\[(\d)\]\.u_lane\.(g_bank\[\d\]\.u_list|u_pending)\.mem\.", name)
    if cell.type == "DP16KD" and found:
        rams[int(found.group(1))].append((ram_order(name), cell))

bound_ebr = 0
for lane in range(LANES):
    cells = [cell for _, cell in sorted(rams[lane], key=lambda item: item[0])]
    sites = halves[lane]
    if len(cells) != 16 or len(sites) < len(cells):
        raise RuntimeError("floorplan: lane %d has %d list blocks for %d sites" % (lane, len(cells), len(sites)))
    start = (len(sites) - len(cells)) // 2
    bound_ebr += bind(zip(sites[start:start + len(cells)], cells))

print("floorplan: %d multipliers bound in rows %s, %d peak-list block RAMs in rows %s"
      % (bound_dsp, DSP_ROWS, bound_ebr, EBR_ROWS))
