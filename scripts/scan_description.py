#!/usr/bin/env python3
# Scan chain description for test

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

PARTITION = "bittern_part"
STEPS = 100000


def say(text):
    print(f"scan_description: {text}", flush=True)


def stop(text):
    say(text)
    print("SCAN DESCRIPTION FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        stop(f"no block in {path}")
    return database, database.getChip().getBlock()


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return "port", bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return "pin", iterm
    return "none", None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


class Block:
    def __init__(self, path):
        self.path = path
        self.database, self.block = read_block(path)
        self.clocks = {}

    # Walk a clock back to its port through buffers, inverters and clock gates, and count the
    # gates and inversions on the way.
    def clock_root(self, net):
        name = net.getName()
        if name in self.clocks:
            return self.clocks[name]
        steps = []
        root = None
        while root is None:
            kind, source = driver(net)
            if kind == "port":
                root = (source.getName(), None)
                break
            if kind == "none" or len(steps) > 200:
                root = (f"no root ({plain(net.getName())})", None)
                break
            inst = source.getInst()
            master = inst.getMaster().getName()
            if master == PARTITION:
                root = (f"{inst.getName()}/{source.getMTerm().getName()}", None)
                break
            if "slgcp" in master:
                steps.append("gate")
                net = inst.findITerm("CLK").getNet()
            elif re.match(r"^sg13g2_(buf|inv|dlygate)", master):
                steps.append("inv" if "_inv_" in master else "buf")
                net = single_input(inst).getNet()
            else:
                root = (f"stops at {plain(inst.getName())} ({master})", None)
                break
            if net is None:
                root = ("open", None)
                break
        result = (root[0], steps.count("gate"), steps.count("inv") % 2)
        self.clocks[name] = result
        return result

    # Walk each chain back from its scan output, as scripts/scan_netlist.tcl does, keeping every
    # flop on the way; a partition contributes its own chain's order.
    def chains(self, partition=None):
        traced = {}
        outputs = []
        for bterm in self.block.getBTerms():
            match = re.match(r"^scan_out\[(\d+)\]$", bterm.getName())
            if match:
                outputs.append((int(match.group(1)), bterm))
        for chain, bterm in sorted(outputs, key=lambda item: item[0]):
            net = bterm.getNet()
            flops = []
            parts = []
            invert = 0
            start = None
            error = None
            steps = 0
            while error is None and start is None:
                if net is None:
                    error = "open net"
                    break
                kind, source = driver(net)
                steps += 1
                if kind == "none":
                    error = f"no driver on {plain(net.getName())}"
                elif steps > STEPS:
                    error = "loop"
                elif kind == "port":
                    match = re.match(r"^scan_in\[(\d+)\]$", source.getName())
                    if match:
                        start = int(match.group(1))
                    else:
                        error = f"reaches port {source.getName()}"
                else:
                    inst = source.getInst()
                    master = inst.getMaster().getName()
                    pin = source.getMTerm().getName()
                    part_match = re.match(r"^scan_out\[(\d+)\]$", pin)
                    if master.startswith("sg13g2_sdf") and pin == "Q":
                        clock = self.clock_root(inst.findITerm("CLK").getNet())
                        flops.append((plain(inst.getName()), master, clock, invert))
                        net = inst.findITerm("SCD").getNet()
                    elif re.match(r"^sg13g2_(buf|inv|dlygate)", master):
                        if "_inv_" in master:
                            invert ^= 1
                        net = single_input(inst).getNet()
                    elif master == PARTITION and part_match and partition is not None:
                        inner = int(part_match.group(1))
                        if inner not in partition or "error" in partition[inner]:
                            error = f"{inst.getName()} has no traced chain {inner}"
                            break
                        prefix = plain(inst.getName())
                        port = self.clock_root(inst.findITerm("clk_s").getNet())
                        for name, cell, clock, flip in reversed(partition[inner]["flops"]):
                            root = port if clock[0] == "clk_s" else clock
                            flops.append((f"{prefix}/{name}", cell, (root[0], clock[1] + root[1], clock[2] ^ root[2]),
                                          invert ^ flip))
                        invert ^= partition[inner]["invert"]
                        parts.append(f"{prefix}:{inner}")
                        net = inst.findITerm(f"scan_in[{inner}]").getNet()
                    else:
                        error = f"stops at {plain(inst.getName())}/{pin} ({master})"
            if error:
                traced[chain] = {"error": error}
                continue
            flops.reverse()
            traced[chain] = {"flops": [(name, cell, clock, invert ^ flip) for name, cell, clock, flip in flops],
                             "invert": invert, "start": start, "parts": parts}
        return traced


# the chains as scripts/scan_chains.py reads them from a trace
def as_trace(traced):
    chains = {}
    broken = {}
    for chain, entry in traced.items():
        if "error" in entry:
            broken[chain] = entry["error"]
            continue
        last = entry["flops"][-1][0] if entry["flops"] else ""
        if entry["parts"]:
            part, inner = entry["parts"][-1].split(":")
            last = f"{part}/scan_out[{inner}]"
        chains[chain] = {"length": len(entry["flops"]), "invert": entry["invert"], "start": entry["start"],
                         "first_stage": int(bool(re.search(r"(^|/)stage1\$", entry["flops"][-1][0] if entry["flops"] else ""))),
                         "last": last, "parts": ",".join(entry["parts"])}
    return chains, broken


# top-level modules of a chain, most flops first
def modules(flops):
    counts = {}
    for name, _, _, _ in flops:
        module = name.split("/")[0]
        counts[module] = counts.get(module, 0) + 1
    return ", ".join(f"{module} {count}" for module, count in sorted(counts.items(), key=lambda item: -item[1]))


# shift clocks and held ports of the shift constraints
def read_shift(path):
    with open(path) as file:
        text = file.read()
    clocks = [(name, float(period), port) for name, period, port in
              re.findall(r"create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]", text)]
    held = [(value, port) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports (\S+)\]", text)]
    if not clocks or not held:
        stop(f"no shift clocks or held ports in {path}")
    return clocks, held


def describe(options):
    say(f"tracing the partition's chains in {options.part_odb}")
    part = Block(options.part_odb)
    part_traced = part.chains()
    say(f"tracing the top's chains in {options.top_odb}")
    top = Block(options.top_odb)
    top_traced = top.chains(part_traced)

    # check the structure with the flush check's rules
    part_chains, part_broken = as_trace(part_traced)
    top_chains, top_broken = as_trace(top_traced)
    errors = scan_chains.check("bittern_part", part_chains, part_broken, scan_chains.PART_CHAINS, {})
    errors += scan_chains.check("bittern_top", top_chains, top_broken, scan_chains.TOP_CHAINS, {}, part_chains)
    for chain, entry in sorted(top_traced.items()):
        if "error" in entry:
            continue
        roots = {flop[2][0] for flop in entry["flops"]}
        falling = sum(flop[2][2] for flop in entry["flops"])
        if len(roots) != 1:
            errors.append(f"chain {chain} has flops on {len(roots)} clocks: {' '.join(sorted(roots))}")
        if falling:
            errors.append(f"chain {chain} has {falling} flops on the falling edge")
    if errors:
        for error in errors:
            say(error)
        stop(f"{len(errors)} errors in the chains")

    clocks, held = read_shift(options.shift_sdc)
    periods = {port: period for _, period, port in clocks}

    # table of chains
    rows = []
    for chain, entry in sorted(top_traced.items()):
        flops = entry["flops"]
        root = flops[0][2][0]
        rows.append({
            "chain": chain, "in": f"scan_in[{entry['start']}]", "out": f"scan_out[{chain}]", "clock": root,
            "length": len(flops), "gated": sum(1 for flop in flops if flop[2][1]),
            "invert": entry["invert"], "first": flops[0][0], "last": flops[-1][0],
            "part": entry["parts"][0].replace(":", " chain ") if entry["parts"] else "top " + modules(flops),
        })
    lines = [
        f"Scan chains of bittern_top, {options.build}",
        "",
        "Shift: " + ", ".join(f"{port} held at {value}" for value, port in held) + "; "
        + ", ".join(f"{port} at {periods[port]:g} ns ({1000 / periods[port]:g} MHz)" for port in sorted(periods)),
        "Order runs from scan_in (position 1) to scan_out; the full order is in "
        + os.path.basename(options.order) + ".",
        "gated: flops behind a clock gate, which test_mode opens. invert: 1 where scan_out gives the inverse of scan_in.",
        "",
        f"{'chain':>5} {'scan in':<12} {'scan out':<13} {'clock':<6} {'length':>6} {'gated':>6} {'invert':>6}  contents",
    ]
    for row in rows:
        lines.append(f"{row['chain']:>5} {row['in']:<12} {row['out']:<13} {row['clock']:<6} {row['length']:>6} "
                     f"{row['gated']:>6} {row['invert']:>6}  {row['part']}")
    lines += ["", f"{'chain':>5}  first flop (next to scan in) / last flop (next to scan out)"]
    for row in rows:
        lines.append(f"{row['chain']:>5}  {row['first']}")
        lines.append(f"{'':>5}  {row['last']}")
    total = sum(row["length"] for row in rows)
    longest = max(row["length"] for row in rows)
    lines.append("")
    lines.append(f"{len(rows)} chains, {total} flops, longest {longest}, "
                 f"so one load or unload takes {longest} shift cycles")
    with open(options.table, "w") as file:
        file.write("\n".join(lines) + "\n")

    # full order
    with open(options.order, "w") as file:
        file.write("# chain position instance cell clock inverted\n")
        for chain, entry in sorted(top_traced.items()):
            for position, (name, cell, clock, flip) in enumerate(entry["flops"], 1):
                file.write(f"{chain} {position} {name} {cell} {clock[0]} {flip}\n")

    for row in rows:
        say(f"chain {row['chain']:>2}: {row['length']} flops on {row['clock']}, {row['part']}")
    say(f"{len(rows)} chains, {total} flops; table {options.table}, order {options.order}")
    print("SCAN DESCRIPTION PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--part-odb", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--order", required=True)
    options = parser.parse_args()
    for path in (options.top_odb, options.part_odb, options.shift_sdc):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"missing or empty input {path}")
    return describe(options)


if __name__ == "__main__":
    sys.exit(main())
