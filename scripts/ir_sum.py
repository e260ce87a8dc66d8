#!/usr/bin/env python3
"""Static IR drop of both levels against the block's limit."""

import argparse
import json
import sys

LIMIT_PCT = 3.0
LEVELS = ("bittern_part", "bittern_top")


def parse_args():
    parser = argparse.ArgumentParser(
        description="Adds the static IR drop of the partition and of the top, as signoff's ir check "
        "reports them, and checks the sum against 3% of the supply. A partition's cells see the "
        "top's drop as well as their own.",
        epilog="The inputs are signoff's own reports (report.json of a run that included the ir "
        "check), never a flow log. A report without the ir figures fails; no figure is taken as zero. "
        "Exit status: 0 on PASS, 1 on FAIL, 2 on a missing or unreadable report.",
    )
    parser.add_argument("--part", default="build/signoff/bittern_part/report.json",
                        help="signoff report of the partition (default: %(default)s)")
    parser.add_argument("--top", default="build/signoff/bittern_top/report.json",
                        help="signoff report of the top (default: %(default)s)")
    return parser.parse_args()


def stop(text):
    print(f"IR SUM ERROR: {text}")
    sys.exit(2)


def read_drop(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        stop(f"no signoff report at {path}; run signoff with the ir check on {level} first")
    except (OSError, json.JSONDecodeError) as error:
        stop(f"can't read {path}: {error}")

    # Refuse a report of the other level, a likely mix-up of arguments
    name = report.get("top") or report.get("name")
    if name != level:
        stop(f"{path} is the report of {name}, not of {level}")

    if "ir" in report.get("not_run", []):
        stop(f"{path} comes from a run that left out the ir check")
    check = report.get("checks", {}).get("ir")
    if check is None:
        stop(f"{path} has no ir check")

    # take the check's own figures, else the run's
    # A check's figure is an object with its value in sign-off 1.6d, a bare number at the run level.
    figures = dict(report.get("figures", {}))
    for key, figure in check.get("figures", {}).items():
        figures[key] = figure.get("value") if isinstance(figure, dict) else figure
    missing = [key for key in ("ir_drop_pct", "ir_drop_mv") if figures.get(key) is None]
    if missing:
        stop(f"{path} has no {', '.join(missing)} (ir check status {check.get('status')})")
    return float(figures["ir_drop_pct"]), float(figures["ir_drop_mv"]), check.get("status")


def main():
    args = parse_args()
    paths = {"bittern_part": args.part, "bittern_top": args.top}

    drops = {}
    for level in LEVELS:
        print(f"ir_sum: reading {paths[level]}")
        drops[level] = read_drop(paths[level], level)

    # Derive the supply from each report, which must agree
    supplies = [mv / pct * 100.0 for pct, mv, _ in drops.values() if pct > 0.0]
    if len(supplies) == 2 and abs(supplies[0] - supplies[1]) > 0.01 * max(supplies):
        stop(f"the reports were judged at different supplies ({supplies[0]:.0f} and {supplies[1]:.0f} mV)")
    supply_mv = supplies[0] if supplies else None

    print(f"{'level':<14} {'drop %':>8} {'drop mV':>9}  ir check")
    for level in LEVELS:
        pct, mv, status = drops[level]
        print(f"{level:<14} {pct:8.3f} {mv:9.2f}  {status}")

    total_pct = sum(pct for pct, _, _ in drops.values())
    total_mv = sum(mv for _, mv, _ in drops.values())
    if supply_mv is None:
        limit_text = f"{LIMIT_PCT:.3f} %"
    else:
        limit_text = f"{LIMIT_PCT:.3f} % ({LIMIT_PCT / 100.0 * supply_mv:.2f} mV of {supply_mv:.0f} mV)"
    verdict = "PASS" if total_pct <= LIMIT_PCT else "FAIL"
    print(f"{'sum':<14} {total_pct:8.3f} {total_mv:9.2f}")
    print(f"IR SUM {verdict}: {total_pct:.3f} % ({total_mv:.2f} mV) against {limit_text}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
