#!/usr/bin/env python3
"""Antenna report reader."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

# Rules limited to 200 may stand up to 220; every other limit is hard.
ALLOWED = {200.0: 220.0}

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

RATIO_TAGS = {}
for family in ("Ant.b", "Ant.e"):
    RATIO_TAGS.update({f"{family}_{layer}": tag for layer, tag in zip(LAYERS, METAL_TAGS)})
for family in ("Ant.d", "Ant.f"):
    RATIO_TAGS.update({f"{family}_{via}": tag for via, tag in zip(VIAS, VIA_TAGS)})

EXPECTED = ["Ant.a", "Ant.c", *RATIO_TAGS, "Ant.g", "Ant.h", "Ant.i"]
RULE_LAYER = {"Ant.a": "GatPoly", "Ant.c": "Cont", "Ant.g": "diode", "Ant.h": "NWell", "Ant.i": "PWell"}
ORDER = LAYERS + VIAS


def db_point(x, y):
    import klayout.db as db

    return db.DPoint(x, y)


class ReportError(Exception):
    pass


class Violation:
    def __init__(self, rule, cell, polygon, ratio):
        self.rule = rule
        self.cell = cell
        self.polygon = polygon
        self.ratio = ratio

    @property
    def family(self):
        return self.rule.split("_")[0]

    @property
    def layer(self):
        return self.rule.split("_", 1)[1] if "_" in self.rule else RULE_LAYER.get(self.rule, "")


def parse_points(text):
    """Points of a polygon's hull; holes, after a slash, are dropped."""
    points = []
    try:
        for pair in text.split("/")[0].split(";"):
            x, y = pair.split(",")
            points.append((float(x), float(y)))
    except ValueError as error:
        raise ReportError(f"unparsed shape ({text})") from error
    return points


def area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def category_names(element, prefix=""):
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        yield name, category.findtext("description", "")
        inner = category.find("categories")
        if inner is not None:
            yield from category_names(inner, name + ".")


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}") from error
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a report database")

    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError(f"{path} has no categories or items section")

    # read the limits from the rule descriptions
    limits = {}
    for name, description in category_names(categories):
        match = re.search(r"[:=]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
        limits[name] = float(match.group(1)) if match else None

    violations = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        tagged = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            plain = re.fullmatch(r"polygon: \(([^)]*)\)", text)
            box = re.fullmatch(r"box: \(([^;]*);([^)]*)\)", text)
            number = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if plain:
                polygon = parse_points(plain.group(1))
            elif box:
                (x0, y0), (x1, y1) = parse_points(box.group(1) + ";" + box.group(2))
                polygon = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            elif number:
                tagged[number.group(1)] = float(number.group(2))
            else:
                raise ReportError(f"unparsed value in {rule}: {text}")
        if rule not in limits:
            raise ReportError(f"item of unknown rule {rule}")
        if polygon is None:
            raise ReportError(f"item of {rule} in {cell} has no shape")
        ratio = None
        if rule in RATIO_TAGS:
            if RATIO_TAGS[rule] not in tagged:
                raise ReportError(f"item of {rule} lacks its ratio {RATIO_TAGS[rule]}")
            ratio = tagged[RATIO_TAGS[rule]]
        violations.append(Violation(rule, cell, polygon, ratio))

    top = root.findtext("top-cell", "")
    references = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is not None:
            references[name] = [ref.findtext("trans", "") for ref in cell.iter("ref")]
    return top, limits, violations, references


class Placements:
    """Top-level placements of a cell, read from the GDS on demand."""

    def __init__(self, gds, top):
        self.gds = gds
        self.top = top
        self.layout = None
        self.cache = {}

    def of(self, cell):
        if cell in self.cache:
            return self.cache[cell]
        try:
            import klayout.db as db
        except ImportError:
            self.cache[cell] = None
            return None
        if self.layout is None:
            self.layout = db.Layout()
            self.layout.read(self.gds)
        dbu = self.layout.dbu
        found = []
        target = self.layout.cell(cell)
        top = self.layout.cell(self.top)
        if target is not None and top is not None:
            iterator = top.begin_instances_rec()
            iterator.targets = [target.cell_index()]
            while not iterator.at_end():
                element = iterator.current_inst_element()
                trans = iterator.trans() * element.specific_trans()
                micron = db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), trans.disp.x * dbu, trans.disp.y * dbu)
                found.append((element.inst().property(1), micron))
                iterator.next()
        self.cache[cell] = found
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--variant", help="report of the deck with the 200 limits raised to 220")
    parser.add_argument("--gds")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    out = open(args.summary, "a", encoding="utf-8")

    def say(line=""):
        print(line)
        out.write(line + "\n")

    try:
        top, limits, violations, references = read_report(args.report)
        missing = [rule for rule in EXPECTED if rule not in limits]
        if missing:
            raise ReportError("report lacks the rules " + ", ".join(missing))
        above = set()
        if args.variant:
            _, variant_limits, variant_violations, _ = read_report(args.variant)
            for rule in {v.rule for v in violations if v.ratio is None and limits[v.rule] in ALLOWED}:
                if variant_limits.get(rule) != ALLOWED[limits[rule]]:
                    raise ReportError(f"variant limit of {rule} is {variant_limits.get(rule)}, not {ALLOWED[limits[rule]]}")
            above = {(v.rule, v.cell, tuple(v.polygon)) for v in variant_violations}
    except ReportError as error:
        say(f"antenna_report: {error}")
        say("ANTENNA FAIL (report unreadable)")
        return 2

    # count per rule
    counts = Counter(v.rule for v in violations)
    say(f"Rules checked: {len(limits)}, with violations: {len(counts)}, items: {len(violations)}")
    for rule in limits:
        if counts[rule]:
            say(f"  {rule:18s} {counts[rule]:6d}   limit {limits[rule]}")

    # judge each item
    failed = 0
    listed = 0
    unresolved = []
    for violation in violations:
        limit = limits[violation.rule]
        allowed = ALLOWED.get(limit)
        if violation.ratio is not None:
            violation.over = allowed is None or violation.ratio > allowed
        elif allowed is not None and args.variant:
            violation.over = (violation.rule, violation.cell, tuple(violation.polygon)) in above
        else:
            violation.over = True
            if allowed is not None:
                unresolved.append(violation.rule)
        failed += violation.over
        listed += not violation.over

    # group the items of one gate
    gates = defaultdict(list)
    for violation in violations:
        gates[(violation.cell, tuple(violation.polygon))].append(violation)

    placements = Placements(args.gds, top) if args.gds else None
    say()
    say(f"Shapes with violations: {len(gates)} (one line each; cumulative rules give the ratio at the lowest and the highest layer flagged)")
    for (cell, polygon), items in sorted(gates.items(), key=lambda entry: (entry[0][0] != top, bounds(entry[0][1]))):
        items.sort(key=lambda v: (v.family, ORDER.index(v.layer) if v.layer in ORDER else -1))
        verdict = "FAIL " if any(v.over for v in items) else "ALLOW"
        x0, y0, x1, y1 = bounds(list(polygon))
        rules = sorted({v.family for v in items})
        parts = []
        for family in rules:
            members = [v for v in items if v.family == family]
            first, last = members[0], members[-1]
            span = first.layer if first is last else f"{first.layer}..{last.layer}"
            if first.ratio is not None:
                ratio = f"{first.ratio:.1f}" if first is last else f"{first.ratio:.1f}..{last.ratio:.1f}"
            elif limits[first.rule] in ALLOWED and args.variant:
                ratio = f"> {ALLOWED[limits[first.rule]]:g}" if first.over else f"{limits[first.rule]:g}..{ALLOWED[limits[first.rule]]:g}"
            else:
                ratio = f">= {limits[first.rule]:g}" if limits[first.rule] is not None else "n/a"
            parts.append(f"{family} {span} ratio {ratio}")
        where = f"({x0:.3f},{y0:.3f})-({x1:.3f},{y1:.3f})"
        say(f"  {verdict} {'; '.join(parts)}; shape of {area(list(polygon)):.3f} um2 at {where} in {cell}")
        if cell != top:
            found = placements.of(cell) if placements else None
            if found:
                for name, trans in found[:8]:
                    corner = trans * db_point(x0, y0)
                    other = trans * db_point(x1, y1)
                    say(f"        in {name or '?'} ({trans}): gate at ({min(corner.x, other.x):.3f},{min(corner.y, other.y):.3f}) on the top")
                if len(found) > 8:
                    say(f"        and {len(found) - 8} more placements")
            else:
                for trans in references.get(cell, []):
                    say(f"        cell {cell} placed at {trans} (first placement the report names)")

    say()
    if unresolved:
        say(f"No ratio for {', '.join(sorted(set(unresolved)))}: counted as over the allowance")
    say(f"Items over the allowance: {failed}; within it (listed only): {listed}")
    if failed:
        say(f"ANTENNA FAIL ({failed} items over the allowance, {len([g for g in gates.values() if any(v.over for v in g)])} shapes)")
        return 1
    say("ANTENNA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
