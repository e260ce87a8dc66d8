#!/usr/bin/env python3
# Scan chain structure

import argparse
import re
import sys

PART_CHAINS = 6
PARTS = 4
TOP_CHAINS = PARTS * PART_CHAINS + 7
LONGEST = 1500

LINE = re.compile(r"^chain (\d+) length (\d+) invert (\d) start (\d+) first_stage (\d) last (.*) parts ?(.*)$")


def read(path):
    chains = {}
    broken = {}
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            match = LINE.match(line)
            if match:
                chain = int(match.group(1))
                chains[chain] = {
                    "length": int(match.group(2)),
                    "invert": int(match.group(3)),
                    "start": int(match.group(4)),
                    "first_stage": int(match.group(5)),
                    "last": match.group(6).replace("\\", ""),
                    "parts": match.group(7),
                }
            elif line.startswith("broken "):
                _, chain, reason = line.split(" ", 2)
                broken[int(chain)] = reason
    return chains, broken


def read_stitch(path):
    stitched = {}
    if path:
        with open(path) as file:
            for line in file:
                match = re.match(r"^Scan chain (\d+): (\d+) flops", line)
                if match:
                    stitched[int(match.group(1))] = int(match.group(2))
    return stitched


def check(name, chains, broken, count, stitched, part_chains=None):
    errors = []
    print(f"{name} chains")
    print(f"  {'chain':>5} {'length':>6} {'stitched':>8}  last flop")
    for chain in range(count):
        if chain in broken:
            errors.append(f"{name} chain {chain} is broken: {broken[chain]}")
            print(f"  {chain:>5} {'-':>6} {stitched.get(chain, '-'):>8}  broken: {broken[chain]}")
            continue
        if chain not in chains:
            errors.append(f"{name} chain {chain} has no scan_out")
            continue
        entry = chains[chain]
        last = entry["last"]
        if part_chains is not None and chain < PARTS * PART_CHAINS:
            inner = chain % PART_CHAINS
            expected = f"u_part{chain // PART_CHAINS}:{inner}"
            if entry["parts"] != expected:
                errors.append(f"{name} chain {chain} passes {entry['parts'] or 'no partition'}, not {expected}")
            elif entry["length"] != part_chains[inner]["length"]:
                errors.append(f"{name} chain {chain} length {entry['length']} differs from the partition's")
            last = f"{last} ({part_chains[inner]['last']})"
        elif entry["parts"]:
            errors.append(f"{name} chain {chain} passes {entry['parts']}")
        if entry["start"] != chain:
            errors.append(f"{name} chain {chain} starts at scan_in[{entry['start']}]")
        if entry["length"] > LONGEST:
            errors.append(f"{name} chain {chain} has {entry['length']} flops, over {LONGEST}")
        if chain in stitched and stitched[chain] != entry["length"]:
            errors.append(f"{name} chain {chain} has {entry['length']} flops, stitched with {stitched[chain]}")
        if entry["first_stage"]:
            errors.append(f"{name} chain {chain} ends on the synchronizer stage {entry['last']}")
        print(f"  {chain:>5} {entry['length']:>6} {stitched.get(chain, '-'):>8}  {last}{' (first stage)' if entry['first_stage'] else ''}")
    extra = sorted(set(chains) - set(range(count)))
    if extra:
        errors.append(f"{name} has unexpected chains {extra}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--part-stitch", help="flow log with the partition's stitch report")
    parser.add_argument("--top-stitch", help="flow log with the top's stitch report")
    parser.add_argument("reports", nargs="+")
    options = parser.parse_args()

    part_chains, part_broken = read(options.reports[0])
    errors = check("bittern_part", part_chains, part_broken, PART_CHAINS, read_stitch(options.part_stitch))
    chains = part_chains
    count = PART_CHAINS
    if options.level == "top":
        if len(options.reports) < 2:
            sys.exit("scan_chains: the top needs both traces")
        chains, top_broken = read(options.reports[1])
        errors += check("bittern_top", chains, top_broken, TOP_CHAINS, read_stitch(options.top_stitch), part_chains)
        count = TOP_CHAINS

    first_stages = sum(entry["first_stage"] for entry in chains.values())
    print(f"chains ending on a synchronizer's first stage: {first_stages}")
    for error in errors:
        print(f"scan_chains: {error}")

    # lengths for the testbench, zero for a broken chain
    arguments = []
    for chain in range(count):
        entry = chains.get(chain, {"length": 0, "invert": 0})
        arguments.append(f"+length{chain}={entry['length']} +invert{chain}={entry['invert']}")
    print("plusargs " + " ".join(arguments))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
