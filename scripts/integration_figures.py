#!/usr/bin/env python3
"""Figures of the integration notes, from a build of make signoff.

    integration_figures.py [--root CLONE]

Reads the hand-off's abstract LEF (build/handoff/lef/bittern_top.lef), both levels' sign-off
reports (build/signoff/NAME/report.json) and the flat timing logs (build/flat_timing), and
prints the figures that doc/integration.rst quotes: the outline, the signal pins of each edge by
port, the supply pin shapes, power and static drop, the mean clock arrival at the port
registers that the port budgets count from, and the spread of the clock arrivals at the
registers at both corners. A missing file or an unparsed section stops it with exit status 1.
"""

import argparse
import json
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


def fail(message):
    print(f"integration_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def lef_pins(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail("the LEF has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        rects = [tuple(float(v) for v in r.groups()) for r in
                 re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        layers = re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)
        if not rects:
            fail(f"pin {name} has no RECT")
        pins[name] = (use.group(1) if use else "SIGNAL", rects, layers)
    if not pins:
        fail("the LEF has no PIN")
    return width, height, pins


def edge(rect, width, height):
    x1, y1, x2, y2 = rect
    near = 1.0
    if y1 <= near:
        return "south"
    if y2 >= height - near:
        return "north"
    if x1 <= near:
        return "west"
    if x2 >= width - near:
        return "east"
    return "inside"


def pins_section(root):
    width, height, pins = lef_pins(read(os.path.join(root, "build/handoff/lef/bittern_top.lef")))
    print(f"outline {width:,.2f} x {height:,.2f} um ({width * height:,.0f} um2), aspect "
          f"{width / height:.2f}:1")
    by_edge = {}
    supplies = {}
    for name, (use, rects, layers) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            supplies[name] = (len(rects), sorted(set(layers)))
            continue
        sides = {edge(rect, width, height) for rect in rects}
        if len(sides) != 1:
            fail(f"pin {name} lies on {sorted(sides)}")
        ports = by_edge.setdefault(sides.pop(), {})
        port = re.sub(r"\[\d+\]$", "", name)
        ports[port] = ports.get(port, 0) + 1
    for side in ("south", "north", "west", "east", "inside"):
        ports = by_edge.get(side, {})
        total = sum(ports.values())
        listing = ", ".join(f"{port} {count}" for port, count in sorted(ports.items()))
        print(f"pins {side}: {total}" + (f" ({listing})" if listing else ""))
    if not supplies:
        fail("the LEF has no supply pin")
    for name, (count, layers) in sorted(supplies.items()):
        print(f"supply {name}: {count} shapes on {', '.join(layers)}")


def report(root, level):
    return json.loads(read(os.path.join(root, "build/signoff", level, "report.json")))


def item(data, check, name):
    for entry in data["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    fail(f"{data['name']}: no item {check}:{name}")


def power_section(root):
    top, part = report(root, "bittern_top"), report(root, "bittern_part")
    cells = {level: data.get("figures", {}).get("placed_cells") for level, data in
             (("top", top), ("partition", part))}
    if None in cells.values():
        fail("a report has no placed_cells figure")
    print(f"placed cells: top {cells['top']:,.0f}, partition {cells['partition']:,.0f}, "
          f"block {cells['top'] + 4 * cells['partition']:,.0f}")
    print(f"power top: {item(top, 'power', 'total')}")
    print(f"power partition alone: {item(part, 'power', 'total')}")
    drops = {}
    for level, data in (("top", top), ("partition", part)):
        for net in ("VDD", "VSS"):
            text = item(data, "ir", f"drop/{net}")
            value = re.match(r"([\d.]+) %", text)
            if not value:
                fail(f"unparsed drop {level} {net}: {text}")
            drops.setdefault(level, []).append(float(value.group(1)))
            print(f"static drop {level} {net}: {text}")
    print(f"static drop, worst of each level summed: "
          f"{max(drops['top']) + max(drops['partition']):.3f} %")


def clock_section(root):
    top = report(root, "bittern_top")
    for corner in ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]:
        for clock in ("clk_s", "clk_q", "pclk"):
            text = item(top, "clocks", f"port_skew/func/{corner}/{clock}")
            mean = re.search(r"mean ([\d.]+)", text)
            if not mean:
                fail(f"unparsed port skew {corner} {clock}: {text}")
            print(f"mean arrival at port registers {corner} {clock}: {mean.group(1)} ns")
    row = re.compile(r"^\s+(clk_s|clk_h|clk_q|pclk)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$")
    for corner in CORNERS:
        text = read(os.path.join(root, "build/flat_timing", f"{corner}_func.log"))
        rows = [row.match(line) for line in text.splitlines()]
        rows = [r for r in rows if r]
        if len(rows) < 4:
            fail(f"flat timing {corner}: {len(rows)} clock arrival rows")
        for r in rows:
            print(f"flat arrival {corner} {r.group(1)}: {r.group(2)} registers, "
                  f"{r.group(3)} to {r.group(4)} ns, skew {r.group(5)}, insertion {r.group(6)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="the clone that made the run")
    root = os.path.abspath(parser.parse_args().root)
    pins_section(root)
    power_section(root)
    clock_section(root)
    print("INTEGRATION FIGURES DONE")


if __name__ == "__main__":
    main()
