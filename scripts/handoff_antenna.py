#!/usr/bin/env python3
# Antenna areas of the abstract LEF

import argparse
import os
import re
import sys

import odb

SUPPLY = ("POWER", "GROUND")
PARTITION = "bittern_part"
TOLERANCE = 0.00005


def say(text):
    print(f"handoff_antenna: {text}", flush=True)


def stop(text):
    say(text)
    print("ANTENNA AREAS FAIL")
    sys.exit(1)


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def pin_model(mterm):
    gate = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
    return gate, largest(mterm.getDiffArea())


def read_cells(tech_lef, cell_lef):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    library = odb.read_lef(database, cell_lef)
    if library is None:
        stop(f"cannot read {cell_lef}")
    areas = {}
    for master in library.getMasters():
        for mterm in master.getMTerms():
            areas[(master.getName(), mterm.getName())] = pin_model(mterm)
    return areas


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"no block in {path}")
    return database, chip.getBlock()


class Areas:
    def __init__(self, cells, part_odb):
        self.cells = cells
        self.part_odb = part_odb
        self.partition = None
        self.from_database = set()

    # Take a standard cell's areas from the kit's LEF, any other master's from the database that
    # placed it, and a partition pin's from the partition's own routed database.
    def of(self, iterm):
        master = iterm.getInst().getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName() == PARTITION:
            return self.partition_pin(pin)
        key = (master.getName(), pin)
        if key in self.cells:
            return self.cells[key]
        self.from_database.add(master.getName())
        return pin_model(iterm.getMTerm())

    def partition_pin(self, pin):
        if self.partition is None:
            self.partition = self.read_partition()
        if pin not in self.partition:
            stop(f"{PARTITION} has no pin {pin} in {self.part_odb}")
        return self.partition[pin][:2]

    def read_partition(self):
        say(f"reading the partition's gates and drivers from {self.part_odb}")
        _, block = read_block(self.part_odb)
        pins = {}
        for bterm in block.getBTerms():
            if bterm.getSigType() in SUPPLY or bterm.getNet() is None:
                continue
            gate = diff = 0.0
            for iterm in bterm.getNet().getITerms():
                key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
                cell_gate, cell_diff = self.cells.get(key, pin_model(iterm.getMTerm()))
                gate += cell_gate
                diff += cell_diff
            pins[bterm.getName()] = (gate, diff, bterm.getIoType())
        inputs = [areas[0] for areas in pins.values() if areas[2] == "INPUT"]
        if inputs:
            say(f"{PARTITION}: {len(inputs)} inputs, gate {min(inputs):.4f} to {max(inputs):.4f} um2 on each")
        return pins


# areas of every top port
def measure(top_odb, areas):
    _, block = read_block(top_odb)
    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        layers = sorted({box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()})
        gate = diff = 0.0
        reached = {}
        net = bterm.getNet()
        for iterm in net.getITerms() if net is not None else []:
            cell_gate, cell_diff = areas.of(iterm)
            gate += cell_gate
            diff += cell_diff
            label = f"{iterm.getInst().getMaster().getName()}/{iterm.getMTerm().getName()}"
            reached[label] = reached.get(label, 0) + 1
        ports.append({
            "name": bterm.getName(),
            "direction": bterm.getIoType(),
            "layer": ",".join(layers) or "-",
            "gate": gate,
            "diff": diff,
            "reached": " ".join(f"{count}x{label}" if count > 1 else label for label, count in sorted(reached.items())),
        })
    return ports


def write_table(path, ports):
    with open(path, "w") as file:
        file.write("# port direction layer gate_um2 diff_um2 pins_on_the_port_net\n")
        for port in sorted(ports, key=lambda port: port["name"]):
            file.write(f"{port['name']} {port['direction']} {port['layer']} {port['gate']:.4f} {port['diff']:.4f} "
                       f"{port['reached'] or '-'}\n")


def read_table(path):
    ports = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            name, direction, layer, gate, diff, _ = line.split(" ", 5)
            ports[name] = {"direction": direction, "layer": layer, "gate": float(gate), "diff": float(diff)}
    return ports


def statements(port):
    layer = port["layer"]
    lines = []
    if port["direction"] != "OUTPUT" or port["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines.append(f"    ANTENNAGATEAREA {port['gate']:.4f} LAYER {layer} ;\n")
    if port["direction"] != "INPUT" or port["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {port['diff']:.4f} LAYER {layer} ;\n")
    return lines


# Put the statements after each signal pin's USE line, where the kit's LEF has them, ahead of
# its PORT.
def annotate(path, ports):
    by_name = {port["name"]: port for port in ports}
    with open(path) as file:
        text = file.readlines()
    if any("ANTENNA" in line for line in text):
        stop(f"{path} already holds antenna statements")
    output = []
    pin = None
    done = set()
    for line in text:
        output.append(line)
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        if pin and re.match(r"^\s*USE\s+(\S+)\s*;", line):
            use = line.split()[1]
            if use not in SUPPLY:
                if pin not in by_name:
                    stop(f"LEF pin {pin} is no port of the database")
                output.extend(statements(by_name[pin]))
                done.add(pin)
            pin = None
    missing = sorted(set(by_name) - done)
    if missing:
        stop(f"{len(missing)} ports have no signal pin in {path}: {' '.join(missing[:5])}")
    with open(path, "w") as file:
        file.writelines(output)
    return len(done)


def write(options):
    say(f"cell areas from {options.cell_lef}")
    cells = read_cells(options.tech_lef, options.cell_lef)
    areas = Areas(cells, options.part_odb)

    # Read the partition's pins in every run, though no port of this build is wired straight to a
    # partition: such a port takes the gate area of the partition's own input buffer.
    areas.partition = areas.read_partition()
    say(f"tracing the port nets of {options.top_odb}")
    ports = measure(options.top_odb, areas)
    direct = [port["name"] for port in ports if PARTITION + "/" in port["reached"]]
    say(f"{len(ports)} signal ports, {len(direct)} wired straight to a partition"
        + (f": {' '.join(direct[:5])}" if direct else ""))
    if areas.from_database:
        say(f"areas of {' '.join(sorted(areas.from_database))} taken from the top's database")

    inputs = [port for port in ports if port["direction"] == "INPUT"]
    outputs = [port for port in ports if port["direction"] == "OUTPUT"]
    unread = [port["name"] for port in inputs if not port["reached"]]
    say(f"{len(inputs)} inputs, gate {min(port['gate'] for port in inputs):.4f} to "
        f"{max(port['gate'] for port in inputs):.4f} um2")
    say(f"{len(outputs)} outputs, diffusion {min(port['diff'] for port in outputs):.4f} to "
        f"{max(port['diff'] for port in outputs):.4f} um2")
    if unread:
        say(f"{len(unread)} inputs reach no gate and get a gate area of 0: {' '.join(unread)}")
    guarded = [port["name"] for port in inputs if port["diff"] > 0]
    say(f"{len(guarded)} inputs carry an antenna diode, written as diffusion area")
    others = [port["name"] for port in ports if port["direction"] not in ("INPUT", "OUTPUT")]
    if others:
        stop(f"ports neither input nor output: {' '.join(others)}")
    lacking = [port["name"] for port in inputs if port["reached"] and port["gate"] <= 0]
    lacking += [port["name"] for port in outputs if port["diff"] <= 0]
    if lacking:
        stop(f"{len(lacking)} ports reach cells but no antenna area: {' '.join(lacking[:5])}")

    write_table(options.table, ports)
    count = annotate(options.lef, ports)
    say(f"antenna areas on {count} pins of {options.lef}, table {options.table}")
    return 0


# Read the LEF back with OpenROAD's reader, compare every pin with the table, and write the macro
# again with OpenROAD's writer to show the areas survive a round trip.
def check(options):
    table = read_table(options.table)
    database = odb.dbDatabase.create()
    odb.read_lef(database, options.tech_lef)
    library = odb.read_lef(database, options.lef)
    master = library.findMaster("bittern_top") if library else None
    if master is None:
        stop(f"no bittern_top macro read from {options.lef}")
    errors = []
    seen = set()
    count = {"INPUT": 0, "OUTPUT": 0}
    for mterm in master.getMTerms():
        if mterm.getSigType() in SUPPLY:
            continue
        name = mterm.getName()
        seen.add(name)
        if name not in table:
            errors.append(f"{name} is not in the table")
            continue
        expected = table[name]
        gates = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        diffs = mterm.getDiffArea()
        direction = mterm.getIoType()
        if direction != expected["direction"]:
            errors.append(f"{name} is {direction} in the LEF, {expected['direction']} in the table")
        if direction == "INPUT" and not gates:
            errors.append(f"input {name} has no ANTENNAGATEAREA")
        if direction == "OUTPUT" and not diffs:
            errors.append(f"output {name} has no ANTENNADIFFAREA")
        if abs(largest(gates) - expected["gate"]) > TOLERANCE:
            errors.append(f"{name} gate {largest(gates)} read, {expected['gate']} computed")
        if abs(largest(diffs) - expected["diff"]) > TOLERANCE:
            errors.append(f"{name} diffusion {largest(diffs)} read, {expected['diff']} computed")
        layers = {layer.getName() for _, layer in list(gates) + list(diffs) if layer is not None}
        if layers and layers != {expected["layer"]}:
            errors.append(f"{name} areas on {' '.join(sorted(layers))}, pin on {expected['layer']}")
        if direction in count and (gates if direction == "INPUT" else diffs):
            count[direction] += 1
    for name in sorted(set(table) - seen):
        errors.append(f"{name} is in the table but not a pin of the LEF")
    say(f"read back {len(seen)} signal pins: {count['INPUT']} inputs with gate area, "
        f"{count['OUTPUT']} outputs with diffusion area")

    if options.round_trip:
        odb.write_lef(library, options.round_trip)
        with open(options.round_trip) as file:
            written = sum(1 for line in file if re.match(r"^\s*ANTENNA(GATE|DIFF)AREA\s", line))
        say(f"OpenROAD writes {written} antenna statements again in {options.round_trip}")
        expected = sum(1 for port in table.values() for statement in statements(port) if "AREA" in statement)
        if written != expected:
            errors.append(f"the round trip wrote {written} antenna statements, not {expected}")

    for error in errors[:20]:
        say(error)
    if errors:
        say(f"{len(errors)} errors")
        print("ANTENNA AREAS FAIL")
        return 1
    print("ANTENNA AREAS PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef")
    parser.add_argument("--top-odb")
    parser.add_argument("--part-odb")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--round-trip")
    options = parser.parse_args()
    if options.action == "write":
        if not (options.cell_lef and options.top_odb and options.part_odb):
            stop("write needs --cell-lef, --top-odb and --part-odb")
        inputs = [options.tech_lef, options.cell_lef, options.top_odb, options.part_odb, options.lef]
    else:
        inputs = [options.tech_lef, options.lef, options.table]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"missing or empty input {path}")
    if options.action == "write":
        return write(options)
    return check(options)


if __name__ == "__main__":
    sys.exit(main())
