#!/usr/bin/env python3
"""Corner order of a block's timing views.

A timing view written in a session that has several corners loaded can carry
the slow corner's delays in its fast view, which hides hold misses in the
level that reads it. This check reads the views of one block, given from the
slowest corner to the fastest, and compares every delay arc that
write_timing_model writes (clock-to-output tables and the clock tree path
latencies): each entry of a faster view must be below the same entry of the
slower one, and at most RATIO times it for the fast view against the slow
one. The kit's cells are about twice as fast at the fast corner as at the slow
one, so a fast view near its slow view is one written with the wrong delays.

Usage: view_corners.py NAME SLOW.lib [TYP.lib] FAST.lib [--ratio R]
Prints one line a view pair and ends with 'VIEW CORNERS NAME PASS' or
'VIEW CORNERS NAME FAIL'; exits 1 on a fail or an unreadable view.
"""

import argparse
import re
import sys

DELAY_TYPES = ("rising_edge", "falling_edge", "combinational",
               "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")


def fail(name, message):
    print(f"error: {message}")
    print(f"VIEW CORNERS {name} FAIL")
    sys.exit(1)


def groups(text, start):
    """Yield (header, body) of each brace group at the top of text[start:]."""
    depth = 0
    head = start
    for match in re.finditer(r"[{}]", text[start:]):
        pos = start + match.start()
        if match.group() == "{":
            if depth == 0:
                body_start = pos + 1
                header = text[head:pos]
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                yield header.strip().split(";")[-1].strip(), text[body_start:pos]
                head = pos + 1
            if depth < 0:
                return


def arcs(path, name):
    """Map (pin, related pin, timing type, table) to its list of values."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as err:
        fail(name, f"cannot read {path}: {err}")
    cell = re.search(r"\bcell\s*\(", text)
    if not cell:
        fail(name, f"no cell in {path}")
    result = {}
    cell_body = next(groups(text, cell.start()), (None, ""))[1]
    for header, body in groups(cell_body, 0):
        pin = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', header)
        if not pin:
            continue
        timings = [(h, b) for h, b in groups(body, 0) if h.startswith("timing")]
        # a bus's pins carry their own groups
        for sub_header, sub_body in groups(body, 0):
            sub_pin = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', sub_header)
            if sub_pin:
                for h, b in groups(sub_body, 0):
                    if h.startswith("timing"):
                        timings.append((h, b, sub_pin.group(1)))
        for timing in timings:
            body_t = timing[1]
            pin_name = timing[2] if len(timing) > 2 else pin.group(2)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body_t)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', body_t)
            if not kind or kind.group(1) not in DELAY_TYPES:
                continue
            for table_header, table_body in groups(body_t, 0):
                table = table_header.split("(")[0].strip()
                if table not in TABLES:
                    continue
                values = re.search(r'values\s*\(([^)]*)\)', table_body)
                if not values:
                    fail(name, f"{path}: {pin_name} {table} has no values")
                numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
                key = (pin_name, related.group(1) if related else "", kind.group(1), table)
                result[key] = numbers
    if not result:
        fail(name, f"no delay arc in {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("name")
    parser.add_argument("views", nargs="+", help="views from the slowest corner to the fastest")
    parser.add_argument("--ratio", type=float, default=0.8,
                        help="largest fast/slow ratio of an entry (default 0.8)")
    args = parser.parse_args()
    if len(args.views) < 2:
        fail(args.name, "give at least a slow and a fast view")
    tables = [arcs(path, args.name) for path in args.views]
    misses = 0
    for slower, faster, slow_path, fast_path in zip(tables, tables[1:], args.views, args.views[1:]):
        if set(slower) != set(faster):
            only = sorted(set(slower) ^ set(faster))
            print(f"error: {slow_path} and {fast_path} differ in {len(only)} arcs, first {only[0]}")
            misses += 1
            continue
        worst = (0.0, None)
        for key, slow_values in slower.items():
            fast_values = faster[key]
            if len(fast_values) != len(slow_values):
                print(f"error: {key} has {len(slow_values)} entries in {slow_path}, {len(fast_values)} in {fast_path}")
                misses += 1
                continue
            for slow_value, fast_value in zip(slow_values, fast_values):
                if slow_value <= 0.0:
                    continue
                ratio = fast_value / slow_value
                if ratio > worst[0]:
                    worst = (ratio, key)
        bound = args.ratio if (slower is tables[0] and faster is tables[-1]) else 1.0
        verdict = "below" if worst[0] < bound else "NOT below"
        print(f"view_corners: {fast_path} against {slow_path}: {len(slower)} tables, "
              f"largest entry ratio {worst[0]:.3f} at {' '.join(worst[1]) if worst[1] else '-'}, "
              f"{verdict} {bound}")
        if worst[0] >= bound:
            misses += 1
    if len(tables) > 2:
        # the fast view against the slow one as well
        slow, fast = tables[0], tables[-1]
        if set(slow) == set(fast):
            worst = max(((f / s, key) for key in slow for s, f in zip(slow[key], fast[key]) if s > 0),
                        default=(0.0, None))
            verdict = "below" if worst[0] < args.ratio else "NOT below"
            print(f"view_corners: {args.views[-1]} against {args.views[0]}: largest entry ratio "
                  f"{worst[0]:.3f} at {' '.join(worst[1]) if worst[1] else '-'}, {verdict} {args.ratio}")
            if worst[0] >= args.ratio:
                misses += 1
    print(f"VIEW CORNERS {args.name} {'PASS' if misses == 0 else 'FAIL'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
