# region constraints, run by nextpnr-ecp5 --pre-place before placement
import re

# columns: lanes 0 to 2 left, lanes 3 to 5 right, dispatcher and buffer in the middle
LEFT = (2, 45)
MIDDLE = (46, 80)
RIGHT = (81, 123)

# rows: each band holds at least one block ram row (rows 22, 46, 70 and 82)
BANDS = [(2, 32), (33, 62), (63, 92)]

REGIONS = {}
for lane in range(6):
    columns = LEFT if lane < 3 else RIGHT
    rows = BANDS[lane % 3]
    REGIONS[f"lane{lane}"] = (columns[0], rows[0], columns[1], rows[1])
REGIONS["dispatcher"] = (47, 30, 79, 64)
REGIONS["buffer"] = (MIDDLE[0], 2, MIDDLE[1], 92)

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


# yosys names a cell after one of the nets it drives, so a flop of the dispatcher that feeds a lane
# can carry the lane's name. A flop goes by the source file of its always_ff where that is a unit's
# own file, a LUT by the flop that it feeds in its slice, and every other cell by its name
UNIT_FILES = {"rtl/dispatcher.sv": "dispatcher", "rtl/buffer_arbiter.sv": "buffer", "rtl/buffer_merger.sv": "buffer",
              "rtl/sector_buffer.sv": "buffer", "rtl/buffer_bank.sv": "buffer", "rtl/buffer_secded_decode.sv": "buffer"}


def region_by_name(cell_name):
    if cell_name.startswith("g_lane["):
        return "lane" + cell_name[len("g_lane[")]
    if cell_name.startswith("u_dispatcher."):
        return "dispatcher"
    if cell_name.startswith("u_sector_buffer."):
        return "buffer"
    return None


def source_file(cell):
    for item in cell.attrs:
        if str(item.first) == "src":
            return str(item.second).split("|")[0].split(":")[0]
    return ""


# each lane's answer relay (rtl/top.sv) sits in the middle, between the register block and the lane.
# Its valid flop can take the name of the lane's answer register that it feeds. The injection relays
# are left free, since the placer puts a register with one source and one load between the two
def answer_relay(cell_name, cell):
    return cell_name.startswith("g_lane[") and "answer" in cell_name and source_file(cell) == "rtl/top.sv"


regions = {}
for cell_name, cell in ctx.cells:
    region = region_by_name(cell_name)
    if cell.type == "TRELLIS_FF":
        region = UNIT_FILES.get(source_file(cell), region)
        if answer_relay(cell_name, cell):
            region = "dispatcher"
    regions[cell_name] = region

# a LUT and the flop it feeds are packed into one slice, so a pair whose halves belong to
# different regions would have no legal place; a LUT follows its flop, and a LUT that feeds flops
# of two regions stays unconstrained with them
feeds = {}
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port_name, port in cell.ports:
        net = port.net
        if port_name not in ("DI", "M") or net is None or net.driver.cell is None:
            continue
        if net.driver.cell.type != "TRELLIS_COMB":
            continue
        feeds.setdefault(net.driver.cell.name, set()).add(cell_name)

split = set()
for driver, flops in feeds.items():
    wanted = {regions[flop] for flop in flops}
    if len(wanted) == 1:
        regions[driver] = wanted.pop()
    else:
        split.add(driver)
        split.update(flops)

# a LUT that feeds only cells of one region, through any pin, joins that region too, a few
# levels back from the flops
loads = {}
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB" or cell_name in split or cell_name in feeds:
        continue
    users = []
    for port_name, port in cell.ports:
        if port_name not in ("F", "OFX") or port.net is None:
            continue
        for user in port.net.users:
            if user.cell is not None:
                users.append(user.cell.name)
    loads[cell_name] = users
for level in range(4):
    for cell_name, users in loads.items():
        sinks = {regions.get(user) for user in users}
        if len(sinks) == 1 and None not in sinks:
            regions[cell_name] = sinks.pop()

# the flops of a lane's own logic (boundary registers, command and lane slices, answer registers,
# FIFO pointers, crossings and synchronizers) are held in the lane's region. Left free, lane 4's
# command hold was placed in lane 3's band, 20 columns from its crossing. A flop that yosys mapped
# with an enable keeps only the techmap as its source, so a flop goes by its name unless its source
# is the engine, the realigner or the top level
ENGINE_SOURCES = ("rtl/lz_", "rtl/sector_checker.sv", "rtl/top.sv")


def lane_glue(cell_name, cell):
    if cell.type != "TRELLIS_FF" or ".u_engine." in cell_name or ".u_checker." in cell_name:
        return False
    return re.match(r"g_lane\[\d\]\.u_lane\.", cell_name) is not None and not source_file(cell).startswith(ENGINE_SOURCES)


# the block RAMs are constrained and the logic of each lane follows its RAMs, because hard regions
# for the lanes' logic left the router with more demand than the regions have wires. The
# dispatcher has no RAM, so its logic is held together in the middle, where the placer spread it
placed = {}
constrained = {}
for cell_name, region in regions.items():
    if region is None or cell_name in split:
        continue
    cell = ctx.cells[cell_name]
    if region == "dispatcher" or cell.type == "DP16KD" or (region.startswith("lane") and lane_glue(cell_name, cell)):
        ctx.constrainCellToRegion(cell_name, region)
        placed[region] = placed.get(region, 0) + 1
        constrained[cell_name] = region

# a carry chain is placed as one cluster, and the cells that nextpnr adds at the head and tail of a
# chain when it packs it carry no region. With part of a chain in a region and part outside, the static
# placer's strict legalisation found no site for the chain on some seeds and never ended, so every
# cell of such a chain takes the region of the others
carry_links = {}
for cell_name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port_name != "FCO" or port.net is None:
            continue
        for user in port.net.users:
            if user.cell is not None and user.port == "FCI":
                carry_links.setdefault(cell_name, []).append(user.cell.name)
                carry_links.setdefault(user.cell.name, []).append(cell_name)

chain_cells = 0
for cell_name in list(constrained):
    if cell_name not in carry_links:
        continue
    region = constrained[cell_name]
    pending = [cell_name]
    while pending:
        for neighbour in carry_links[pending.pop()]:
            if neighbour in constrained or neighbour in split:
                continue
            ctx.constrainCellToRegion(neighbour, region)
            constrained[neighbour] = region
            placed[region] = placed.get(region, 0) + 1
            chain_cells += 1
            pending.append(neighbour)

# the fourth stage of the core_clk reset resets flops in every corner of the die, so it is fixed
# at the centre, where its longest route is about half the width
reset_flop = ctx.nets["core_rst"].driver.cell
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    if location.x == 63 and location.y == 47 and ctx.getBelType(bel) == "TRELLIS_FF" and ctx.checkBelAvail(bel):
        ctx.bindBel(bel, reset_flop, STRENGTH_USER)
        break
if reset_flop.bel is None:
    raise SystemExit("floorplan: no free flop site at X63/Y47 for the core reset")
print(f"floorplan: {reset_flop.name} fixed at {reset_flop.bel}")

for region in sorted(placed):
    print(f"floorplan: {placed[region]} cells in {region} {REGIONS[region]}")
print(f"floorplan: {len(split)} cells of split slices left free")
print(f"floorplan: {chain_cells} carry chain cells added to the region of their chain")
