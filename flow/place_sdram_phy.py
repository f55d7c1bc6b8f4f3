# Keeps the SDRAM phy's DQ registers where their half-cycle paths fit, run before placement

# Write data and the drive enable leave clk_sys on its falling edge and are
# taken by the DQ cells on clk_mem_read 0.75 ns after the next rising edge.
# nextpnr times each clock alone and never sees that second half, so without
# this the placer leaves the registers wherever their clk_sys logic pulls
# them, up to a die width from the pins.
#
# The DQ pins reach from the middle of the left edge over the top to the
# middle of the right edge, farther than half a period of routing from any one
# place. The clk_sys half ahead of these registers is timed by nextpnr and the
# half after them is not, so we hold each register at a point between its pin
# and the centre of all DQ pins, and the two halves share the distance. A
# write-data register sits a third of the way in, because the controller
# register ahead of it is fed by a block RAM with a slow clock-to-out, which
# leaves that register little room to move. The 32 drive registers of a chip
# share one source, that chip's copy of wr_enable, which is held at the
# centre of the chip's DQ cells, and each sits 40% of the way to it.
#
# Each register is given a fixed site, one per slice. Held in regions
# instead, they left the static placer's legaliser searching for over a
# quarter of an hour on two of four seeds of the whole design, because its
# global placement ignores regions and the search starts far from them.
import re

WRITE_SHARE = 1.0 / 3.0
DRIVE_SHARE = 0.4
READ_CLOCK = "clk_mem_read"
SYSTEM_CLOCK = "clk_sys"


def entries(mapping):
    # the map wrappers in this build iterate only through __next__
    iterator = mapping.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


def clock_of(cell, port):
    if port not in cell.ports or cell.ports[port].net is None:
        return None
    return str(cell.ports[port].net.name).replace("$glbnet$", "")


def falling(cell):
    return "CLKMUX" in cell.params and str(cell.params["CLKMUX"]) == "INV"


def register_behind(cell, port):
    # the register that drives a port, through inverters and buffers
    net = cell.ports[port].net if port in cell.ports else None
    while True:
        if net is None or net.driver.cell is None:
            raise RuntimeError("%s.%s is not driven by a register" % (cell.name, port))
        driver = net.driver.cell
        if driver.type == "TRELLIS_FF":
            return driver
        if driver.type != "TRELLIS_COMB":
            raise RuntimeError("%s.%s comes from %s (%s)" % (cell.name, port, driver.name, driver.type))
        inputs = [cell_port.net for name, cell_port in entries(driver.ports)
                  if name in ("A", "B", "C", "D") and cell_port.net is not None
                  and cell_port.net.driver.cell is not None and cell_port.net.driver.cell.type not in ("GND", "VCC")]
        if len(inputs) != 1:
            raise RuntimeError("%s.%s comes through %s with %d inputs" % (cell.name, port, driver.name, len(inputs)))
        net = inputs[0]


def phy_register(cell, port):
    register = register_behind(cell, port)
    if clock_of(register, "CLK") != SYSTEM_CLOCK or not falling(register):
        raise RuntimeError("%s is not on the falling edge of %s" % (register.name, SYSTEM_CLOCK))
    return register


# the fabric lies inside the ring of I/O tiles
grid_right = 0
grid_bottom = 0
for bel in entries(ctx.getBels()):
    location = ctx.getBelLocation(bel)
    grid_right = max(grid_right, location.x - 1)
    grid_bottom = max(grid_bottom, location.y - 1)

dq_cells = []
for name, cell in list(entries(ctx.cells)):
    if cell.type not in ("IOLOGIC", "SIOLOGIC") or clock_of(cell, "CLK") != READ_CLOCK:
        continue
    if "BEL" not in cell.attrs:
        raise RuntimeError("DQ cell %s has no bel after packing" % name)
    location = str(cell.attrs["BEL"]).split("/")
    dq_cells.append((cell, int(location[0][1:]), int(location[1][1:])))
if not dq_cells:
    raise RuntimeError("no I/O cell on %s found" % READ_CLOCK)

centre_x = int(round(sum(x for _, x, _ in dq_cells) / float(len(dq_cells))))
centre_y = int(round(sum(y for _, _, y in dq_cells) / float(len(dq_cells))))

def chip_of(cell):
    match = re.search(r"gen_chip\[(\d)\]", str(cell.name))
    if not match:
        raise RuntimeError("DQ cell %s names no chip" % cell.name)
    return int(match.group(1))


chip_centres = {}
for chip in sorted({chip_of(cell) for cell, _, _ in dq_cells}):
    cells = [(x, y) for cell, x, y in dq_cells if chip_of(cell) == chip]
    chip_centres[chip] = (int(round(sum(x for x, _ in cells) / float(len(cells)))),
                          int(round(sum(y for _, y in cells) / float(len(cells)))))

targets = []
sources = {}
for cell, x, y in dq_cells:
    targets.append((phy_register(cell, "TXDATA0"), int(round(x + WRITE_SHARE * (centre_x - x))),
                    int(round(y + WRITE_SHARE * (centre_y - y)))))
    drive = phy_register(cell, "TSDATA0")
    chip_x, chip_y = chip_centres[chip_of(cell)]
    targets.append((drive, int(round(x + DRIVE_SHARE * (chip_x - x))), int(round(y + DRIVE_SHARE * (chip_y - y)))))
    source = register_behind(drive, "DI" if "DI" in drive.ports and drive.ports["DI"].net is not None else "M")
    sources.setdefault(chip_of(cell), {})[str(source.name)] = source
for chip, chip_sources in sorted(sources.items()):
    if len(chip_sources) != 1:
        raise RuntimeError("the drive registers of chip %d have %d sources, not one" % (chip, len(chip_sources)))
    source = list(chip_sources.values())[0]
    if clock_of(source, "CLK") != SYSTEM_CLOCK:
        raise RuntimeError("the drive registers of chip %d do not come from a %s register" % (chip, SYSTEM_CLOCK))
    targets.append((source, chip_centres[chip][0], chip_centres[chip][1]))

# free first flip-flop of slice D, by tile, leaving out sites that earlier
# scripts have given to other cells. Slices A to C are left alone, because a
# fixed register there made the annealer abort when it moved a LUT RAM, which
# needs those slices, onto it.
claimed = {str(cell.attrs["BEL"]) for _, cell in entries(ctx.cells) if "BEL" in cell.attrs}
slice_sites = {}
for bel in entries(ctx.getBels()):
    if str(ctx.getBelType(bel)) != "TRELLIS_FF" or not str(bel).endswith("SLICED.FF0"):
        continue
    location = ctx.getBelLocation(bel)
    if ctx.checkBelAvail(bel) and str(bel) not in claimed:
        slice_sites.setdefault((location.x, location.y), []).append(str(bel))


def nearest_site(x, y):
    for reach in range(0, max(grid_right, grid_bottom)):
        ring = [(abs(tx - x) + abs(ty - y), tx, ty)
                for tx in range(x - reach, x + reach + 1) for ty in range(y - reach, y + reach + 1)
                if max(abs(tx - x), abs(ty - y)) == reach and slice_sites.get((tx, ty))]
        if ring:
            _, tx, ty = min(ring)
            return slice_sites[(tx, ty)].pop(0)
    raise RuntimeError("no free slice near X%d/Y%d" % (x, y))


kept = set()
for register, x, y in targets:
    # a register shared by two pins cannot sit where both need it
    if register.name in kept:
        raise RuntimeError("%s feeds more than one DQ cell" % register.name)
    if "BEL" in register.attrs:
        raise RuntimeError("%s already has a bel" % register.name)
    ctx.cells[str(register.name)].setAttr("BEL", nearest_site(x, y))
    kept.add(register.name)

print("place_sdram_phy: %d registers kept for %d DQ cells, write enables at %s" % (
    len(kept), len(dq_cells), " and ".join("X%d/Y%d" % centre for _, centre in sorted(chip_centres.items()))))
