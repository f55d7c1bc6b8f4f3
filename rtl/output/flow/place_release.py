# Keeps each ECLKSYNCB's STOP register next to it, run before placement

# The release is taken on the edge clock, so its routed delay must stay well
# inside one edge-clock period. The right bank's ECLKSYNCB sits at the bridge
# on the left edge, and without this its register lands with the rest of the
# right side, a die width away.
REACH_X = 3
REACH_Y = 3


def entries(mapping):
    # the map wrappers in this build iterate only through __next__
    iterator = mapping.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


constrained = 0
for name, cell in list(entries(ctx.cells)):
    if cell.type != "ECLKSYNCB":
        continue
    if "BEL" not in cell.attrs:
        raise RuntimeError("ECLKSYNCB %s has no bel after packing" % name)
    location = str(cell.attrs["BEL"]).split("/")
    x = int(location[0][1:])
    y = int(location[1][1:])
    net = cell.ports["STOP"].net
    if net is None or net.driver.cell is None:
        raise RuntimeError("STOP of %s is not driven" % name)
    driver = net.driver.cell
    if driver.type != "TRELLIS_FF":
        raise RuntimeError("STOP of %s comes from %s (%s), not a register" % (name, driver.name, driver.type))
    region = "release_" + str(constrained)
    ctx.createRectangularRegion(region, max(1, x - REACH_X), max(1, y - REACH_Y),
                                max(1, x + REACH_X), y + REACH_Y)
    ctx.constrainCellToRegion(driver.name, region)
    print("place_release: %s kept within %d tiles of %s at X%d/Y%d" % (driver.name, REACH_X, name, x, y))
    constrained += 1

if constrained == 0:
    raise RuntimeError("no ECLKSYNCB found to place a release register next to")
