#!/usr/bin/env python3
"""Tables of a make signoff run's record, from its build folder.

    run_record.py [--root CLONE] [--times LOG]...

Prints reStructuredText for a record in runs/: each step with its start, end, wall time and
result; each level's verdict and goals; the worst path of every slack kind, mode and corner of
both levels with its start and end points; the flat timing summary; the strict antenna check's
summary; and the hand-off manifest's header. The tables are generated: a record quotes them
with the command that made them.

Start and end times come from the timestamped lines of make signoff's log ("make signoff:
step NAME started TIME" and "... ended TIME", or any line "TIME make signoff: step NAME" from a
log follower that prefixes the time); a step with no end line takes its stamp's time. A
missing report, stamp or section stops the script with exit status 1, so that a record is
never written from part of a run.
"""

import argparse
import datetime
import json
import os
import re
import sys

STEPS = [
    "01_part_flow", "02_part_parasitics", "03_part_eco", "04_part_eco_parasitics",
    "05_part_eco2", "06_top_flow", "07_top_parasitics", "08_top_eco",
    "09_top_eco_parasitics", "10_top_eco2", "11_top_eco2_parasitics", "12_top_eco3",
    "13_top_eco3_parasitics", "14_top_eco4", "15_top_eco4_parasitics", "16_top_eco5",
    "18_part_signoff", "19_part_gds", "20_top_signoff",
    "21_flat_timing", "22_ir_sum", "23_scan_part", "24_scan_top", "25_reset_x",
    "26_fill_lead", "27_handoff", "28_antenna", "29_risks", "30_extra_runs",
]
LEVELS = ["bittern_part", "bittern_top"]
STAMP_TIME = re.compile(r"(\d{4}-\d\d-\d\d[ T]\d\d:\d\d:\d\d)")


def fail(message):
    print(f"run_record: {message}", file=sys.stderr)
    sys.exit(1)


def parse_time(text):
    return datetime.datetime.strptime(text.replace("T", " "), "%Y-%m-%d %H:%M:%S")


def step_times(logs):
    """Start and end of each step from the logs; the last start of a step wins."""
    starts, ends = {}, {}
    pattern = re.compile(r"make signoff: step (\d\d_\w+)(.*)$")
    for log in logs:
        if not os.path.isfile(log):
            fail(f"no log {log}")
        with open(log, errors="replace") as handle:
            for line in handle:
                match = pattern.search(line)
                if not match:
                    continue
                name, rest = match.group(1), match.group(2)
                stamp = STAMP_TIME.search(line)
                if not stamp:
                    continue
                when = parse_time(stamp.group(1))
                if rest.startswith(" kept") or rest.startswith(" has no stamp") or \
                        rest.startswith(" runs again"):
                    continue
                if rest.startswith(" ended"):
                    ends[name] = when
                else:
                    starts[name] = when
                    ends.pop(name, None)
    return starts, ends


def minutes(delta):
    total = int(round(delta.total_seconds() / 60))
    return f"{total // 60} h {total % 60:02d} min" if total >= 60 else f"{total} min"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def steps_section(root, logs):
    stamps = os.path.join(root, "build/signoff/stamps")
    starts, ends = step_times(logs)
    rows = []
    for name in STEPS:
        path = os.path.join(stamps, name)
        if not os.path.isfile(path):
            start = starts.get(name)
            rows.append((name, start.strftime("%m-%d %H:%M") if start else "-", "-", "-",
                         "no stamp"))
            continue
        with open(path) as handle:
            results = [line[7:].strip() for line in handle if line.startswith("result ")]
        if len(results) != 1:
            fail(f"stamp {path} holds {len(results)} result lines")
        end = ends.get(name) or datetime.datetime.fromtimestamp(os.path.getmtime(path))
        start = starts.get(name)
        wall = minutes(end - start) if start and end >= start else "-"
        rows.append((name, start.strftime("%m-%d %H:%M") if start else "-",
                     end.strftime("%m-%d %H:%M"), wall, results[0]))
    return "Steps\n-----\n\n" + table(["Step", "Started", "Ended", "Wall", "Result"], rows)


def report(root, level):
    path = os.path.join(root, "build/signoff", level, "report.json")
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as handle:
        return json.load(handle)


def levels_section(root):
    out = ["Verdicts and goals\n------------------\n"]
    for level in LEVELS:
        data = report(root, level)
        checks = data.get("checks")
        if not isinstance(checks, dict) or "verdict" not in data:
            fail(f"{level}: report without checks or verdict")
        counts = {}
        for check in checks.values():
            counts[check["status"]] = counts.get(check["status"], 0) + 1
        failed = sorted(name for name, check in checks.items() if check["status"] == "fail")
        text = ", ".join(f"{count} {status}" for status, count in sorted(counts.items()))
        out.append(f"- ``{level}``: {data['verdict']}"
                   f"{' (release bars)' if data.get('release') else ''}; checks {text}"
                   f"{'; failed: ' + ', '.join(failed) if failed else ''}"
                   f"{'; not run: ' + ', '.join(data['not_run']) if data.get('not_run') else ''}")
        if "goals" not in checks:
            fail(f"{level}: no goals check in the report")
        for item in checks["goals"]["items"]:
            out.append(f"  - goal ``{item['name']}``: {item['status']}, {item['text']}")
        if "lock" not in checks:
            fail(f"{level}: no lock check in the report")
        out.append(f"  - lock: {checks['lock']['status']}")
    return "\n".join(out)


def slack_section(root):
    rows = []
    item_pattern = re.compile(r"^(-?[\d.e+-]+) ns \(at least [^)]*\)(?:, (.*?)(?: to (.*))?)?$")
    for level in LEVELS:
        checks = report(root, level)["checks"]
        if "slack" not in checks or not checks["slack"]["items"]:
            fail(f"{level}: no slack items in the report")
        for item in checks["slack"]["items"]:
            kind, mode, corner = item["name"].split("/")
            if kind not in ("setup", "hold"):
                continue
            match = item_pattern.match(item["text"])
            if not match:
                fail(f"{level}: unparsed slack item {item['name']}: {item['text']}")
            rows.append((level, mode, corner.split("_")[0], kind, match.group(1),
                         f"``{match.group(2) or '-'}``", f"``{match.group(3) or '-'}``"))
    return ("Worst setup and hold paths\n--------------------------\n\n"
            "From each level's whole run (``report.json``, check ``slack``), in ns.\n\n" +
            table(["Level", "Mode", "Corner", "Kind", "Slack", "From", "To"], rows))


def flat_section(root):
    path = os.path.join(root, "build/flat_timing/summary.rpt")
    if not os.path.isfile(path):
        fail(f"no flat timing summary {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if line.startswith("RESULT ")]
    verdict = [line for line in lines if line.startswith("FLAT TIMING ")]
    if not results or len(verdict) != 1:
        fail(f"{path}: {len(results)} RESULT lines and {len(verdict)} verdict lines")
    return ("Flat timing\n-----------\n\n``build/flat_timing/summary.rpt``::\n\n" +
            "\n".join("  " + line for line in results + verdict))


def antenna_section(root):
    path = os.path.join(root, "build/antenna/summary.txt")
    if not os.path.isfile(path):
        fail(f"no antenna summary {path}")
    with open(path) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    if not any(line.startswith("ANTENNA ") for line in lines):
        fail(f"{path} has no verdict line")
    return "Strict antenna check\n--------------------\n\n``build/antenna/summary.txt``::\n\n" + \
        "\n".join("  " + line for line in lines[:40])


def handoff_section(root):
    path = os.path.join(root, "build/handoff/MANIFEST")
    if not os.path.isfile(path):
        fail(f"no hand-off manifest {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line.startswith("#")]
    files = [line for line in lines if line and not line.startswith("#")]
    if not header or not files:
        fail(f"{path}: {len(header)} header lines and {len(files)} files")
    return ("Hand-off\n--------\n\n``build/handoff/MANIFEST``, its header and file count::\n\n" +
            "\n".join("  " + line.replace(root, "CLONE") for line in header) +
            f"\n  ({len(files)} files; CLONE stands for the clone's folder)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="the clone that made the run")
    parser.add_argument("--times", action="append", default=[],
                        help="a log with timestamped 'make signoff: step' lines")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    sections = [steps_section(root, args.times), levels_section(root), slack_section(root),
                flat_section(root), antenna_section(root), handoff_section(root)]
    print(".. generated by scripts/run_record.py from the build folder of the clone that made the run\n")
    print("\n\n".join(sections))


if __name__ == "__main__":
    main()
