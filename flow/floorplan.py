# Floorplan for nextpnr-ecp5 (--pre-place): the derivative lanes' multipliers, the
# peak lanes' list block RAM and the frame bridge's channel-end port slices
#
# Left to itself the placer scatters each derivative lane's 27 multipliers along
# the whole width of two DSP rows, so every lane's operand and product buses cross
# the die and the DSP rows overflow. Lane j gets the j-th quarter of the DSP sites
# in rows 34 and 58 (13 a row), vertical products first. Rows 34 and 58 hold 104
# sites for 108 lane multipliers, so each lane's last product and the peak lanes'
# multipliers are left to the placer.
#
# Each peak lane's 16 list blocks go to one half of block RAM row 70 or 82. Left to
# the placer they sit in the block RAM row between the two DSP rows, inside the
# Hessian lanes, and their nets carried most of the routing congestion (run E1).
# With the line width a lane has 20 list and pending blocks and 3 width-table
# blocks, and all 23 go to its half row of 26 sites, the tables beside the pending
# word that feeds the width unit.
# Bound, all four seeds of run XL routed, where two seeds of run X still had 97,000
# and 193,000 wires overused after 41 minutes. Run F had tried this before the core
# and eth paths it lost were re-timed.
#
# The part "quarters", not in the default and in place of "lists", gives lane j the j-th quarter of
# both rows 70 and 82 instead of one half row, list bank 0 and the pending word in row 70 and the
# tables and list bank 1 in row 82. On the width netlist it lowered the routing overuse by a tenth
# to a sixth against "lists" and routed seed 1 of two, missing mem_clk (run AF).
#
# The part "buffers", not in the default, puts each SDRAM channel's write and read
# buffer blocks at the free block RAM sites nearest its pins. On seed 2 of run Y the
# placer put channel d's write buffer 90 columns from its channel, and the buffer's
# read enable then missed mem_clk. That enable came through one LUT from flops
# with 7f27f2a, and with the buffers bound (runs ZB, AA and AD) no seed's worst path
# was at a buffer.
#
# The part "profile", not in the default either, puts the profile buffer's blocks
# (16 in release 1.0, 24 with the widths) at the free sites nearest the RGMII pins. Left to the placer they spread along the
# whole of block RAM row 46 (run Y seed 4) and pull the MAC across the die. Bound,
# eth_clk rose to 143 to 164 MHz on three seeds of run AA, although with the RTL of
# runs AA to AD no run met mem_clk on the committed seed.
#
# The four SDRAM channels sit at the corners of the die. Each bridge port ends in
# a register slice (g_channel[c].port) that must sit next to its channel, so that
# the long hop from the bridge is flop to flop. The slice is kept in a band of
# PORT_SPAN x PORT_DEPTH tiles just inside the I/O ring, centred on the pins of
# its channel in constraints/pins.csv. The bands are region constraints, and the
# static placer's strict legaliser can search for ever for a cell whose global
# position lies far from its region (seed 1 of run J never left it). The bands
# did raise mem_clk on seeds 3 and 4 (runs J and K), but a flow that can hang on
# the committed seed is worse, so the bands are not in the default.
#
# With the line width, the lists bound half a row a lane left a third of router2's
# overuse on the peak lanes' nets, and no seed routed (runs AE and AF). Lane j in
# quarter j of both rows, with the profile buffer at the RGMII pins, routed seed 1
# of run AF, so the default is FLOORPLAN="multipliers quarters profile", and for
# example FLOORPLAN="multipliers lists" gives release 1.0's floorplan.
import csv
import os
import re

LANES = 4
DSP_ROWS = (34, 58)
EBR_ROWS = (70, 82)
LANE_BLOCKS = 23
PROFILE_BLOCKS = 24
PORT_CHANNELS = "abcd"
PORT_SPAN = 14
PORT_DEPTH = 6
PARTS = os.environ.get("FLOORPLAN", "multipliers quarters profile").split()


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


def bind_multipliers():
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


def lane_rams():
    # each lane's blocks as (order, name, cell), the order being list bank 0, pending word, LOG
    # table, fit table, list bank 1
    groups = {"u_pending": 1, "u_width.u_log": 2, "u_width.u_fit": 3}

    def ram_order(name):
        found = re.search(r"u_lane\.(g_bank\[(\d)\]\.u_list|u_pending|u_width\.u_log|u_width\.u_fit)"
                          r"\.mem\.0\.(\d+)", name)
        if not found:
            raise RuntimeError("floorplan: list block %s has no bank and index" % name)
        group = groups[found.group(1)] if found.group(2) is None else 4 * int(found.group(2))
        return (group, int(found.group(3)))

    rams = [[] for _ in range(LANES)]
    for name, cell in ctx.cells:
        found = re.search(r"g_lane\[(\d)\]\.u_lane\.(g_bank\[\d\]\.u_list|u_pending|u_width\.u_log"
                          r"|u_width\.u_fit)\.mem\.", name)
        if cell.type == "DP16KD" and found:
            rams[int(found.group(1))].append((ram_order(name), name, cell))
    return rams


def bind_lists():
    # each peak lane's blocks in the order list bank 0, pending word, LOG table, fit table,
    # list bank 1, centred in one half of block RAM row 70 or 82
    ebr = sites_by_row("DP16KD", EBR_ROWS)
    halves = []
    for y in EBR_ROWS:
        half = len(ebr[y]) // 2
        halves += [ebr[y][:half], ebr[y][half:]]

    rams = lane_rams()

    bound_ebr = 0
    for lane in range(LANES):
        cells = [cell for _, _, cell in sorted(rams[lane], key=lambda item: (item[0], item[1]))]
        sites = halves[lane]
        if len(cells) != LANE_BLOCKS or len(sites) < len(cells):
            raise RuntimeError("floorplan: lane %d has %d list blocks for %d sites"
                               % (lane, len(cells), len(sites)))
        start = (len(sites) - len(cells)) // 2
        bound_ebr += bind(zip(sites[start:start + len(cells)], cells))

    print("floorplan: %d peak-list block RAMs bound in rows %s" % (bound_ebr, EBR_ROWS))


def bind_lists_quarters():
    # each peak lane's blocks in the j-th quarter of both block RAM rows 70 and 82, the first
    # half in bank order (list bank 0, pending word) in row 70 and the rest (tables, list bank 1)
    # in row 82, as the derivative lanes take the j-th quarter of the DSP rows
    ebr = sites_by_row("DP16KD", EBR_ROWS)
    rams = lane_rams()
    bound_ebr = 0
    for lane in range(LANES):
        cells = [cell for _, _, cell in sorted(rams[lane], key=lambda item: (item[0], item[1]))]
        if len(cells) != LANE_BLOCKS:
            raise RuntimeError("floorplan: lane %d has %d list blocks" % (lane, len(cells)))
        split = (len(cells) + 1) // 2
        for y, part in zip(EBR_ROWS, (cells[:split], cells[split:])):
            share = len(ebr[y]) // LANES
            sites = ebr[y][lane * share:(lane + 1) * share]
            if len(sites) < len(part):
                raise RuntimeError("floorplan: lane %d has %d blocks for %d sites in row %d"
                                   % (lane, len(part), len(sites), y))
            start = (len(sites) - len(part)) // 2
            bound_ebr += bind(zip(sites[start:start + len(part)], part))

    print("floorplan: %d peak-list block RAMs bound by lane quarters in rows %s" % (bound_ebr, EBR_ROWS))


def pin_centre(prefix):
    sites = []
    with open("constraints/pins.csv") as table:
        for row in csv.DictReader(table):
            if row["port"].startswith(prefix):
                found = re.match(r"R(\d+)C(\d+)", row["site"])
                sites.append((int(found.group(2)), int(found.group(1))))
    if not sites:
        raise RuntimeError("floorplan: no pins named %s*" % prefix)
    return (sum(x for x, _ in sites) / len(sites), sum(y for _, y in sites) / len(sites))


def bind_nearest(cells, centre):
    # free block RAM sites by distance from the centre, cells in name order
    x, y = centre
    free = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD" and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            free.append((abs(loc.x - x) + abs(loc.y - y), loc.x, loc.y, loc.z, bel))
    free.sort()
    return bind(zip([item[-1] for item in free], [cell for _, cell in sorted(cells)]))


def bind_buffers():
    for letter in PORT_CHANNELS:
        cells = []
        for name, cell in ctx.cells:
            found = re.match(r"channel_%s\.channel\.(write|read)_buffer\.mem\.0\.(\d+)$" % letter, name)
            if cell.type == "DP16KD" and found:
                cells.append(((found.group(1), int(found.group(2))), cell))
        if len(cells) != 3:
            raise RuntimeError("floorplan: channel %s has %d buffer blocks" % (letter, len(cells)))
        centre = pin_centre("sdram_%s_" % letter)
        bound = bind_nearest(cells, centre)
        print("floorplan: channel %s, %d buffer blocks bound near (%d,%d)" % ((letter, bound) + centre))


def bind_profile():
    cells = []
    for name, cell in ctx.cells:
        found = re.match(r"profile_out\.stream\.buffer\.store\.block\[(\d+)\]\.ram$", name)
        if cell.type == "DP16KD" and found:
            cells.append((int(found.group(1)), cell))
    if len(cells) != PROFILE_BLOCKS:
        raise RuntimeError("floorplan: the profile buffer has %d blocks" % len(cells))
    centre = pin_centre("eth_tx")
    bound = bind_nearest(cells, centre)
    print("floorplan: %d profile buffer blocks bound near (%d,%d)" % ((bound,) + centre))


def pin_sites(letter):
    sites = []
    with open("constraints/pins.csv") as table:
        for row in csv.DictReader(table):
            if row["port"].startswith("sdram_%s_" % letter):
                found = re.match(r"R(\d+)C(\d+)", row["site"])
                sites.append((int(found.group(2)), int(found.group(1))))
    if not sites:
        raise RuntimeError("floorplan: no pins for SDRAM channel %s" % letter)
    return sites


def port_band(sites, width, height):
    # the edge that holds most of the channel's pins
    edges = {"top": [x for x, y in sites if y == 0],
             "bottom": [x for x, y in sites if y == height - 1],
             "left": [y for x, y in sites if x == 0],
             "right": [y for x, y in sites if x == width - 1]}
    edge = max(edges, key=lambda name: len(edges[name]))
    centre = sum(edges[edge]) // len(edges[edge])
    low = centre - PORT_SPAN // 2
    high = low + PORT_SPAN - 1
    if edge == "top":
        return edge, (low, 1, high, PORT_DEPTH)
    if edge == "bottom":
        return edge, (low, height - 1 - PORT_DEPTH, high, height - 2)
    if edge == "left":
        return edge, (1, low, PORT_DEPTH, high)
    return edge, (width - 1 - PORT_DEPTH, low, width - 2, high)


def constrain_ports():
    width = height = 0
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        width, height = max(width, loc.x + 1), max(height, loc.y + 1)

    # Only flops that carry a register name of the port itself go to the band. Yosys also
    # names bridge logic after a port net it reads (port.ready_LUT4_D_Z_...), and that logic
    # must stay with the bridge. Port flops named after a bridge output follow by wiring.
    groups = {}
    for name, cell in ctx.cells:
        found = re.search(r"(^|\.)g_channel\[(\d)\]\.port\.((cmd|wdata|rdata)_slice\.)?"
                          r"(out_data|out_valid|spare_data|spare_valid|wack|ready)(\[\d+\])?"
                          r"_TRELLIS_FF_Q(_\d+)?$", name)
        if found and cell.type == "TRELLIS_FF":
            groups.setdefault(int(found.group(2)), []).append(name)
    if sorted(groups) != list(range(len(PORT_CHANNELS))):
        raise RuntimeError("floorplan: port slices found for channels %s" % sorted(groups))

    for index, letter in enumerate(PORT_CHANNELS):
        edge, box = port_band(pin_sites(letter), width, height)
        region = "port_%s" % letter
        ctx.createRectangularRegion(region, *box)
        for name in groups[index]:
            ctx.constrainCellToRegion(name, region)
        print("floorplan: channel %s port, %d flops in (%d,%d)-(%d,%d), %s edge"
              % ((letter, len(groups[index])) + box + (edge,)))


unknown = set(PARTS) - {"multipliers", "lists", "quarters", "buffers", "profile", "ports"}
if "lists" in PARTS and "quarters" in PARTS:
    raise RuntimeError("floorplan: lists and quarters place the same blocks")
if unknown:
    raise RuntimeError("floorplan: unknown parts %s" % sorted(unknown))
if "multipliers" in PARTS:
    bind_multipliers()
if "lists" in PARTS:
    bind_lists()
if "quarters" in PARTS:
    bind_lists_quarters()
if "buffers" in PARTS:
    bind_buffers()
if "profile" in PARTS:
    bind_profile()
if "ports" in PARTS:
    constrain_ports()
