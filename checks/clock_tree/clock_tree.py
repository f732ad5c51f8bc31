#!/usr/bin/env python3

import argparse
import csv
import math
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

import picture

CORNERS = ("SS", "TT", "FF")
SESSIONS = ("flat", "view", "slice")
SINK_COLUMNS = ("kind", "clock", "block", "pin", "cell", "early_ps", "late_ps", "slew_ps", "port")
SLEW_COLUMNS = ("pin", "limit_ps", "slew_ps")
CLOCK_SLEW_CORNER = "TT"
PORT_CLOCKS = ("clk", "ctrl_clk")
SCAN_PIN = "SI"

CLASSES = (
    ("scan", "the buffer's forward tree reaches the scan input (SI) of a top flop"),
    ("sram", "the forward tree reaches an input pin of a top SRAM"),
    ("slice", "the forward tree reaches an input pin of a slice instance, or the startpoint is a slice output pin"),
    ("port", "the startpoint is an input port of the block, or the forward tree reaches an output port"),
    ("functional", "every other hold buffer: from a top cell to top cells only"),
)


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def statistics(values):
    if not values:
        return None
    mean = sum(values) / len(values)
    return {"count": len(values), "min": min(values), "mean": mean, "max": max(values),
            "spread": max(values) - min(values)}


# sessions

def read_session(directory, session, corner):
    stem = os.path.join(directory, f"{session}_{corner}")
    log = need(stem + ".log")
    with open(log, errors="replace") as file:
        lines = file.read().splitlines()
    written = None
    for line in lines:
        match = re.match(r"^clock tree \S+ \S+: (\d+) sinks written$", line)
        if match:
            written = int(match.group(1))
    if written is None:
        timeouts = [line for line in lines if re.match(r"^clock tree .*: time-out after", line)]
        failed = [index for index, line in enumerate(lines) if re.match(r"^clock tree .*: FAIL$", line)]
        last = [line for line in lines if line.strip()]
        if timeouts:
            detail = timeouts[-1]
        elif failed and failed[-1] > 0:
            detail = lines[failed[-1] - 1]
        else:
            detail = f"no verdict, the log ends with: {last[-1] if last else 'nothing'}"
        raise CheckError(f"{session} {corner} session failed: {detail}")
    rows = []
    path = need(stem + ".csv")
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or tuple(header) != SINK_COLUMNS:
            raise CheckError(f"{path}: expected the columns {','.join(SINK_COLUMNS)}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(SINK_COLUMNS):
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")
            record = dict(zip(SINK_COLUMNS, row))
            try:
                record["early_ps"] = float(record["early_ps"])
                record["late_ps"] = float(record["late_ps"])
                record["slew_ps"] = float(record["slew_ps"])
            except ValueError:
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}") from None
            if not math.isfinite(record["slew_ps"]):
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")
            if record["port"] not in ("0", "1"):
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")
            record["port"] = record["port"] == "1"
            record["arrival_ps"] = (record["early_ps"] + record["late_ps"]) / 2
            rows.append(record)
    if len(rows) != written:
        raise CheckError(f"{path}: {len(rows)} rows, the log says {written}")
    return rows


def read_slews(directory, session, corner):
    path = need(os.path.join(directory, f"{session}_{corner}_slews.csv"))
    rows = []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None or tuple(header) != SLEW_COLUMNS:
            raise CheckError(f"{path}: expected the columns {','.join(SLEW_COLUMNS)}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(SLEW_COLUMNS):
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")
            try:
                limit, slew = float(row[1]), float(row[2])
            except ValueError:
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}") from None
            if not (math.isfinite(limit) and math.isfinite(slew)):
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")
            rows.append({"pin": row[0], "limit_ps": limit, "slew_ps": slew})
    if not rows:
        raise CheckError(f"{path}: no pin with a slew limit")
    return rows


def select(rows, kind, block=None, clock=None):
    return [row for row in rows if row["kind"] == kind and (block is None or row["block"] == block)
            and (clock is None or row["clock"] == clock)]


# layout

def read_lefs(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(need(path)) as file:
            for line in file:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and fields[-1] != ";":
                    name = fields[1]
                    cells[name] = {"size": None, "pins": {}}
                elif name is None:
                    continue
                elif fields[0] == "SIZE" and pin is None:
                    cells[name]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                    cells[name]["pins"][pin] = None
                elif fields[0] == "DIRECTION" and pin is not None:
                    cells[name]["pins"][pin] = fields[1].lower()
                elif fields[0] == "USE" and pin is not None and fields[1] in ("POWER", "GROUND"):
                    del cells[name]["pins"][pin]
                elif fields[0] == "END" and len(fields) > 1:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == name:
                        name = None
    for name, cell in cells.items():
        if cell["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return cells


def def_statements(file, section):
    statement = []
    inside = False
    for line in file:
        text = line.strip()
        if not inside:
            if text.startswith(section + " "):
                inside = True
            continue
        if text.startswith("END " + section):
            return
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise CheckError(f"no complete {section} section")


def read_def(path, wanted):
    placed = {}
    pins = {}
    die = None
    with open(need(path)) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (numbers[2] / units, numbers[3] / units)
                break
        if die is None:
            raise CheckError(f"{path}: no UNITS or DIEAREA line")
        for statement in def_statements(file, "COMPONENTS"):
            fields = statement.split()
            name = plain(fields[1])
            if not wanted(name, fields[2]):
                continue
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise CheckError(f"{path}: {name} is not placed")
            placed[name] = (fields[2], int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
        for statement in def_statements(file, "PINS"):
            fields = statement.split()
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                pins[plain(fields[1])] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return die, placed, pins


def transform(origin, orientation, size, x, y):
    width, height = size
    if orientation == "N":
        return origin[0] + x, origin[1] + y
    if orientation == "FN":
        return origin[0] + width - x, origin[1] + y
    if orientation == "S":
        return origin[0] + width - x, origin[1] + height - y
    if orientation == "FS":
        return origin[0] + x, origin[1] + height - y
    raise CheckError(f"unsupported orientation {orientation}")


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|[().,;{}]|\S")


def module_text(path, module):
    with open(need(path)) as file:
        text = file.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    return match.group(1)


def read_ports(path, module):
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", module_text(path, module),
                             re.M):
        direction, high, low, name = match.groups()
        name = plain(name)
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(high) >= int(low) else -1
            for index in range(int(low), int(high) + step, step):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        raise CheckError(f"{path}: no ports in module {module}")
    return ports


def read_instances(path, module):
    tokens = TOKEN.findall(module_text(path, module))
    keywords = {"input", "output", "inout", "wire", "assign"}
    instances = []
    position = tokens.index(";") + 1
    while position < len(tokens):
        token = tokens[position]
        if token in keywords:
            if token == "assign":
                raise CheckError(f"{path}: assign statements are not handled")
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token in ("(", ")", ";", ","):
            position += 1
            continue
        cell, name = token, plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise CheckError(f"{path}: unparsed statement at {cell} {name}")
        position += 3
        connections = []
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise CheckError(f"{path}: {name}: unparsed connection at {' '.join(tokens[position:position + 3])}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            group = []
            while tokens[position] != ")":
                token = tokens[position]
                if token in ("{", "}", ","):
                    if group:
                        nets.append("".join(group))
                        group = []
                else:
                    group.append(token)
                position += 1
            if group:
                nets.append("".join(group))
            position += 1
            if len(nets) == 1:
                connections.append((pin, plain(nets[0])))
            else:
                for index, net in enumerate(nets):
                    connections.append((f"{pin}[{len(nets) - 1 - index}]", plain(net)))
        position += 1
        if tokens[position] != ";":
            raise CheckError(f"{path}: {name}: no ; after the connections")
        position += 1
        instances.append((cell, name, connections))
    return instances


def base(pin):
    return pin.split("[")[0]


def hold_buffers(netlist, top, slice_netlist, slice_module, lefs, sram_cells):
    top_ports = read_ports(netlist, top)
    slice_ports = read_ports(slice_netlist, slice_module)
    instances = read_instances(netlist, top)
    slice_directions = {base(pin): direction for pin, direction in slice_ports.items()}

    drivers = {}
    loads = defaultdict(list)
    cells = {}
    for port, direction in top_ports.items():
        if direction == "input":
            drivers[port] = ("port", port, None)
        elif direction == "output":
            loads[port].append(("port", port, None))
    for cell, name, connections in instances:
        cells[name] = cell
        if cell == slice_module:
            directions = slice_directions
        elif cell in lefs:
            directions = {base(pin): direction for pin, direction in lefs[cell]["pins"].items()}
        else:
            raise CheckError(f"{netlist}: {name} is a {cell}, which no LEF or netlist defines")
        for pin, net in connections:
            if re.match(r"^\d+'", net):
                continue
            direction = directions.get(base(pin))
            if direction is None:
                raise CheckError(f"{netlist}: {name}: {cell} has no pin {pin}")
            kind = "slice" if cell == slice_module else "cell"
            if direction == "output":
                drivers[net] = (kind, name, pin)
            else:
                loads[net].append((kind, name, pin))

    def repeater(cell):
        if cell not in lefs:
            return None
        pins = lefs[cell]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        return (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None

    outputs_of = {}
    inputs_of = {}
    for cell, name, connections in instances:
        pins = repeater(cell)
        if pins:
            for pin, net in connections:
                if pin == pins[0]:
                    inputs_of[name] = net
                elif pin == pins[1]:
                    outputs_of[name] = net

    def forward(net):
        found, seen, queue = [], set(), [net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                if load[0] == "cell" and load[1] in outputs_of:
                    queue.append(outputs_of[load[1]])
                else:
                    found.append(load)
        return found

    def backward(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "cell" and driver[1] in inputs_of:
                net = inputs_of[driver[1]]
                continue
            return driver
        return None

    rows = []
    for cell, name, connections in instances:
        if not name.startswith("hold"):
            continue
        if name not in outputs_of:
            raise CheckError(f"{netlist}: hold buffer {name} is a {cell}, not a buffer")
        ends = forward(outputs_of[name])
        start = backward(inputs_of[name])
        if start is None:
            raise CheckError(f"{netlist}: hold buffer {name} has no driver behind it")
        if not ends:
            raise CheckError(f"{netlist}: hold buffer {name} drives no load")
        matches = []
        if any(end[0] == "cell" and end[2] == SCAN_PIN for end in ends):
            matches.append("scan")
        if any(end[0] == "cell" and cells[end[1]] in sram_cells for end in ends):
            matches.append("sram")
        if start[0] == "slice" or any(end[0] == "slice" for end in ends):
            matches.append("slice")
        if start[0] == "port" or any(end[0] == "port" for end in ends):
            matches.append("port")
        groups = sorted({f"to {base(end[2])}" for end in ends if end[0] == "slice"}
                        | ({f"from {base(start[2])}"} if start[0] == "slice" else set()))
        driver = drivers.get(inputs_of[name])
        rows.append({
            "buffer": name,
            "after_hold": driver is not None and driver[0] == "cell" and driver[1].startswith("hold"),
            "shared": any(not (end[0] == "cell" and end[2] == SCAN_PIN) for end in ends),
            "class": matches[0] if matches else "functional",
            "also": matches[1:],
            "start": "/".join(part for part in start[1:] if part),
            "ends": len(ends),
            "example_end": "/".join(part for part in ends[0][1:] if part),
            "slice_groups": groups,
        })
    return rows


# report

def port_skew(rows, mean):
    worst = max(rows, key=lambda row: abs(row["arrival_ps"] - mean))
    return {"count": len(rows), "mean": mean, "register": worst["pin"].rsplit("/", 1)[0],
            "offset": worst["arrival_ps"] - mean}


def format_stats(stats):
    if stats is None:
        return "none"
    return (f"{stats['count']:5d}  {stats['min']:7.1f} {stats['mean']:7.1f} {stats['max']:7.1f} "
            f"{stats['spread']:7.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--top", default="parakeet_mlse")
    parser.add_argument("--slice", default="mlse_slice")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sram", action="append", default=[])
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--port-limit", type=float, required=True)
    parser.add_argument("--port-target", type=float, required=True)
    parser.add_argument("--clock-slew-limit", type=float, required=True)
    parser.add_argument("--clock-slew-target", type=float, required=True)
    parser.add_argument("--signal-slew-limit", type=float, required=True)
    parser.add_argument("--signal-slew-target", type=float, required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    try:
        return report(arguments)
    except (CheckError, OSError) as error:
        print(f"clock_tree: error: {error}")
        print(f"clock_tree: FAIL (error: {error})")
        return 2
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        print(f"clock_tree: FAIL (error: {type(error).__name__}: {error})")
        return 2


def report(arguments):
    top, slice_module = arguments.top, arguments.slice
    sinks = {(session, corner): read_session(arguments.sessions, session, corner)
             for session in SESSIONS for corner in CORNERS}
    signal_slews = {corner: read_slews(arguments.sessions, "view", corner) for corner in CORNERS}

    # top sinks, flat
    groups = {}
    for corner in CORNERS:
        rows = sinks["flat", corner]
        groups["clk", corner] = select(rows, "register", top, "clk")
        groups["ctrl_clk", corner] = select(rows, "register", top, "ctrl_clk")
        groups["gates", corner] = select(rows, "clock_gate", top)
        groups["srams", corner] = select(rows, "sram", top)
    for corner in CORNERS:
        if not groups["clk", corner]:
            raise CheckError(f"flat {corner} session: no top clk register")
        if len(groups["clk", corner]) != len(groups["clk", CORNERS[0]]):
            raise CheckError("the corners count different top clk registers")
    stats = {key: statistics([row["arrival_ps"] for row in rows]) for key, rows in groups.items()}
    top_mean = {corner: stats["clk", corner]["mean"] for corner in CORNERS}

    # port registers, flat
    ports = {}
    for clock in PORT_CLOCKS:
        for corner in CORNERS:
            rows = [row for row in groups[clock, corner] if row["port"]]
            if not rows:
                raise CheckError(f"flat {corner} session: no top {clock} port register")
            ports[clock, corner] = port_skew(rows, stats[clock, corner]["mean"])
            if ports[clock, corner]["count"] != ports[clock, CORNERS[0]]["count"]:
                raise CheckError(f"the corners count different top {clock} port registers")
    port_misses = sorted(((abs(skew["offset"]), corner, clock) for (clock, corner), skew in ports.items()
                          if abs(skew["offset"]) > arguments.port_limit), reverse=True)

    # slews, top with the slice's view
    clock_slews = {}
    for corner in CORNERS:
        rows = select(sinks["view", corner], "register", top)
        if not rows:
            raise CheckError(f"view {corner} session: no top register")
        worst = max(rows, key=lambda row: row["slew_ps"])
        clock_slews[corner] = {"count": len(rows), "pin": worst["pin"], "slew": worst["slew_ps"]}
    clock_slew = clock_slews[CLOCK_SLEW_CORNER]
    clock_slew_failed = clock_slew["slew"] > arguments.clock_slew_limit
    worst_signals = {corner: max(rows, key=lambda row: row["slew_ps"]) for corner, rows in signal_slews.items()}
    signal_corner = max(CORNERS, key=lambda corner: worst_signals[corner]["slew_ps"])
    signal_slew = worst_signals[signal_corner]
    signal_misses = [corner for corner in CORNERS if worst_signals[corner]["slew_ps"] > arguments.signal_slew_limit]

    # slices
    instances = sorted({row["block"] for row in sinks["flat", "SS"] if row["block"] != top})
    if not instances:
        raise CheckError("flat SS session: no slice instance")
    slice_rows = []
    for corner in CORNERS:
        own = statistics([row["arrival_ps"] for row in select(sinks["slice", corner], "register", slice_module, "clk")])
        if own is None:
            raise CheckError(f"slice {corner} session: no register")
        pins = {row["pin"].split("/")[0]: row["arrival_ps"] for row in select(sinks["view", corner], "block_pin")}
        for instance in instances:
            registers = statistics([row["arrival_ps"] for row in
                                    select(sinks["flat", corner], "register", instance, "clk")])
            roots = [row["arrival_ps"] for row in select(sinks["flat", corner], "root", instance)]
            if registers is None or not roots or instance not in pins:
                raise CheckError(f"{corner}: {instance} lacks registers, a clock root or a pin arrival")
            composed = pins[instance] + own["mean"]
            slice_rows.append({"instance": instance, "corner": corner, "pin": pins[instance],
                               "root": sum(roots) / len(roots), "registers": registers, "own": own["mean"],
                               "composed": composed, "flat_offset": registers["mean"] - top_mean[corner],
                               "composed_offset": composed - top_mean[corner]})

    # placement
    lefs = read_lefs(arguments.lef)
    wanted_registers = {row["pin"].rsplit("/", 1)[0] for row in groups["clk", "SS"] + groups["ctrl_clk", "SS"]
                        + groups["gates", "SS"] + groups["srams", "SS"]}
    die, placed, pins = read_def(arguments.top_def,
                                 lambda name, cell: name in wanted_registers or cell == slice_module)
    missing = sorted(wanted_registers - placed.keys())
    if missing:
        raise CheckError(f"{arguments.top_def}: {len(missing)} sinks not placed, e.g. {missing[0]}")
    slice_size, _, slice_pins = read_def(arguments.slice_def, lambda name, cell: False)
    if "clk" not in pins or "clk" not in slice_pins:
        raise CheckError("no placed clk pin in the top or the slice DEF")

    def centre(instance):
        cell, x, y, orientation = placed[instance]
        if cell not in lefs:
            raise CheckError(f"no LEF for {cell}")
        width, height = lefs[cell]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    locations = {instance: centre(instance) for instance in wanted_registers}
    slice_places = {name: place for name, place in placed.items() if place[0] == slice_module}
    if sorted(slice_places) != instances:
        raise CheckError(f"the DEF places {sorted(slice_places)}, the flat run has {instances}")
    slice_pin_locations = {name: transform((x, y), orientation, slice_size, *slice_pins["clk"])
                           for name, (cell, x, y, orientation) in slice_places.items()}

    # hold buffers
    buffers = hold_buffers(arguments.top_netlist, top, arguments.slice_netlist, slice_module, lefs,
                           set(arguments.sram))

    # outputs
    os.makedirs(arguments.build, exist_ok=True)
    sinks_path = os.path.join(arguments.build, "sinks.csv")
    merged = {}
    for corner in CORNERS:
        for row in sinks["flat", corner] + select(sinks["view", corner], "block_pin"):
            key = (row["kind"], row["block"], row["pin"])
            entry = merged.setdefault(key, {"kind": row["kind"], "clock": row["clock"], "block": row["block"],
                                            "pin": row["pin"], "cell": row["cell"], "port": row["port"]})
            entry[corner] = row
    with open(sinks_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["kind", "clock", "block", "pin", "cell", "port", "x_um", "y_um"]
                        + [f"{corner}_{column}_ps" for corner in CORNERS for column in ("early", "late", "arrival")])
        for key in sorted(merged):
            entry = merged[key]
            instance = entry["pin"].rsplit("/", 1)[0]
            if entry["kind"] == "block_pin":
                x, y = slice_pin_locations[instance]
            elif instance in locations:
                x, y = locations[instance]
            else:
                x = y = None
            times = []
            for corner in CORNERS:
                if corner not in entry:
                    raise CheckError(f"{entry['pin']} is a sink at one corner only")
                times += [f"{entry[corner][column]:.2f}" for column in ("early_ps", "late_ps", "arrival_ps")]
            writer.writerow([entry["kind"], entry["clock"], entry["block"], entry["pin"], entry["cell"],
                             int(entry["port"]), "" if x is None else f"{x:.3f}", "" if y is None else f"{y:.3f}"] + times)

    buffers_path = os.path.join(arguments.build, "hold_buffers.csv")
    with open(buffers_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["buffer", "class", "also", "startpoint", "endpoints", "first_endpoint", "slice_pins"])
        for row in buffers:
            writer.writerow([row["buffer"], row["class"], " ".join(row["also"]), row["start"], row["ends"],
                             row["example_end"], " ".join(row["slice_groups"])])

    ss = stats["clk", "SS"]
    picture_path = os.path.join(arguments.build, "clock_tree.png")
    registers = [(*locations[row["pin"].rsplit("/", 1)[0]], row["arrival_ps"]) for row in groups["clk", "SS"]]
    slice_labels = {row["instance"]: f"PIN {row['pin']:.1f} PS" for row in slice_rows if row["corner"] == "SS"}
    slice_boxes = [(name, (x, y, *slice_size), slice_pin_locations[name], slice_labels[name])
                   for name, (cell, x, y, orientation) in sorted(slice_places.items())]
    macro_boxes = []
    for row in groups["srams", "SS"]:
        instance = row["pin"].rsplit("/", 1)[0]
        cell, x, y, orientation = placed[instance]
        macro_boxes.append((instance, (x, y, *lefs[cell]["size"])))
    picture.draw(picture_path, f"{top.upper()} CLK REGISTERS AT SS, {ss['count']} PINS, SPREAD {ss['spread']:.1f} PS",
                 die, slice_boxes, macro_boxes, pins["clk"], registers, ss["min"], ss["max"], ss["mean"])

    counts = Counter(row["class"] for row in buffers)
    overlaps = Counter(row["class"] for row in buffers if row["also"])
    slice_groups = Counter(group for row in buffers if row["class"] == "slice" for group in row["slice_groups"])

    spread_failed = ss["spread"] > arguments.limit
    lines = []
    lines.append(f"clock tree of {top}, flat, propagated, sign-off's parasitics, SDC derates")
    lines.append("")
    lines.append("Arrival is the mean of the early and late latency of the rising edge at the pin, counted from the")
    lines.append("clock's edge at the port, as the port budgets count it. The top's SPEF and each slice's SPEF on its")
    lines.append(f"instance are read with both netlists. Limit on the spread of the top's clk registers at SS: "
                 f"{arguments.limit:.1f} ps.")
    lines.append("")
    lines.append(f"{'sinks':<28} {'corner':<6} {'count':>5}  {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}")
    for label, key in (("top clk registers", "clk"), ("top ctrl_clk registers", "ctrl_clk"),
                       ("top clock gates (CLK)", "gates"), ("top SRAMs (clk)", "srams")):
        for corner in CORNERS:
            lines.append(f"{label:<28} {corner:<6} {format_stats(stats[key, corner])}")
    lines.append("")
    lines.append(f"{'clock gate or SRAM pin':<52} {'cell':<18} " + " ".join(f"{corner:>7}" for corner in CORNERS))
    for key in ("gates", "srams"):
        by_pin = {corner: {row["pin"]: row for row in groups[key, corner]} for corner in CORNERS}
        for row in sorted(groups[key, "SS"], key=lambda row: row["pin"]):
            lines.append(f"{row['pin']:<52} {row['cell']:<18} "
                         + " ".join(f"{by_pin[corner][row['pin']]['arrival_ps']:7.1f}" for corner in CORNERS))
    lines.append("")
    lines.append("Port registers. A top register is a port register when a timed path from an input port ends at")
    lines.append("it, or a path through combinational logic only leads from it to an output port with an output")
    lines.append("delay. Paths under set_max_delay (the reset pins) are left out, and clock ports and ports without")
    lines.append("a delay start none. The offset is the worst port register's arrival less the mean of all the top's")
    lines.append("registers of its clock at that corner, the mean that sign-off's port skew takes.")
    lines.append(f"Limit at every corner {arguments.port_limit:.1f} ps, target {arguments.port_target:.2f} ps.")
    lines.append(f"{'clock':<9} {'corner':<6} {'count':>5} {'mean':>7}  {'worst register':<44} {'offset':>7}")
    for clock in PORT_CLOCKS:
        for corner in CORNERS:
            skew = ports[clock, corner]
            mark = "  over the limit" if abs(skew["offset"]) > arguments.port_limit else ""
            lines.append(f"{clock:<9} {corner:<6} {skew['count']:5d} {skew['mean']:7.1f}  {skew['register']:<44} "
                         f"{skew['offset']:+7.1f}{mark}")
    lines.append("")
    lines.append("Slews, from the top with the slice's timing view at each corner. The clock slew is the worst rising")
    lines.append("or falling slew at the clock pins of the top's own registers of both clocks (clock gates, SRAMs and")
    lines.append(f"slice pins left out) and is held at {CLOCK_SLEW_CORNER}. The signal slew is the worst at any pin with a "
                 "max_transition")
    lines.append("limit, as the slew check counts them, so the slice view's pins, which carry none, are left out. It is")
    lines.append("held at every corner.")
    lines.append(f"Clock slew limit {arguments.clock_slew_limit:.1f} ps, target {arguments.clock_slew_target:.1f} ps. "
                 f"Signal slew limit {arguments.signal_slew_limit:.1f} ps, target {arguments.signal_slew_target:.1f} ps.")
    lines.append(f"{'slew':<7} {'corner':<6} {'pins':>6}  {'worst pin':<60} {'slew':>7}")
    for corner in CORNERS:
        slew = clock_slews[corner]
        mark = ""
        if corner == CLOCK_SLEW_CORNER and slew["slew"] > arguments.clock_slew_limit:
            mark = "  over the limit"
        lines.append(f"{'clock':<7} {corner:<6} {slew['count']:6d}  {slew['pin']:<60} {slew['slew']:7.2f}{mark}")
    for corner in CORNERS:
        worst = worst_signals[corner]
        mark = "  over the limit" if worst["slew_ps"] > arguments.signal_slew_limit else ""
        lines.append(f"{'signal':<7} {corner:<6} {len(signal_slews[corner]):6d}  {worst['pin']:<60} "
                     f"{worst['slew_ps']:7.2f}{mark}")
    lines.append("")
    lines.append("Slices. The pin arrival is taken from the top with the slice's timing view, as the hierarchical")
    lines.append("flow sees it. The flat figures are the first cells behind the pin (root) and the slice's registers.")
    lines.append("The composed mean is the pin arrival plus the slice's own mean register latency from its own run.")
    lines.append("Offsets are against the top's clk register mean at the same corner.")
    lines.append(f"{'instance':<9} {'corner':<6} {'pin':>7} {'root':>7} {'flat min':>8} {'flat mean':>9} "
                 f"{'flat max':>8} {'offset':>7} {'own':>7} {'composed':>8} {'offset':>7} {'flat-comp':>9}")
    for row in slice_rows:
        registers_stats = row["registers"]
        lines.append(f"{row['instance']:<9} {row['corner']:<6} {row['pin']:7.1f} {row['root']:7.1f} "
                     f"{registers_stats['min']:8.1f} {registers_stats['mean']:9.1f} {registers_stats['max']:8.1f} "
                     f"{row['flat_offset']:+7.1f} {row['own']:7.1f} {row['composed']:8.1f} "
                     f"{row['composed_offset']:+7.1f} {registers_stats['mean'] - row['composed']:+9.1f}")
    lines.append("")
    lines.append(f"Hold buffers: {len(buffers)} instances named hold* in the top's netlist. Each is traced forward")
    lines.append("through buffers and inverters to the first other pins it reaches (its endpoints), and back to the")
    lines.append("first other driver (its startpoint). It takes the first class that applies:")
    lines.append(f"{'class':<11} {'count':>5} {'also later':>10}  definition")
    for name, definition in CLASSES:
        lines.append(f"{name:<11} {counts.get(name, 0):5d} {overlaps.get(name, 0):10d}  {definition}")
    lines.append(f"{'total':<11} {len(buffers):5d}")
    lines.append("")
    strings = sum(1 for row in buffers if not row["after_hold"])
    shared = sum(1 for row in buffers if row["class"] == "scan" and row["shared"])
    lines.append(f"The buffers stand in {strings} strings (a hold buffer driven by another is part of its string).")
    lines.append(f"{shared} buffers of the scan class also reach pins other than a scan input.")
    if slice_groups:
        lines.append("")
        lines.append("slice class by slice pin (a buffer can reach several)")
        for group, count in sorted(slice_groups.items()):
            lines.append(f"  {group:<20} {count:5d}")
    lines.append("")
    lines.append(f"sinks        {sinks_path}")
    lines.append(f"hold buffers {buffers_path}")
    lines.append(f"picture      {picture_path}")
    lines.append("")
    ff = stats["clk", "FF"]
    summary = (f"clock_tree: top clk registers {ss['count']}, spread SS {ss['spread']:.1f} ps "
               f"(mean {ss['mean']:.1f}), FF {ff['spread']:.1f} ps (mean {ff['mean']:.1f})")
    offsets = " ".join(f"{row['instance']} {row['flat_offset']:+.1f}" for row in slice_rows if row["corner"] == "SS")
    offsets_ff = " ".join(f"{row['instance']} {row['flat_offset']:+.1f}" for row in slice_rows
                          if row["corner"] == "FF")
    hold_line = "clock_tree: hold buffers " + ", ".join(f"{name} {counts.get(name, 0)}" for name, _ in CLASSES)
    port_line = "clock_tree: port skew " + "; ".join(
        f"{clock} " + ", ".join(f"{corner} {abs(ports[clock, corner]['offset']):.1f}" for corner in CORNERS)
        + f" ps ({ports[clock, 'SS']['count']} registers, worst at SS {ports[clock, 'SS']['register']})"
        for clock in PORT_CLOCKS) + f", limit {arguments.port_limit:.1f} ps, target {arguments.port_target:.2f} ps"
    clock_target = "missed" if clock_slew["slew"] > arguments.clock_slew_target else "met"
    clock_slew_line = (f"clock_tree: clock slew {CLOCK_SLEW_CORNER} {clock_slew['slew']:.2f} ps at {clock_slew['pin']} "
                       f"({clock_slew['count']} registers), limit {arguments.clock_slew_limit:.1f} ps, target "
                       f"{arguments.clock_slew_target:.1f} ps {clock_target}")
    signal_target = "missed" if signal_slew["slew_ps"] > arguments.signal_slew_target else "met"
    signal_slew_line = ("clock_tree: signal slew "
                        + ", ".join(f"{corner} {worst_signals[corner]['slew_ps']:.2f}" for corner in CORNERS)
                        + f" ps, worst {signal_slew['pin']} at {signal_corner}, limit {arguments.signal_slew_limit:.1f} ps, "
                        f"target {arguments.signal_slew_target:.1f} ps {signal_target}")
    misses = []
    if spread_failed:
        misses.append(f"spread SS {ss['spread']:.1f} ps over the limit of {arguments.limit:.1f} ps")
    if port_misses:
        skew, corner, clock = port_misses[0]
        more = f" and {len(port_misses) - 1} more" if len(port_misses) > 1 else ""
        misses.append(f"port skew {corner} {clock} {skew:.1f} ps over the limit of {arguments.port_limit:.1f} ps{more}")
    if clock_slew_failed:
        misses.append(f"clock slew {CLOCK_SLEW_CORNER} {clock_slew['slew']:.2f} ps at {clock_slew['pin']} over the limit "
                      f"of {arguments.clock_slew_limit:.1f} ps")
    if signal_misses:
        more = f" and {len(signal_misses) - 1} more" if len(signal_misses) > 1 else ""
        misses.append(f"signal slew {signal_corner} {signal_slew['slew_ps']:.2f} ps at {signal_slew['pin']} over the "
                      f"limit of {arguments.signal_slew_limit:.1f} ps{more}")
    verdict = f"clock_tree: FAIL ({'; '.join(misses)})" if misses else "clock_tree: PASS"
    output = [summary, f"clock_tree: slice registers against the top mean, SS {offsets}",
              f"clock_tree: slice registers against the top mean, FF {offsets_ff}", port_line, clock_slew_line,
              signal_slew_line, hold_line,
              f"clock_tree: report {os.path.join(arguments.build, 'clock_tree.rpt')}, picture {picture_path}", verdict]
    with open(os.path.join(arguments.build, "clock_tree.rpt"), "w") as file:
        file.write("\n".join(lines + output) + "\n")
    print("\n".join(output))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
