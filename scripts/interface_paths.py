#!/usr/bin/env python3
"""Routed delays of the interface paths: from the fabric to each I/O register and pad, and from each I/O register
into the fabric, grouped as the floorplan describes them.

    interface_paths.py RUN_FOLDER     (a folder of flow/pnr.sh with placed.json and report.json)

nextpnr does not time paths to and from pins, so these are the net delays of its detailed timing report, with
the tile distance (X plus Y) between the two ends of the longest connection of each group. It prints a Markdown
table and fails on a missing or unparsable file or when a group finds no connection."""
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_io import CheckError, load_routed  # noqa: E402

# group, port name pattern, the side of the I/O cell (to: fabric drives it, from: it drives the fabric), the
# cell ports of that side
GROUPS = [
    ("SRAM address and control", r"sram_(address|advance_n|byte_write_n|chip_enable_n|clock_enable_n|"
                                 r"output_enable_n|write_n)(\[\d+\])?", "to", r"TXDATA\d"),
    ("SRAM write data", r"sram_data\[\d+\]", "to", r"TXDATA\d"),
    ("SRAM lane enables", r"sram_data\[\d+\]", "to", r"TSDATA\d"),
    ("SRAM read data", r"sram_data\[\d+\]", "from", r"RXDATA\d|INFF"),
    ("Fabric link words, right edge", r"fabric_data\[\d+\]", "to", r"TXDATA\d", "right"),
    ("Fabric link words, left edge", r"fabric_data\[\d+\]", "to", r"TXDATA\d", "left"),
    ("Ingress lanes", r"ingress_data\[\d+\]", "from", r"RXDATA\d"),
    ("Credit lanes", r"credit_data\[\d+\]", "from", r"RXDATA\d"),
    ("spi_miso, no I/O register", r"spi_miso", "pad", r"I"),
    ("host_interrupt_n, no I/O register", r"host_interrupt_n", "pad", r"I"),
]


def fail(message):
    sys.exit(f"interface_paths: {message}")


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def main(folder):
    folder = pathlib.Path(folder)
    try:
        top, _, port_bits = load_routed(str(folder / "placed.json"))
        report = json.loads((folder / "report.json").read_text())
    except (CheckError, OSError, ValueError) as error:
        fail(str(error))
    cells = top["cells"]
    if "detailed_net_timings" not in report:
        fail("report.json has no detailed_net_timings (nextpnr needs --detailed-timing-report)")

    # each pad's B pin is a bit of a top-level port; its I/O logic cell shares the pad's tile and letter
    pads, port_name = {}, {}
    for name, cell in cells.items():
        if cell.get("type") == "TRELLIS_IO":
            bits = cell.get("connections", {}).get("B", [])
            if not bits or bits[0] not in port_bits:
                fail(f"pad {name} is not on a top-level port")
            pads[cell.get("attributes", {}).get("NEXTPNR_BEL", "")] = name
            port_name[name] = port_bits[bits[0]]
    if not pads:
        fail("placed.json has no placed TRELLIS_IO cell")
    port_of = {name: port_name[name] for name in pads.values()}
    for name, cell in cells.items():
        if cell.get("type") in ("IOLOGIC", "SIOLOGIC"):
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"(X\d+/Y\d+)/(?:S?IOLOGIC)([A-D])$", bel)
            if not match:
                fail(f"cannot parse the BEL '{bel}' of {name}")
            pad = pads.get(f"{match.group(1)}/PIO{match.group(2)}")
            if pad is None:
                fail(f"I/O logic cell {name} at {bel} has no pad")
            port_of[name] = port_name[pad]

    connections = {group[0]: [] for group in GROUPS}
    for net in report["detailed_net_timings"]:
        if not isinstance(net, dict) or not {"net", "driver", "port", "endpoints"} <= set(net):
            fail(f"cannot parse net entry {str(net)[:120]}")
        for sink in net["endpoints"]:
            if not isinstance(sink, dict) or not {"cell", "port", "delay"} <= set(sink):
                fail(f"cannot parse endpoint {str(sink)[:120]} of net {net['net']}")
            delay = sink["delay"]
            delay = max(delay) if isinstance(delay, list) else delay
            if not isinstance(delay, (int, float)):
                fail(f"cannot parse delay {sink['delay']} of {sink['cell']}.{sink['port']}")
            for group in GROUPS:
                title, port_pattern, side, pin_pattern = group[:4]
                if side == "from":
                    io_cell, io_port, other = net["driver"], net["port"], sink["cell"]
                else:
                    io_cell, io_port, other = sink["cell"], sink["port"], net["driver"]
                port = port_of.get(io_cell)
                if port is None or not re.fullmatch(port_pattern, port) or not re.fullmatch(pin_pattern, io_port):
                    continue
                if (side == "pad") != (cells[io_cell]["type"] == "TRELLIS_IO"):
                    continue
                if side == "pad" and other in port_of:
                    continue
                here, there = location(cells[io_cell]), location(cells.get(other, {}))
                if here is None or there is None:
                    fail(f"{io_cell} or {other} is not placed")
                if len(group) > 4 and (here[0] > 63) != (group[4] == "right"):
                    continue
                connections[title].append((delay, port, other, there, abs(here[0] - there[0]) + abs(here[1] - there[1])))

    print("| Path | Connections | Longest (ns) | Its port | Its fabric end | Tiles | Fabric ends, X | Y |")
    print("|---|---|---|---|---|---|---|---|")
    for group in GROUPS:
        found = connections[group[0]]
        if not found:
            fail(f"no connection found for '{group[0]}'")
        delay, port, other, (x, y), tiles = max(found)
        xs = sorted(where[0] for _, _, _, where, _ in found)
        ys = sorted(where[1] for _, _, _, where, _ in found)
        print(f"| {group[0]} | {len(found)} | {delay:.2f} | {port} | {other} at X {x}, Y {y} | {tiles} | "
              f"{xs[0]} to {xs[-1]} | {ys[0]} to {ys[-1]} |")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: interface_paths.py RUN_FOLDER")
    main(sys.argv[1])
