#!/usr/bin/env python3
"""Check every clock-domain pair of a routed design against the bound of its crossings."""
import argparse
import json
import re
import sys

# Worst routed delay allowed per pair, in ns, from the clock-crossing table of
# the clocking section of the specification. Where a pair carries several
# crossings, the tightest bound is taken, because nextpnr reports only the
# longest path of each pair. Edges are written as nextpnr writes them.
BOUNDS = {
    ("posedge clk_ref", "posedge clk_ctl"): (16.0, "reference divided by 4, two flops"),
    ("posedge clk_ctl", "posedge clk_ref"): (32.5, "reset request into cdc_reset, one clk_ref period"),
    ("posedge clk_ctl", "posedge clk_sys"): (8.0, "register answer and playlist base, held data"),
    ("posedge clk_sys", "posedge clk_ctl"): (16.0, "register request and snapshots, held data"),
    ("posedge clk_ctl", "posedge clk_dp"): (10.8, "stream settings, held committed set"),
    ("posedge clk_dp", "posedge clk_ctl"): (16.0, "datapath snapshot and status levels"),
    ("posedge clk_dp", "posedge clk_sys"): (8.0, "playing frame, Gray count through two flops"),
    ("posedge clk_sys", "posedge clk_dp"): (10.8, "grid counts and parked walks, two flops"),
    ("posedge clk_ctl", "posedge clk_eth_rx"): (8.0, "port reset into cdc_reset"),
    ("posedge clk_sys", "posedge clk_eth_rx"): (8.0, "freed-word Gray count through two flops"),
    ("posedge clk_eth_rx", "posedge clk_sys"): (8.0, "good-frame Gray count and receive events"),
}

# Checked path by path after routing by the edge-clock crossing report and
# by the SDRAM phy report, each against windows of its own
EDGE_CLOCK_REPORT = re.compile(r"(clk_dp|clk_out_left|clk_out_right)$")
SDRAM_PHY_PAIRS = {("posedge clk_mem_read", "posedge clk_sys"), ("posedge clk_sys", "posedge clk_mem_read"),
                   ("negedge clk_sys", "posedge clk_mem_read")}


def clock_name(text):
    edge, net = text.split(" ", 1)
    net = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    net = {"rgmii_rxc": "clk_eth_rx", "left_side.clk_out": "clk_out_left",
           "right_side.clk_out": "clk_out_right"}.get(net, net)
    return f"{edge} {net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON written by nextpnr --report")
    args = parser.parse_args()

    report = json.load(open(args.report))
    if "critical_paths" not in report:
        raise SystemExit("report has no critical_paths section")

    failures = 0
    pairs = 0
    for entry in report["critical_paths"]:
        # paths to and from ports are I/O timing, not crossings
        if "<async>" in entry["from"] + entry["to"]:
            continue
        source, sink = clock_name(entry["from"]), clock_name(entry["to"])
        if source.split(" ")[1] == sink.split(" ")[1]:
            continue
        pairs += 1
        delay = sum(step["delay"] for step in entry["path"])
        if "clk_out" in source + sink and EDGE_CLOCK_REPORT.search(source) \
                and EDGE_CLOCK_REPORT.search(sink):
            print(f"{source:24s} -> {sink:24s} {delay:6.2f} ns  edge-clock crossing report")
            continue
        if (source, sink) in SDRAM_PHY_PAIRS:
            print(f"{source:24s} -> {sink:24s} {delay:6.2f} ns  SDRAM phy report")
            continue
        if (source, sink) not in BOUNDS:
            print(f"{source:24s} -> {sink:24s} {delay:6.2f} ns  UNLISTED crossing")
            failures += 1
            continue
        bound, reason = BOUNDS[(source, sink)]
        verdict = "inside" if delay <= bound else "OUTSIDE"
        failures += delay > bound
        print(f"{source:24s} -> {sink:24s} {delay:6.2f} ns  bound {bound:5.1f} ns  {verdict}  ({reason})")
    if pairs == 0:
        raise SystemExit("no clock-domain crossings found in the report")
    print(f"{pairs} clock-domain pairs, {failures} outside their bound or unlisted")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
