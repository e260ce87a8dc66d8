# Bittern-CFD reference model

import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CHANNELS = 32
SAMPLE_MAX = (1 << 14) - 1
ENERGY_MAX = (1 << 17) - 1
HOLD_LENGTH = 8

# baseline: quiet samples before tracking, samples over the threshold in a
# row before a forced load
QUIET_FULL = 16
STALE_FULL = 64

# clk_s cycles that a table access must keep from a trigger and a release
# of its pair to be judged for certain
DRAIN_MARGIN = 8


class ScenarioError(Exception):
    pass


# release latency for each DIVIDERS value of the package
RELEASE_LATENCIES = {8: 48, 4: 53}
FRAME_LATENCY = 6
ADC_LATENCY = 2

DIVIDERS = 8
RELEASE_LATENCY = RELEASE_LATENCIES[DIVIDERS]


def set_dividers(value):
    """Select the build the model predicts, 8 or 4 dividers a partition."""
    global DIVIDERS, RELEASE_LATENCY
    if value not in RELEASE_LATENCIES:
        raise ScenarioError("DIVIDERS must be 8 or 4, not %s" % value)
    DIVIDERS = value
    RELEASE_LATENCY = RELEASE_LATENCIES[value]


def check_package():
    """Compare the latencies of rtl/bittern_pkg.sv with the ones the model implements."""
    text = (ROOT / "rtl" / "bittern_pkg.sv").read_text()
    builds = {}
    for dividers, latency in re.findall(
            r"DIVIDERS\s*=\s*(\d+)\s*;\s*localparam\s+int\s+RELEASE_LATENCY\s*=\s*(\d+)\s*;",
            text):
        builds[int(dividers)] = int(latency)
    fixed = {}
    for name in ("FRAME_LATENCY", "ADC_LATENCY"):
        found = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        fixed[name] = int(found.group(1)) if found else None
    if builds != RELEASE_LATENCIES or fixed != {"FRAME_LATENCY": FRAME_LATENCY,
                                                "ADC_LATENCY": ADC_LATENCY}:
        raise ScenarioError("bittern_pkg latencies %s %s differ from the specification" %
                            (builds, fixed))


check_package()

FCMD_RESET = 0xA
FCMD_IDLE = 0x0

# address: name, writable bits, reset value
REGISTERS = {
    0x000: ("ID", 0x00000000, 0x42540001),
    0x004: ("CTRL", 0x00000001, 0x0),
    0x008: ("CH_ENABLE", 0xFFFFFFFF, 0x0),
    0x00C: ("THRESHOLD", 0x0000FFFF, 0x200),
    0x010: ("CFD", 0x0000000F, 0x9),
    0x014: ("PED_LO", 0x00003FFF, 0x0),
    0x018: ("GAIN", 0x3FFF3FFF, 0x06003E00),
    0x01C: ("GAIN_HOLD", 0x000000FF, 0x10),
    0x020: ("SEED_THR", 0x0001FFFF, 0x100),
    0x024: ("WINDOW", 0x03FF03FF, 0x03FF0000),
    0x028: ("PHASE_ADJUST", 0x00000003, 0x0),
    0x02C: ("FRAC_BYPASS", 0xFFFFFFFF, 0xFFFFFFFF),
    0x030: ("RES_BYPASS", 0xFFFFFFFF, 0xFFFFFFFF),
    0x040: ("TBL_ADDR", 0x00003FFF, 0x0),
}
ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}
ADDRESS["TBL_DATA"] = 0x044
DROP_BASE = 0x080


def drop_address(channel):
    return DROP_BASE + 4 * channel


def reset_config():
    return {name: reset for (name, _, reset) in REGISTERS.values()}


# arithmetic helpers

def clip_sample(value):
    return min(max(value, 0), SAMPLE_MAX)


def fraction_of(y, code):
    if code == 0:
        return y >> 2
    if code == 1:
        return (y >> 2) + (y >> 3)
    if code == 2:
        return y >> 1
    return (y >> 1) + (y >> 2)


def high_bit(value):
    return value.bit_length() - 1


def amplitude_bin(energy):
    if energy <= 1:
        return 0
    return min(high_bit(energy), 15)


def slope_bin(difference):
    return min(high_bit(difference), 15)


def first_fraction(a, b):
    if not a <= 0 < b:
        raise ValueError("no zero crossing between A and B")
    return (256 * (0 - a)) // (b - a)


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


def release_of(n_a, fraction, residual):
    corrected = 256 * n_a + fraction + residual
    return (corrected >> 8) + RELEASE_LATENCY, corrected & 0xFF


def energy_code(total):
    units = total // 4
    if units < 1024:
        return 0, units
    exponent = high_bit(units) - 9
    return exponent, units >> exponent


def truncate_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def cluster_time(times, energies):
    left, seed, right = energies
    exponent = max(0, high_bit(max(energies)) - 7)
    weights = [energy >> exponent for energy in energies]
    t_seed = times[1]
    numerator = 0
    for side in (0, 2):
        if weights[side]:
            numerator += weights[side] * (times[side] - t_seed)
    return t_seed + truncate_divide(numerator, sum(weights))


def clusters_of(results, seed_threshold, window):
    """results maps channel to (time, energy); returns records, most energetic first."""
    energy = [results[c][1] if c in results else 0 for c in range(CHANNELS)]
    found = []
    for seed in range(CHANNELS):
        e_seed = energy[seed]
        e_left = energy[seed - 1] if seed > 0 else 0
        e_right = energy[seed + 1] if seed < CHANNELS - 1 else 0
        if not (e_seed > seed_threshold and e_seed > e_left and e_seed >= e_right):
            continue
        members = [seed - 1, seed, seed + 1]
        times = []
        energies = []
        for member in members:
            if member in results:
                times.append(results[member][0])
                energies.append(results[member][1])
            else:
                times.append(0)
                energies.append(0)
        total = sum(energies)
        time = cluster_time(times, energies)
        low = window & 0x3FF
        high = (window >> 16) & 0x3FF
        if low <= time <= high:
            used = [m for m in members if m in results]
            found.append((total, seed, time, used))
    found.sort(key=lambda item: (-item[0], item[1]))
    return found[:4]


def record_of(total, seed, time):
    exponent, mantissa = energy_code(total)
    return (seed << 23) | (time << 13) | (exponent << 10) | mantissa


# scenario description

class ApbOp:
    def __init__(self, kind, address=0, data=0, start=0):
        self.kind = kind              # read, write, presetn, presetn_write, sync
        self.address = address
        self.data = data
        self.start = start
        self.latest = None
        self.deadline = None          # cycle by which the bench must see the response
        self.either_error = False     # outcome of a race with rst_n release
        self.cut = False              # rst_n is asserted while the request is raised
        self.figure = False           # DROP read used for the throughput figure


class Scenario:
    def __init__(self, name, cycles):
        self.name = name
        self.cycles = cycles
        self.rst_n = [1] * cycles
        self.fcmd = [FCMD_IDLE] * cycles
        self.analog = [[0] * cycles for _ in range(CHANNELS)]
        self.ped_hi = [400] * CHANNELS
        self.ped_lo = [100] * CHANNELS
        self.ops = []
        self.holds = []
        self.window = None
        self.table_init = {}
        self.slow_spans = []          # cycles the bench runs at the slow clk_s


# simulation

class Timeline:
    """Global clk_s timeline: resets, phases, crossings, clk_q edges and fast commands."""

    def __init__(self, scenario, apply_cycles, undrained=()):
        self.scenario = scenario
        self.undrained = set(undrained)
        count = scenario.cycles
        self.in_reset = [True] * count
        self.phase = [None] * count
        self.crossing = [None] * count
        self.epoch = [None] * count
        self.edges = []              # (cycle, crossing ended)
        self.crossing_end = {}       # crossing -> cycle of the clk_q edge that ends it
        self.crossing_epoch = {}
        self.crossing_first = {}     # first crossing of every epoch
        self.acting = []             # (cycle, crossing begun, phase adjust)
        self.config_changes = []     # (cycle, snapshot)
        self.op_state = []
        self.reset_starts = []
        self._run(apply_cycles)

    def _run(self, apply_cycles):
        scenario = self.scenario
        config = reset_config()
        tables = dict(scenario.table_init)
        self.table_writes = []
        self.config_changes.append((0, dict(config)))
        order = sorted(range(len(scenario.ops)), key=lambda i: (apply_cycles[i], i))
        pointer = 0
        epoch = -1
        crossing = -1
        stage1 = stage2 = 0
        armed = True
        stretch = 0
        stretch_pending = None
        for n in range(scenario.cycles):
            previous = scenario.rst_n[n - 1] if n > 0 else 0
            active = scenario.rst_n[n] == 1 and previous == 1
            self.in_reset[n] = not active
            if scenario.rst_n[n] == 0 and (n == 0 or scenario.rst_n[n - 1] == 1):
                self.reset_starts.append(n)
                config = reset_config()
                self.config_changes.append((n, dict(config)))
            if active:
                if n == 0 or self.in_reset[n - 1]:
                    epoch += 1
                    crossing += 1
                    self.crossing_first[epoch] = crossing
                    self.crossing_epoch[crossing] = epoch
                    self.phase[n] = 0
                    stage1 = stage2 = 0
                    armed = True
                    stretch = 0
                    stretch_pending = None
                else:
                    last = self.phase[n - 1]
                    if last == 3:
                        # clk_q edge at edge n
                        self.crossing_end[crossing] = n
                        self.edges.append((n, crossing))
                        crossing += 1
                        self.crossing_epoch[crossing] = epoch
                        stage2 = stage1
                        stage1 = scenario.fcmd[n]
                        if stretch_pending is not None:
                            stretch = stretch_pending
                            stretch_pending = None
                        if armed and stage1 == FCMD_RESET and stage2 == FCMD_RESET:
                            armed = False
                            adjust = config["PHASE_ADJUST"]
                            self.acting.append((n, crossing, adjust))
                            stretch_pending = adjust
                            config["PHASE_ADJUST"] = 0
                            self.config_changes.append((n, dict(config)))
                        elif not armed and stage1 == FCMD_IDLE and stage2 == FCMD_IDLE:
                            armed = True
                        self.phase[n] = 0
                    elif last == 0 and stretch > 0:
                        stretch -= 1
                        self.phase[n] = 0
                    else:
                        self.phase[n] = last + 1
                self.crossing[n] = crossing
                self.epoch[n] = epoch
            # register accesses applied in this cycle
            while pointer < len(order) and apply_cycles[order[pointer]] == n:
                index = order[pointer]
                pointer += 1
                op = scenario.ops[index]
                state = {"cycle": n, "config": dict(config)}
                if op.kind in ("sync", "presetn"):
                    self.op_state.append((index, state))
                    continue
                error, changed = self._access(op, config, tables, not active, state,
                                              index in self.undrained)
                state["error"] = error
                self.op_state.append((index, state))
                if changed:
                    self.config_changes.append((n, dict(config)))
            if pointer < len(order) and apply_cycles[order[pointer]] < n:
                raise ScenarioError("register access ordering")
        if pointer != len(order):
            raise ScenarioError("register access after the end of the run")

    def _access(self, op, config, tables, in_reset, state, undrained=False):
        address = op.address & 0xFFFC
        write = op.kind in ("write", "presetn_write")
        # rst_n clears the request with the clk_s side, so the access is
        # refused wherever it is applied
        if in_reset or op.cut:
            return True, False
        if address == ADDRESS["TBL_DATA"]:
            table_address = config["TBL_ADDR"]
            channel = (table_address >> 9) & 0x1F
            pair = channel // 2
            enable = config["CH_ENABLE"]
            if (enable >> (2 * pair)) & 3:
                return True, False
            state["pair"] = pair
            if undrained:
                return True, False
            key = (channel, (table_address >> 8) & 1, table_address & 0xFF)
            if write:
                tables[key] = op.data & 0xFFFF
                self.table_writes.append((state["cycle"], key, op.data & 0xFFFF))
            else:
                state["table"] = tables.get(key)
            config["TBL_ADDR"] = (table_address & ~0xFF) | ((table_address + 1) & 0xFF)
            return False, True
        if DROP_BASE <= address < DROP_BASE + 4 * CHANNELS:
            return False, False
        if address not in REGISTERS:
            return True, False
        name, writable, _ = REGISTERS[address]
        if not write:
            return False, False
        if name == "ID":
            return True, False
        config[name] = op.data & writable
        return False, True


class TableHistory:
    def __init__(self, initial, writes):
        self.writes = {}
        for key, value in initial.items():
            self.writes[key] = [(-1, value)]
        for cycle, key, value in writes:
            self.writes.setdefault(key, []).append((cycle, value))

    def get(self, key, cycle):
        value = None
        for written, entry in self.writes.get(key, []):
            if written <= cycle:
                value = entry
        return value


class ChannelResult:
    def __init__(self, count):
        self.gain = [0] * count
        self.adc = [0] * count
        self.events = []
        self.triggers = []


def config_stream(changes):
    position = 0
    current = changes[0][1]

    def at(n):
        nonlocal position, current
        while position + 1 < len(changes) and changes[position + 1][0] <= n:
            position += 1
            current = changes[position][1]
        return current
    return at


def run_channel(scenario, timeline, channel, tables, arm_offset):
    count = scenario.cycles
    result = ChannelResult(count)
    analog = scenario.analog[channel]
    ped_hi = scenario.ped_hi[channel]
    ped_lo = scenario.ped_lo[channel]
    config_at = config_stream(timeline.config_changes)
    x_history = [0] * count
    g_history = [0] * count
    y_history = [0] * count
    d_history = [0] * count
    cfd_history = [0] * count
    gain_state = 0
    hold = 0
    samples = 0
    baseline = 0
    quiet = 0
    stale = 0
    busy_until = -1
    trigger = None
    acting = {cycle for cycle, _, _ in timeline.acting}
    for n in range(count):
        tag = result.gain[n - ADC_LATENCY] if n >= ADC_LATENCY else 0
        a = analog[n]
        if tag == 0:
            x = clip_sample(ped_hi + a)
        else:
            x = clip_sample(ped_lo + (a >> 3))
        result.adc[n] = x
        if timeline.in_reset[n]:
            gain_state = 0
            hold = 0
            samples = 0
            baseline = 0
            quiet = 0
            stale = 0
            busy_until = -1
            trigger = None
            result.gain[n] = 0
            continue
        if n in acting:
            if trigger is not None:
                raise ScenarioError("channel %d busy at a fast reset" % channel)
        result.gain[n] = gain_state
        config = config_at(n)

        # gain switch
        if config["CTRL"] & 1:
            gain_high = config["GAIN"] & 0x3FFF
            gain_low = (config["GAIN"] >> 16) & 0x3FFF
            if gain_state == 0:
                if tag == 0 and x >= gain_high:
                    gain_state = 1
                    hold = config["GAIN_HOLD"] & 0xFF
            elif hold != 0:
                hold -= 1
            elif tag == 1 and x < gain_low:
                gain_state = 0
        else:
            gain_state = 0
            hold = 0

        # front end
        samples += 1
        counted = samples - arm_offset
        x_history[n] = x
        g_history[n] = tag
        if tag == 0:
            y = x - baseline
        else:
            y = 8 * (x - (config["PED_LO"] & 0x3FFF))
        y_history[n] = y
        recent = [y_history[k] if k >= n - samples + 1 else 0 for k in range(n - 3, n + 1)]
        d_value = sum(recent)
        d_history[n] = d_value
        threshold = config["THRESHOLD"] & 0xFFFF
        if counted == 16:
            baseline = sum(x_history[n - 15:n - 7]) // 8
        elif counted >= 24:
            over = d_value > threshold
            quiet = 0 if over else min(quiet + 1, QUIET_FULL)
            stale = min(stale + 1, STALE_FULL) if over else 0
            clean = not any(g_history[n - 15:n - 7])
            if clean and (quiet == QUIET_FULL or stale == STALE_FULL):
                baseline = sum(x_history[n - 15:n - 7]) // 8
                stale = 0
        delay = (config["CFD"] & 3) + 1
        fraction_code = (config["CFD"] >> 2) & 3
        delayed = y_history[n - delay] if n - delay >= n - samples + 1 else 0
        cfd_history[n] = delayed - fraction_of(y, fraction_code)
        enabled = (config["CH_ENABLE"] >> channel) & 1
        if (enabled and counted >= 24 and n > busy_until and d_value > threshold
                and d_history[n - 1] <= threshold):
            trigger = n
            busy_until = n + 7
            result.triggers.append(n)
        if trigger is not None and n == trigger + 7:
            result.events.extend(evaluate(channel, trigger, y_history, cfd_history,
                                          config, tables))
            trigger = None
    return result


def evaluate(channel, start, y_history, cfd_history, config, tables):
    best = None
    for k in range(start, start + 8):
        a = cfd_history[k - 1]
        b = cfd_history[k]
        if a <= 0 < b and (best is None or b - a > best[2] - best[1]):
            best = (k, a, b)
    if best is None:
        return []
    k, a, b = best
    energy = min(max(max(y_history[start:start + 8]), 0), ENERGY_MAX)
    f0 = first_fraction(a, b)
    abin = amplitude_bin(energy)
    sbin = slope_bin(b - a)
    if (config["FRAC_BYPASS"] >> channel) & 1:
        fraction = f0
    else:
        entry = tables.get((channel, 0, f0), start + 7)
        if entry is None:
            raise ScenarioError("channel %d uses unwritten fraction entry %d at %d" %
                                (channel, f0, start))
        fraction = entry & 0xFF
    if (config["RES_BYPASS"] >> channel) & 1:
        residual = 0
    else:
        entry = tables.get((channel, 1, (abin << 4) | sbin), start + 7)
        if entry is None:
            raise ScenarioError("channel %d uses unwritten residual entry %d" %
                                (channel, (abin << 4) | sbin))
        residual = signed10(entry)
    release, frac = release_of(k - 1, fraction, residual)
    return [{"channel": channel, "trigger": start, "n_a": k - 1, "a": a, "b": b,
             "energy": energy, "f0": f0, "abin": abin, "sbin": sbin,
             "fraction": fraction, "residual": residual, "release": release,
             "frac": frac}]


class Result:
    pass


def simulate(scenario, variant="late", arm_offset=0):
    apply_cycles = []
    for op in scenario.ops:
        if op.latest is None:
            raise ScenarioError("register access without a following hold")
        apply_cycles.append(op.start if variant == "early" else op.latest)

    # Refuse a table access whose pair has an event in flight over the whole
    # access. A refusal changes the tables and TBL_ADDR that later events
    # use, so run again until the refused set is stable.
    undrained = set()
    while True:
        timeline = Timeline(scenario, apply_cycles, undrained)
        tables = TableHistory(scenario.table_init, timeline.table_writes)
        channels = [run_channel(scenario, timeline, c, tables, arm_offset)
                    for c in range(CHANNELS)]
        found = undrained_accesses(scenario, timeline, [e for ch in channels for e in ch.events])
        if found <= undrained:
            break
        undrained |= found

    # release, one event a channel a crossing
    # An event due in the same cycle as an older one of its channel is
    # dropped, so sort the older one first.
    events = sorted((e for ch in channels for e in ch.events),
                    key=lambda e: (e["release"], e["channel"], e["trigger"]))
    shown = {}
    drops = [[] for _ in range(CHANNELS)]
    for event in events:
        n_rel = event["release"]
        if n_rel >= scenario.cycles:
            continue
        if killed(event, timeline):
            event["lost"] = True
            continue
        crossing = timeline.crossing[n_rel]
        event["crossing"] = crossing
        event["time"] = (timeline.phase[n_rel] << 8) | event["frac"]
        key = (event["channel"], crossing)
        if key in shown:
            if shown[key]["release"] == n_rel:
                event["due_together"] = True
            drops[event["channel"]].append(n_rel)
            event["dropped"] = True
        else:
            shown[key] = event
    by_crossing = {}
    for (channel, crossing), event in shown.items():
        by_crossing.setdefault(crossing, {})[channel] = event

    # frames at every clk_q edge
    config_at = config_stream(timeline.config_changes)
    blanked = set()
    for cycle, _, _ in timeline.acting:
        index = [c for c, _ in timeline.edges].index(cycle)
        for later in range(index + 1, index + 5):
            if later < len(timeline.edges):
                blanked.add(timeline.edges[later][0])
    frames = []
    for cycle, ended in timeline.edges:
        source = ended - (FRAME_LATENCY - 1)
        frame = 0
        n_a = None
        config = config_at(cycle)
        epoch = timeline.crossing_epoch[ended]
        if (cycle not in blanked and source >= timeline.crossing_first[epoch]
                and source in by_crossing):
            results = {c: (e["time"], e["energy"]) for c, e in by_crossing[source].items()}
            records = clusters_of(results, config["SEED_THR"] & 0x1FFFF, config["WINDOW"])
            for index, (total, seed, time, used) in enumerate(records):
                frame |= record_of(total, seed, time) << (28 * index)
                for member in used:
                    value = by_crossing[source][member]["n_a"]
                    n_a = value if n_a is None else min(n_a, value)
                    by_crossing[source][member]["framed"] = cycle
        frames.append((cycle, frame, n_a))

    result = Result()
    result.timeline = timeline
    result.channels = channels
    result.events = events
    result.drops = drops
    result.frames = frames
    result.gain = [sum(channels[c].gain[n] << c for c in range(CHANNELS))
                   for n in range(scenario.cycles)]
    result.adc = [sum(channels[c].adc[n] << (14 * c) for c in range(CHANNELS))
                  for n in range(scenario.cycles)]
    result.apb = expect_apb(scenario, timeline, events, drops)
    check_drained(scenario, timeline, events)
    check_fast_reset_window(scenario, timeline, channels)
    return result


def killed(event, timeline):
    trigger = event["trigger"]
    n_rel = event["release"]
    if timeline.epoch[trigger] is None or timeline.epoch[n_rel] != timeline.epoch[trigger]:
        return True
    crossing = timeline.crossing[n_rel]
    frame_edge = timeline.crossing_end.get(crossing + FRAME_LATENCY - 1)
    if frame_edge is None:
        # the run ends or rst_n comes first
        return True
    for cycle, _, _ in timeline.acting:
        if trigger < cycle < frame_edge:
            return True
    return False


def undrained_accesses(scenario, timeline, events):
    """Table accesses on a disabled pair that has an event in flight from
    before their start to after their latest cycle, with no clear between."""
    clears = [cycle for cycle, _, _ in timeline.acting] + timeline.reset_starts
    found = set()
    for index, state in timeline.op_state:
        if "pair" not in state:
            continue
        op = scenario.ops[index]
        last = op.latest + DRAIN_MARGIN
        for event in events:
            if (event["channel"] // 2 == state["pair"]
                    and event["trigger"] + DRAIN_MARGIN <= op.start
                    and event["release"] >= last
                    and not any(event["trigger"] < cycle <= last for cycle in clears)):
                found.add(index)
    return found


def check_drained(scenario, timeline, events):
    for index, state in timeline.op_state:
        if "pair" not in state or state["error"]:
            continue
        op = scenario.ops[index]
        pair = state["pair"]
        for event in events:
            if event["channel"] // 2 != pair:
                continue
            if (event["trigger"] <= op.latest + DRAIN_MARGIN
                    and event["release"] + DRAIN_MARGIN >= op.start):
                raise ScenarioError("table access %d while pair %d is not drained" % (index, pair))


def check_fast_reset_window(scenario, timeline, channels):
    for cycle, crossing, _ in timeline.acting:
        for channel in channels:
            for trigger in channel.triggers:
                if timeline.crossing[trigger] is None:
                    continue
                if crossing - 5 <= timeline.crossing[trigger] <= crossing + 4:
                    raise ScenarioError("trigger at %d too close to the fast reset at %d" %
                                        (trigger, cycle))


def expect_apb(scenario, timeline, events, drops):
    states = dict(timeline.op_state)
    clears = [[] for _ in range(CHANNELS)]
    expectations = []
    for index, op in enumerate(scenario.ops):
        state = states[index]
        if op.kind == "sync" or op.kind == "presetn":
            expectations.append(None)
            continue
        address = op.address & 0xFFFC
        write = op.kind in ("write", "presetn_write")
        error = None if op.either_error else state["error"]
        data = 0
        mask = 0
        if not write and (not state["error"] or op.either_error):
            mask = 0xFFFFFFFF
            if address == ADDRESS["TBL_DATA"]:
                data = state.get("table")
                if data is None:
                    raise ScenarioError("read of an unwritten table entry")
            elif DROP_BASE <= address < DROP_BASE + 4 * CHANNELS:
                channel = (address - DROP_BASE) // 4
                since = max([c for c in clears[channel] if c <= state["cycle"]] +
                            [r for r in timeline.reset_starts if r <= state["cycle"]] + [-1])
                counted = [c for c in drops[channel] if since < c <= state["cycle"]]
                data = min(len(counted), 255)
            else:
                name = REGISTERS[address][0]
                data = state["config"][name]
        if write and not error and DROP_BASE <= address < DROP_BASE + 4 * CHANNELS:
            clears[(address - DROP_BASE) // 4].append(state["cycle"])
        # presetn ends the bus transfer, while its write still completes
        if op.kind == "presetn_write":
            expectations.append({"error": None, "data": 0, "mask": 0})
            continue
        expectations.append({"error": error, "data": data, "mask": mask})
    return expectations
