# Floorplan for nextpnr-ecp5 (--pre-place): the derivative lanes' multipliers
#
# Left to itself the placer scatters each derivative lane's 27 multipliers along
# the whole width of two DSP rows, so every lane's operand and product buses cross
# the die and the DSP rows overflow. Lane j gets the j-th quarter of the DSP sites
# in rows 34 and 58 (13 a row), vertical products first. Rows 34 and 58 hold 104
# sites for 108 lane multipliers, so each lane's last product and the peak lanes'
# multipliers are left to the placer.
#
# Binding the peak lanes' list block RAM as well (16 sites a lane in block RAM
# rows 70 and 82) routed faster but cost eth_clk and core_clk their margin, so the
# block RAM is left to the placer (runs/full_pnr.md, runs F and E4).
import re

LANES = 4
DSP_ROWS = (34, 58)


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

print("floorplan: %d multipliers bound in rows %s" % (bound_dsp, DSP_ROWS))
