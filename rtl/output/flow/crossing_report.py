# Routed offsets of the clk_dp crossings onto each side's edge-clock grid, run after routing

import json
import os

GRADE = os.environ.get("OUTPUT_GRADE", "8")
REPORT = os.environ.get("CROSSING_REPORT", "crossings.json")
DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

EDGE_PERIOD = 1000.0 / 276.48
DP_PERIOD = 3.0 * EDGE_PERIOD

# Assumed figures in ns for cells that the router's database gives no timing
# for. They are not measured, and the report lists them as assumed.
UNMODELLED = {
    "ECLKSYNCB": (0.0, 0.0),
    "ECLKBRIDGECS": (0.0, 0.0),
    "TRELLIS_ECLKBUF": (0.0, 0.0),
    "CLKDIVF": (0.0, 0.0),
    "DCCA": (0.0, 0.0),
}
STOP_SETUP = 0.3
STOP_HOLD = 0.3

CLOCK_CELLS = {
    "DCCA": "CLKI",
    "ECLKSYNCB": "ECLKI",
    "ECLKBRIDGECS": "CLK0",
    "TRELLIS_ECLKBUF": "ECLKI",
    "CLKDIVF": "CLKI",
}


def entries(mapping):
    # the map wrappers in this build iterate only through __next__
    iterator = mapping.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


def users(net):
    found = []
    iterator = net.users.__iter__()
    while True:
        try:
            found.append(iterator.__next__())
        except StopIteration:
            return found


def ns(value):
    return ctx.getDelayNS(value)


def route_delay(net, cell_name, port):
    for user in users(net):
        if user.cell.name == cell_name and user.port == port:
            quad = ctx.getNetinfoRouteDelay(net, user)
            if hasattr(quad, "minDelay"):
                return ns(quad.minDelay()), ns(quad.maxDelay())
            return ns(quad), ns(quad)
    raise RuntimeError("no arc from %s to %s.%s" % (net.name, cell_name, port))


def port_net(cell, port):
    if port not in cell.ports:
        return None
    return cell.ports[port].net


def arrival(cell, port):
    # Clock arrival at a pin, walked back through clock cells to a PLL output.
    net = port_net(cell, port)
    if net is None:
        raise RuntimeError("%s.%s is not connected" % (cell.name, port))
    low, high = route_delay(net, cell.name, port)
    driver = net.driver.cell
    if driver is None:
        raise RuntimeError("%s has no driver" % net.name)
    if driver.type in CLOCK_CELLS:
        cell_low, cell_high = UNMODELLED[driver.type]
        up_low, up_high = arrival(driver, CLOCK_CELLS[driver.type])
        return low + cell_low + up_low, high + cell_high + up_high
    if driver.type == "EHXPLLL":
        return low, high
    raise RuntimeError("clock of %s.%s comes from %s, not a PLL" % (cell.name, port, driver.name))


def slice_timing():
    # clock-to-Q range and the worst setup and hold of the data pins
    path = os.path.join(DATABASE, "ECP5", "timing", "speed_" + GRADE, "cells.json")
    with open(path) as handle:
        cells = json.load(handle)
    entries_slice = cells["SLOGICB"]
    delays = [entry["rising"] for entry in entries_slice
              if entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK"
              and entry.get("to_pin") in ("Q0", "Q1")]
    checks = [entry for entry in entries_slice
              if entry.get("type") == "SetupHold" and entry.get("pin") in ("M0", "M1", "DI0", "DI1")]
    if not delays or not checks:
        raise RuntimeError("no flip-flop timing in " + path)
    return (min(d[0] for d in delays) / 1000.0, max(d[2] for d in delays) / 1000.0,
            max(entry["setup"][2] for entry in checks) / 1000.0,
            max(entry["hold"][2] for entry in checks) / 1000.0)


CQ_MIN, CQ_MAX, FF_SETUP, FF_HOLD = slice_timing()


def flip_flops():
    found = {}
    for name, cell in entries(ctx.cells):
        if cell.type == "TRELLIS_FF":
            found[name] = cell
    return found


FLOPS = flip_flops()


def falling(cell):
    return "CLKMUX" in cell.params and str(cell.params["CLKMUX"]) == "INV"


def paths_from(source):
    net = port_net(source, "Q")
    if net is None:
        return []
    return [(net, user) for user in users(net)]


# The offset is the data arrival less the capture clock arrival, both counted
# from the PLL output edge that launched the path. A path is deterministic
# while its offset stays inside one window of the edge-clock grid.
def measure(kind, side, source, net, user, window, note):
    launch_low, launch_high = arrival(source, "CLK")
    edge_shift = DP_PERIOD / 2.0 if falling(source) else 0.0
    route_low, route_high = route_delay(net, user.cell.name, user.port)
    sink = user.cell
    capture_port = "ECLKI" if sink.type == "ECLKSYNCB" else "CLKI" if sink.type == "CLKDIVF" else "CLK"
    if sink.type == "IOLOGIC":
        capture_port = "ECLK"
    capture_low, capture_high = arrival(sink, capture_port)
    offset_low = edge_shift + launch_low + CQ_MIN + route_low - capture_high
    offset_high = edge_shift + launch_high + CQ_MAX + route_high - capture_low
    inside = window[0] < offset_low and offset_high < window[1]
    return {
        "kind": kind,
        "side": side,
        "source": source.name,
        "sink": "%s.%s" % (sink.name, user.port),
        "launch_edge": "falling" if falling(source) else "rising",
        "launch_arrival": [launch_low, launch_high],
        "clock_to_q": [CQ_MIN, CQ_MAX],
        "route": [route_low, route_high],
        "capture_arrival": [capture_low, capture_high],
        "offset": [offset_low, offset_high],
        "window": list(window),
        "margin": [offset_low - window[0], window[1] - offset_high],
        "inside": inside,
        "note": note,
    }


def side_of(name):
    # the instance path of the lvds_side, such as left_side or g_side[1].output_side
    for unit in (".startup.", ".fifo."):
        if unit in name:
            return name.split(unit)[0]
    return name


results = []
problems = []

for name, cell in FLOPS.items():
    is_stop = ".startup.stop_pin" in name
    is_reset = ".startup.divider_reset" in name
    is_probe = ".startup.parity_probe" in name
    is_mark = ".fifo.fs_mark" in name
    if not (is_stop or is_reset or is_probe or is_mark):
        continue
    for net, user in paths_from(cell):
        sink = user.cell
        if is_stop and sink.type == "ECLKSYNCB" and user.port == "STOP":
            # STOP is taken on the edge clock: the release must land inside
            # one edge-clock period after the edge it was launched with.
            window = (STOP_HOLD, EDGE_PERIOD - STOP_SETUP)
            results.append(measure("stop release", side_of(name), cell, net, user, window,
                                   "STOP setup and hold of %.1f ns assumed" % STOP_SETUP))
        elif is_reset and sink.type in ("CLKDIVF", "IOLOGIC"):
            # Released eight clk_dp cycles before STOP, with the edge clock
            # stopped, so it only has to settle within those cycles.
            window = (-DP_PERIOD, 8.0 * DP_PERIOD - EDGE_PERIOD)
            results.append(measure("divider and gearing reset", side_of(name), cell, net, user,
                                   window, "released while the edge clock is stopped"))
        elif is_probe and sink.type == "TRELLIS_FF":
            # Launched on the falling clk_dp edge, 1.5 edge-clock periods
            # after a rising edge, and sampled on the next clk_out edge.
            window = (EDGE_PERIOD + FF_HOLD, 2.0 * EDGE_PERIOD - FF_SETUP)
            results.append(measure("parity probe", side_of(name), cell, net, user, window,
                                   "sampled on clk_out, both parities"))
        elif is_mark and sink.type == "TRELLIS_FF":
            # Launched on a coinciding rising edge, sampled on the clk_out
            # falling edge one edge-clock period later.
            window = (-EDGE_PERIOD + FF_HOLD, EDGE_PERIOD - FF_SETUP)
            results.append(measure("frame-sync marker", side_of(name), cell, net, user, window,
                                   "sampled on the clk_out falling edge"))

for entry in results:
    if not entry["inside"]:
        problems.append(entry)
    print("crossing %-26s %-22s %-60s offset %7.3f .. %7.3f ns window %7.3f .. %7.3f ns %s" % (
        entry["kind"], entry["side"], entry["sink"][:60], entry["offset"][0], entry["offset"][1],
        entry["window"][0], entry["window"][1], "inside" if entry["inside"] else "OUTSIDE"))

expected = {"stop release": 2, "parity probe": 2, "frame-sync marker": 2}
counts = {}
for entry in results:
    counts[entry["kind"]] = counts.get(entry["kind"], 0) + 1
missing = [kind for kind, number in expected.items() if counts.get(kind, 0) < number]

with open(REPORT, "w") as handle:
    json.dump({
        "grade": GRADE,
        "edge_period": EDGE_PERIOD,
        "dp_period": DP_PERIOD,
        "assumed": {"unmodelled_cells": UNMODELLED, "stop_setup": STOP_SETUP, "stop_hold": STOP_HOLD},
        "flip_flop": {"clock_to_q": [CQ_MIN, CQ_MAX], "setup": FF_SETUP, "hold": FF_HOLD},
        "paths": results,
        "missing": missing,
    }, handle, indent=1)

# A missing path or one outside its window stops nextpnr with an error.
if missing:
    raise RuntimeError("crossing paths not found: " + ", ".join(missing))
if problems:
    raise RuntimeError("%d crossing paths outside their window" % len(problems))
