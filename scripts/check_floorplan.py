#!/usr/bin/env python3
"""Floorplan check of a placed level."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_WORK = Path(os.environ.get("FLOW_WORK", ROOT / "build" / "flow"))
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TARGET_LAYER = "Metal5"
TOLERANCE_POINTS = 3.0
BAND_LIMIT = 60.0
STRIP_SHARE = 98.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 10.0
PLACED_ODB = "3_6_place_repaired.odb"
SUPPLY_NETS = ("VDD", "VSS")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(f"  {'ok  ' if passed else 'FAIL'} {message}")
        if not passed:
            self.failures += 1


def read_settings(level):
    """Exported make variables of the level's config and the files it includes."""
    settings = {"BITTERN_ROOT": str(ROOT)}
    files = [ROOT / "flow" / level / "config.mk"]
    while files:
        path = files.pop(0)
        for line in path.read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            included = re.match(r"include\s+(\S+)", line)
            if included:
                files.insert(0, Path(included.group(1).replace("$(BITTERN_ROOT)", str(ROOT))))
                continue
            assigned = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if assigned:
                settings[assigned.group(1)] = assigned.group(2).strip()
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def lef_supply_straps(paths, macro, layer):
    """TopMetal1 supply rectangles of one macro: {net: [(x1, y1, x2, y2)]}."""
    straps = {}
    for path in paths:
        name = pin = None
        on_layer = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name == macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name == macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif name == macro and pin in SUPPLY_NETS and len(words) >= 2 and words[0] == "LAYER":
                on_layer = words[1] == layer
            elif name == macro and pin in SUPPLY_NETS and on_layer and len(words) >= 5 and words[0] == "RECT":
                straps.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
    return straps


def read_def(path):
    """Die, rows, components and pins of a DEF, in microns."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"components": [], "pins": {}, "rows": [], "special": [], "layers": set()}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in components.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"].append({"name": name, "master": master, "status": status,
                                         "x": int(x) / units, "y": int(y) / units, "orient": orient})

    # special wires as (net, layer, x1, y1, x2, y2), and every layer that any wire uses
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (special.group(1).split(";") if special else []):
        net = re.search(r"-\s+(\S+)", entry)
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            left, right = sorted((int(x1), int(x2)))
            bottom, top = sorted((int(y1), int(y2)))
            if left == right:
                left, right = left - half, right + half
            else:
                bottom, top = bottom - half, top + half
            design["special"].append((net.group(1), layer, left / units, bottom / units, right / units, top / units))
    design["layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(Metal\d|TopMetal\d)\b", text))
    design["layers"] |= set(re.findall(r"\+\s+LAYER\s+(Metal\d|TopMetal\d)\b", text))

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in pins.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and use and use.group(1) in ("POWER", "GROUND"):
            continue
        if name:
            design["pins"][name.group(1).replace("\\", "")] = (
                (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    return design


def write_def(level, odb, target):
    """DEF of the placed database, through OpenROAD."""
    target.parent.mkdir(parents=True, exist_ok=True)
    script = target.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_def {target}\nexit\n")
    print(f"Writing {target} from {odb}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True)
    if result.returncode or not target.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit(f"FAIL could not write {target}")


def pin_edge(level, name):
    if level == "part":
        return "south" if name.startswith("sample_") or name == "clk_s" else "north"
    if name.startswith(("adc_", "clk_s")):
        return "south"
    if name.startswith(("psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "pclk",
                        "presetn")) or name in ("scan_in[30]", "scan_out[30]"):
        return "west"
    return "north"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], default="part")
    parser.add_argument("--def", dest="def_file", help=f"placed DEF; default: written from the level's {PLACED_ODB}")
    parser.add_argument("--odb", help=f"placed database; default: the level's {PLACED_ODB}")
    parser.add_argument("--work", help="flow work folder; default: FLOW_WORK, else build/flow")
    args = parser.parse_args()
    global FLOW_WORK
    if args.work:
        FLOW_WORK = Path(args.work)

    design_name = f"bittern_{args.level}"
    results = FLOW_WORK / "results" / "ihp-sg13g2" / design_name / "base"
    settings = read_settings(args.level)
    report = Report()

    # placed design
    if args.def_file:
        def_file = Path(args.def_file)
    else:
        odb = Path(args.odb) if args.odb else results / PLACED_ODB
        if not odb.exists():
            sys.exit(f"FAIL no placed database at {odb}")
        def_file = FLOW_WORK / "check" / f"{design_name}.def"
        write_def(args.level, odb, def_file)
    print(f"Checking the floorplan of {design_name} in {def_file}")
    design = read_def(def_file)

    # views for cell and macro sizes
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    lefs = [platform / "lef" / "sg13g2_stdcell.lef",
            pdk / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"]
    lefs += sorted(FLOW_WORK.glob("results/ihp-sg13g2/bittern_part/base/bittern_part.lef"))
    sizes = lef_sizes(lefs)
    unknown = sorted({part["master"] for part in design["components"] if part["master"] not in sizes})
    report.check(not unknown, f"every master has a size ({len(sizes)} known){': missing ' + ', '.join(unknown[:5]) if unknown else ''}")

    die_left, die_bottom, die_right, die_top = design["die"]
    rows = design["rows"]
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 3.78]
    print(f"Die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # settings
    print("Settings")
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top_layer in LAYERS and LAYERS.index(top_layer) <= LAYERS.index(TARGET_LAYER),
                 f"MAX_ROUTING_LAYER is {top_layer or 'unset'}, at most {TARGET_LAYER}")

    # utilization of cells and macros over the core
    macros = [part for part in design["components"] if part["master"].startswith("RM_IHPSG13")
              or part["master"] == "bittern_part"]
    cells = [part for part in design["components"] if part not in macros
             and not re.match(r"sg13g2_(fill|decap)", part["master"])]
    if args.level == "part":
        print("Utilization")
        area = sum(sizes[part["master"]][0] * sizes[part["master"]][1]
                   for part in cells + macros if part["master"] in sizes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        target = float(settings.get("CORE_UTILIZATION", "0"))
        utilization = 100.0 * area / core_area
        report.check(abs(utilization - target) <= TOLERANCE_POINTS,
                     f"utilization {utilization:.1f}% against {target:.0f}% +/- {TOLERANCE_POINTS:.0f} points "
                     f"({len(cells)} cells, {len(macros)} macros)")

    # macros: upright, in one column at the east edge, clear of each other's keep-out
    print("Macros")
    halo_x, halo_y = (float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split())
    boxes = {}
    for part in macros:
        width, height = sizes.get(part["master"], (0.0, 0.0))
        boxes[part["name"]] = (part["x"], part["y"], part["x"] + width, part["y"] + height)
        report.check(part["orient"] == "N", f"{part['name']} is R0 (DEF {part['orient']})")
        report.check(part["status"] == "FIXED", f"{part['name']} is fixed ({part['status']})")
    if args.level == "part":
        report.check(len(macros) == 4, f"4 SRAMs found ({len(macros)})")
        for name, box in boxes.items():
            report.check(abs(box[2] - core[2]) < 1.0, f"{name} stands against the east core edge "
                         f"(right edge {box[2]:.2f}, core {core[2]:.2f})")
            report.check(box[1] >= core[1] + (core[3] - core[1]) / 3, f"{name} lies above the lower third (y {box[1]:.2f})")
    for name, box in boxes.items():
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        intruders = [other for other, other_box in boxes.items() if other != name
                     and other_box[0] < keepout[2] and keepout[0] < other_box[2]
                     and other_box[1] < keepout[3] and keepout[1] < other_box[3]]
        report.check(not intruders, f"keep-out of {name} is clear{': ' + ', '.join(intruders) if intruders else ''}")

    # top: outline about twice as wide as tall, along the ADC row
    if args.level == "top":
        print("Outline")
        ratio = (die_right - die_left) / (die_top - die_bottom)
        off = 100.0 * abs(ratio / ASPECT_RATIO - 1.0)
        report.check(off <= ASPECT_TOLERANCE, f"die aspect ratio {ratio:.2f}:1, {off:.1f}% from {ASPECT_RATIO:.0f}:1, "
                     f"at most {ASPECT_TOLERANCE:.0f}%")

    # top: partition row over the ADC strip, the strip's own cells and the north band's fill
    if args.level == "top":
        print("Partition row and strips")
        parts = sorted((part for part in macros if part["master"] == "bittern_part"), key=lambda part: part["x"])
        names = [part["name"] for part in parts]
        report.check(names == [f"u_part{index}" for index in range(4)], f"u_part0 to u_part3 from west to east ({', '.join(names)})")
        row_bottom = min((boxes[name][1] for name in names), default=core[1])
        row_top = max((boxes[name][3] for name in names), default=core[3])
        report.check(len({round(boxes[name][1], 2) for name in names}) == 1, f"partitions on one row (y {row_bottom:.2f})")
        outside = [name for name in names if boxes[name][0] < core[0] - 0.01 or boxes[name][2] > core[2] + 0.01
                   or boxes[name][3] > core[3] + 0.01]
        report.check(not outside, f"partitions inside the core{': ' + ', '.join(outside) if outside else ''}"
                     f" (row ends at {max((boxes[name][2] for name in names), default=0):.2f}, core at {core[2]:.2f})")

        adc = [part for part in cells if part["name"].startswith("u_adc_if/")]
        in_strip = [part for part in adc if part["y"] + sizes.get(part["master"], (0.0, 0.0))[1] <= row_bottom + 0.01]
        share = 100.0 * len(in_strip) / len(adc) if adc else 0.0
        report.check(share >= STRIP_SHARE, f"{share:.1f}% of {len(adc)} ADC interface cells in the south strip "
                     f"(under y {row_bottom:.2f}), at least {STRIP_SHARE:.0f}%")

        band_area = (core[2] - core[0]) * (core[3] - row_top)
        band_cells = [part for part in cells if part["y"] >= row_top - 0.01 and part["master"] in sizes]
        used = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in band_cells)
        band = 100.0 * used / band_area if band_area > 0 else 100.0
        report.check(band <= BAND_LIMIT, f"north band at {band:.1f}% ({len(band_cells)} cells, {used:.0f} of "
                     f"{band_area:.0f} um2), at most {BAND_LIMIT:.0f}%")

    # top: channels at most TOP_CHANNEL, their straps under the top's, nothing on TopMetal2
    if args.level == "top":
        print("Partition spacing and supplies")
        if "TOP_CHANNEL" not in settings:
            report.check(False, "TOP_CHANNEL is set in flow/top/config.mk")
        channel = float(settings.get("TOP_CHANNEL", "0"))
        gaps = [boxes[right][0] - boxes[left][2] for left, right in zip(names, names[1:])]
        report.check(bool(gaps) and min(gaps) >= 0.0 and max(gaps) <= channel + 0.01,
                     f"channels {', '.join(f'{gap:.2f}' for gap in gaps)} um, at most {channel:.0f} um")
        part_straps = lef_supply_straps(lefs, "bittern_part", "TopMetal1")
        report.check(all(part_straps.get(net) for net in SUPPLY_NETS),
                     f"bittern_part has TopMetal1 straps on {', '.join(SUPPLY_NETS)} "
                     f"({', '.join(str(len(part_straps.get(net, []))) for net in SUPPLY_NETS)})")
        unjoined = []
        for name in names:
            left, bottom, right, top = boxes[name]
            for net in SUPPLY_NETS:
                for x1, _, x2, _ in part_straps.get(net, []):
                    spans = sorted((shape[3], shape[5]) for shape in design["special"]
                                   if shape[0] == net and shape[1] == "TopMetal1"
                                   and abs(shape[2] - (left + x1)) < 0.006 and abs(shape[4] - (left + x2)) < 0.006)
                    reach = None
                    for low, high in spans:
                        if reach is None and low <= bottom + 0.001:
                            reach = high
                        elif reach is not None and low <= reach + 0.001:
                            reach = max(reach, high)
                    if reach is None or reach < top - 0.001:
                        unjoined.append(f"{name} {net} x {left + (x1 + x2) / 2:.2f}")
        report.check(not unjoined, f"a top TopMetal1 strap of the same net lies over every partition strap, edge to edge"
                     f"{': ' + '; '.join(unjoined[:4]) + (f' and {len(unjoined) - 4} more' if len(unjoined) > 4 else '') if unjoined else ''}")
        report.check("TopMetal2" not in design["layers"], "nothing on TopMetal2")

    # pins on their edges
    print("Pins")
    wrong = []
    loose = [name for name, place in design["pins"].items() if place is None]
    for name, place in design["pins"].items():
        if place is None:
            continue
        x, y = place
        edges = {"south": abs(y - die_bottom) < 2.0, "north": abs(y - die_top) < 2.0,
                 "west": abs(x - die_left) < 2.0, "east": abs(x - die_right) < 2.0}
        expected = pin_edge(args.level, name)
        if not edges[expected]:
            wrong.append(f"{name} not on the {expected} edge")
    report.check(not loose, f"all {len(design['pins'])} pins placed{': ' + ', '.join(loose[:5]) if loose else ''}")
    report.check(not wrong, f"every pin on its edge{': ' + '; '.join(wrong[:5]) if wrong else ''}")

    # channel order along the south edge, each channel in its eighth of its partition
    if args.level == "part":
        data_name, gain_name, channels = "sample_data", "sample_gain", 8
        slices = [(die_left + channel * (die_right - die_left) / 8,
                   die_left + (channel + 1) * (die_right - die_left) / 8) for channel in range(8)]
    else:
        data_name, gain_name, channels = "adc_data", "adc_gain", 32
        slices = []
        for channel in range(channels):
            box = boxes.get(f"u_part{channel // 8}", (0.0, 0.0, 0.0, 0.0))
            eighth = (box[2] - box[0]) / 8
            slices.append((box[0] + (channel % 8) * eighth, box[0] + (channel % 8 + 1) * eighth))
    misplaced = []
    for channel, (left, right) in enumerate(slices):
        names = [f"{data_name}[{14 * channel + bit}]" for bit in range(14)] + [f"{gain_name}[{channel}]"]
        for name in names:
            place = design["pins"].get(name)
            if place is None or not left <= place[0] <= right:
                misplaced.append(name)
    report.check(not misplaced, f"{data_name} and {gain_name} in channel order, each channel in its slice"
                 f"{': ' + ', '.join(misplaced[:5]) if misplaced else ''}")

    # scan flops in place of plain ones
    print("Scan")
    flops = [part for part in cells if re.match(r"sg13g2_s?df", part["master"])]
    plain = [part["name"] for part in flops if part["master"].startswith("sg13g2_df")]
    report.check(bool(flops), f"{len(flops)} flops found")
    report.check(not plain, f"no plain flops left ({len(plain)}{': ' + ', '.join(plain[:5]) if plain else ''})")

    if report.failures:
        print(f"Floorplan check failed: {report.failures} problems")
        sys.exit(1)
    print("Floorplan check passed")


if __name__ == "__main__":
    main()
