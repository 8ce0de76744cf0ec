# region constraints, run by nextpnr-ecp5 --pre-place before placement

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


def region_of(cell_name):
    if cell_name.startswith("g_lane["):
        return "lane" + cell_name[len("g_lane[")]
    if cell_name.startswith("u_dispatcher."):
        return "dispatcher"
    if cell_name.startswith("u_sector_buffer."):
        return "buffer"
    return None


# a LUT and the flop it feeds are packed into one slice, so a pair whose halves belong to
# different regions would have no legal place; such pairs stay unconstrained
regions = {}
for cell_name, cell in ctx.cells:
    regions[cell_name] = region_of(cell_name)

split = set()
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for port_name, port in cell.ports:
        net = port.net
        if port_name not in ("DI", "M") or net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell.name
        if regions.get(driver) != regions[cell_name]:
            split.add(driver)
            split.add(cell_name)

# the block RAMs are constrained and the logic of each lane follows its RAMs, because hard regions
# for the lanes' logic left the router with more demand than the regions have wires. The
# dispatcher has no RAM, so its logic is held together in the middle, where the placer spread it
placed = {}
for cell_name, region in regions.items():
    if region is None or cell_name in split:
        continue
    if region == "dispatcher" or ctx.cells[cell_name].type == "DP16KD":
        ctx.constrainCellToRegion(cell_name, region)
        placed[region] = placed.get(region, 0) + 1

for region in sorted(placed):
    print(f"floorplan: {placed[region]} cells in {region} {REGIONS[region]}")
print(f"floorplan: {len(split)} cells of split slices left free")
