#!/usr/bin/env python3
# Views against flat timing

import argparse
import os
import re
import sys
from collections import defaultdict

LIMIT = 0.010

GROUPS = [
    ("adc_data", r"^adc_data\["),
    ("adc_gain", r"^adc_gain\["),
    ("trig_frame, trig_phase", r"^trig_(frame\[|phase$)"),
    ("fcmd", r"^fcmd\["),
    ("APB inputs", r"^(psel|penable|pwrite|paddr\[|pwdata\[)"),
    ("APB outputs", r"^(prdata\[|pready$|pslverr$)"),
]


def say(text):
    print(f"views_check: {text}", flush=True)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


# wrapper netlist around the view
def wrapper(options):
    with open(options.view) as file:
        text = file.read()
    widths = {}
    for match in re.finditer(r'type\s*\("?(\w+)"?\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            widths[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    cell = re.search(r'cell\s*\(\s*"?bittern_top"?\s*\)', text)
    if not cell:
        sys.exit(f"views_check: no bittern_top cell in {options.view}")
    ports = []
    for match in re.finditer(r'^    (bus|pin)\("([^"\[]+)"\)\s*\{\s*\n(?:\s*bus_type\s*:\s*(\w+);\s*\n)?\s*direction\s*:\s*(\w+);',
                             text[cell.end():], re.M):
        kind, name, bus_type, direction = match.groups()
        if kind == "bus" and bus_type not in widths:
            sys.exit(f"views_check: bus {name} has no type with a range")
        ports.append((name, direction, widths.get(bus_type) if kind == "bus" else None))
    if not ports:
        sys.exit(f"views_check: no ports read from {options.view}")
    lines = [f"module bittern_chip ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        keyword = {"input": "input", "output": "output"}.get(direction, "inout")
        lines.append(f"  {keyword} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  bittern_top u_top ({connections});")
    lines.append("endmodule")
    with open(options.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    say(f"wrapper of {len(ports)} ports around {options.view}")
    return 0


# Turn the budgets of the flat session's SDC into plain delays: each one counts from its clock's
# reference register, so an input delay gains the reference's arrival and an output delay loses it.
# A clk_q budget goes on clk_s with the multicycle path of one clk_q period, as the integration
# notes ask of the chip.
def budgets(options):
    references = {}
    with open(options.slacks) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "reference":
                references[words[1]] = float(words[3])
    with open(options.sdc) as file:
        text = file.read()
    master = {}
    multiple = {}
    for match in re.finditer(r"create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] -edges \{(\d+) (\d+) (\d+)\}", text):
        name, source, first, _, third = match.groups()
        master[name] = source
        multiple[name] = (int(third) - int(first)) // 2
    grouped = defaultdict(list)
    mcp = defaultdict(list)
    count = 0
    for match in re.finditer(r"^(set_input_delay|set_output_delay) (\S+) (.*)\[get_ports \{([^}]*)\}\]\s*$", text, re.M):
        command, value, flags, port = match.groups()
        if group_of(port) is None:
            continue
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", flags).group(1)
        sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
        delay = float(value)
        if "-reference_pin" in flags:
            if clock not in references:
                sys.exit(f"views_check: no reference arrival of {clock}")
            delay += references[clock] if command == "set_input_delay" else -references[clock]
        target = clock
        if clock in master:
            target = master[clock]
            mcp[(command, clock)].append(port)
        for side in sides:
            grouped[(command, target, side, round(delay, 4))].append(port)
        count += 1
    if not count:
        sys.exit(f"views_check: no port budgets in {options.sdc}")
    with open(options.output, "w") as file:
        for (command, clock, side, delay), ports in sorted(grouped.items()):
            file.write(f"{command} -clock {clock} -{side} {delay:.4f} [get_ports {{{' '.join(sorted(set(ports)))}}}]\n")
        for (command, clock), ports in sorted(mcp.items()):
            direction = "-from" if command == "set_input_delay" else "-to"
            names = " ".join(sorted(set(ports)))
            file.write(f"set_multicycle_path -setup {multiple[clock]} {direction} [get_ports {{{names}}}]\n")
            file.write(f"set_multicycle_path -hold {multiple[clock] - 1} {direction} [get_ports {{{names}}}]\n")
    say(f"{count} budgets from {options.sdc}, references "
        + ", ".join(f"{clock} {time:.3f} ns" for clock, time in sorted(references.items())))
    return 0


def read_slacks(path, label):
    found = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and words[0] == label:
                found[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
    return found


# clock of each port's budget, the generated clocks' masters and every clock's uncertainty
def read_clocks(path):
    with open(path) as file:
        text = file.read()
    clocks = {}
    for match in re.finditer(r"^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]*)\}\]\s*$", text, re.M):
        clocks[match.group(2)] = match.group(1)
    master = {match.group(1): match.group(2) for match in
              re.finditer(r"create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\]", text)}
    uncertainty = {}
    for match in re.finditer(r"^set_clock_uncertainty -(setup|hold) (\S+) (\S+)\s*$", text, re.M):
        uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
    return clocks, master, uncertainty


def span(values):
    low, high = (round(min(values) * 1000) + 0, round(max(values) * 1000) + 0)
    return f"{low}" if low == high else f"{low} to {high}"


# Split each difference between the view and sign-off: the model's own error (view against the
# flat top timed as the view was written), sign-off's derates, the clock uncertainty of a clk_q
# budget that the view times on clk_s, and what is left, the drivers and reference arrivals.
def compare_corner(corner, work, rows, details):
    names = {kind: f"{work}/{kind}_{corner}.txt" for kind in ("flat", "written", "view")}
    flat = read_slacks(names["flat"], "flat")
    underated = read_slacks(names["flat"], "underated")
    written = read_slacks(names["written"], "written")
    view = read_slacks(names["view"], "view")
    clocks, master, uncertainty = read_clocks(f"{work}/flat_{corner}.sdc")
    errors = []
    groups = defaultdict(list)
    for (port, arc), signoff in sorted(flat.items()):
        check, _, edge = arc.partition("_")
        if check not in ("setup", "hold"):
            continue
        group = group_of(port)
        key = (port, arc)
        values = [view.get(key, "missing"), written.get(key, "missing"), underated.get(key, "missing"), signoff]
        if "missing" in values:
            errors.append(f"{corner} {port} {arc}: not timed in every session")
            continue
        if None in values:
            if any(value is not None for value in values):
                errors.append(f"{corner} {port} {arc}: timed in some sessions only ({values})")
            groups[(group, check)].append(port)
            continue
        through_view, as_written, without_derates, signoff = values
        output_hold = check == "hold" and (port, f"late_hold_{edge}") in written
        reference = written[(port, f"late_hold_{edge}")] if output_hold else as_written
        if reference is None:
            errors.append(f"{corner} {port}: no late arrival for its hold")
            continue
        clock = clocks.get(port)
        if clock is None:
            errors.append(f"{corner} {port}: no budget clock in the flat SDC")
            continue
        share = uncertainty.get((clock, check), 0.0) - uncertainty.get((master.get(clock, clock), check), 0.0)
        entry = {
            "port": port,
            "view": through_view,
            "flat": signoff,
            "difference": through_view - signoff,
            "model": through_view - reference,
            "late": through_view - as_written if output_hold else 0.0,
            "derates": without_derates - signoff,
            "uncertainty": share,
            "drivers": as_written - without_derates - share,
        }
        groups[(group, check)].append(entry)
        details.append(f"{corner} {port} {arc} " + " ".join(f"{name}={value:.4f}" for name, value in entry.items()
                                                          if name != "port"))
    for (group, check), entries in sorted(groups.items(), key=lambda item: ([name for name, _ in GROUPS].index(item[0][0]), item[0][1] == "hold")):
        timed = [entry for entry in entries if isinstance(entry, dict)]
        untimed = sorted({entry for entry in entries if isinstance(entry, str)})
        ports = {entry["port"] for entry in timed} | set(untimed)
        row = {"corner": corner, "group": group, "check": check, "ports": len(ports), "untimed": untimed}
        if not timed:
            row["verdict"] = "untimed"
            rows.append(row)
            continue
        row["view"] = min(entry["view"] for entry in timed)
        row["flat"] = min(entry["flat"] for entry in timed)
        for name in ("difference", "model", "late", "derates", "uncertainty", "drivers"):
            row[name] = span([entry[name] for entry in timed])
        wrong = [entry for entry in timed if abs(entry["model"]) > LIMIT]
        if wrong:
            row["verdict"] = "FAIL"
            worst = max(wrong, key=lambda entry: abs(entry["model"]))
            errors.append(f"{corner} {group} {check}: the view is off by over {LIMIT * 1000:.0f} ps on {len(wrong)} "
                          f"port edges, {worst['model'] * 1000:.0f} ps at {worst['port']}")
        elif all(abs(entry["difference"]) <= LIMIT for entry in timed):
            row["verdict"] = "agree"
        else:
            row["verdict"] = "listed"
        rows.append(row)
    return errors


def compare(options):
    rows = []
    details = []
    errors = []
    corners = options.corners.split()
    for corner in corners:
        for kind in ("flat", "written", "view"):
            path = f"{options.work}/{kind}_{corner}.txt"
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                errors.append(f"{path} is missing or empty")
    if not errors:
        for corner in corners:
            errors += compare_corner(corner, options.work, rows, details)
    with open(f"{options.work}/ports.txt", "w") as file:
        file.write("\n".join(details) + "\n")

    columns = [("corner", 16), ("group", 23), ("check", 5), ("ports", 5), ("view", 8), ("flat", 8),
               ("difference", 12), ("model", 10), ("late", 10), ("derates", 12), ("uncertainty", 11),
               ("drivers", 12), ("verdict", 7)]
    lines = [
        f"Views against flat timing, {options.build}",
        "",
        "Worst slack in ns through the view (view) and flat with sign-off's constraints (flat). The other",
        "columns are ranges in ps over the group's ports, each edge timed on its own: view minus flat",
        "(difference), split into the view's own error against the flat top timed as the view was",
        "written (model), the late clock-to-output delay that the view also holds for hold (late),",
        "sign-off's derates (derates), the clk_q uncertainty that the view times as clk_s's",
        "(uncertainty), and the rest (drivers): sign-off's sg13g2_buf_4 drivers and the reference",
        "register's own early and late arrival, where the view takes input slews of 0.01 to 0.13 ns and",
        "the midway arrival. A group agrees within 10 ps or is listed with these causes; it fails when",
        "the model's error passes 10 ps on any port edge.",
        "",
        " ".join(f"{name:<{width}}" for name, width in columns).rstrip(),
    ]
    for row in rows:
        cells = []
        for name, width in columns:
            value = row.get(name, "-")
            if isinstance(value, float):
                value = f"{value:.3f}"
            cells.append(f"{value!s:<{width}}")
        lines.append(" ".join(cells).rstrip())
    untimed = sorted({port for row in rows for port in row["untimed"]})
    if untimed:
        lines.append("")
        lines.append(f"Untimed in every session, as they reach no register: {' '.join(untimed)}")
    lines.append("")
    for error in errors:
        lines.append(f"error: {error}")
    verdict = "VIEWS AGAINST FLAT FAIL" if errors or not rows else "VIEWS AGAINST FLAT PASS"
    lines.append(verdict)
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    return 1 if errors or not rows else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--view", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--work", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("--build", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("budgets")
    command.add_argument("--sdc", required=True)
    command.add_argument("--slacks", required=True)
    command.add_argument("--output", required=True)
    options = parser.parse_args()
    return {"wrapper": wrapper, "budgets": budgets, "compare": compare}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
