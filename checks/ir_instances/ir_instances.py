#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import sys
import tomllib

import numpy as np

import ir_maps

NETS = ("VDD", "VSS")
GROUND_NETS = {"VSS"}
VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
SLICE_MASTER = "mlse_slice"

# 3% of 0.7 V at 1.25 times peak power; the runs are at peak power
NOMINAL_V = 0.7
LIMIT_MV = 0.03 * NOMINAL_V * 1000
LOAD_SCALE = 1.25

# the log and report.json round the worst drop; beyond this the voltage file was misread
WORST_TOLERANCE_MV = 0.02


class CheckError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    return path


def display_name(name):
    return name.replace("\\", "")


def read_voltages(path, net):
    need(path)
    names, x, y, volts = [], [], [], []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path}: empty file")
        header = [field.strip() for field in header]
        for column in VOLTAGE_COLUMNS:
            if column not in header:
                raise CheckError(f"{path}: missing column '{column}'")
        index = [header.index(column) for column in VOLTAGE_COLUMNS]
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise CheckError(f"{path}:{line_number}: unparsed line, {len(row)} fields under "
                                 f"{len(header)} columns")
            instance, _, _, x_text, y_text, volt_text = (row[i].strip() for i in index)
            try:
                values = float(x_text), float(y_text), float(volt_text)
            except ValueError:
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}") from None
            if not instance or not all(np.isfinite(values)):
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}")
            names.append(display_name(instance))
            x.append(values[0])
            y.append(values[1])
            volts.append(values[2])
    if not names:
        raise CheckError(f"{path}: no {net} nodes")
    return {"instance": np.array(names), "x": np.array(x), "y": np.array(y), "volts": np.array(volts)}


def read_script(path):
    # supply, instance power and feed points, as the run's solver was given them
    text = open(need(path)).read()
    supply = re.search(r'^set ::so::volts "([-+0-9.eE]+)"$', text, re.M)
    watts = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    sources = re.search(r'^set ::so::sources \[list (.*)\]$', text, re.M)
    if not supply or not watts or not sources:
        raise CheckError(f"{path}: no supply, power or feed points found")
    power = {display_name(name): float(value)
             for name, value in re.findall(r'"((?:[^"\\]|\\.)*)" "([-+0-9.eE]+)"', watts.group(1))}
    boxes = [(layer, *(int(value) for value in box))
             for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                           sources.group(1))]
    if not boxes:
        raise CheckError(f"{path}: no feed points found")
    return float(supply.group(1)), power, boxes


def read_log_worst(path):
    text = open(need(path)).read()
    worst = re.search(r"^Worstcase IR drop\s*:\s*([-+0-9.eE]+) V", text, re.M)
    if not worst or "SCRIPT FINISHED" not in text:
        raise CheckError(f"{path}: no finished IR report")
    return float(worst.group(1)) * 1000


def read_report(run):
    path = need(os.path.join(run, "report.json"))
    try:
        report = json.load(open(path))
        figures = report["figures"]
        ir = report["checks"]["ir"]
        values = {key: float(figures[key]) for key in ("power_mw", "ir_drop_mv", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: unreadable ({error})") from None
    return report, values, ir.get("status", "unknown")


def read_instance_power(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    cells, watts = {}, {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None) or []
        for column in ("instance", "cell", "total_w"):
            if column not in header:
                raise CheckError(f"{path}: missing column '{column}'")
        name_index, cell_index, total_index = (header.index(c) for c in ("instance", "cell", "total_w"))
        for line_number, row in enumerate(reader, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                watts[display_name(row[name_index])] = float(row[total_index])
            except ValueError:
                raise CheckError(f"{path}:{line_number}: unparsed line") from None
            cells[display_name(row[name_index])] = row[cell_index]
    return cells, watts


def read_def_header(path):
    units = die = None
    with open(need(path)) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA line")
    return units, tuple(value / units for value in die)


def read_def_instances(path, masters):
    units, die = read_def_header(path)
    found = []
    with open(path) as file:
        inside = False
        statement = ""
        for line in file:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) > 2 and fields[0] == "-" and fields[2] in masters:
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
                if not match:
                    raise CheckError(f"{path}: {fields[1]} is not placed")
                found.append((display_name(fields[1]), fields[2], int(match.group(1)) / units,
                              int(match.group(2)) / units, match.group(3)))
    for master in masters:
        if not any(instance[1] == master for instance in found):
            raise CheckError(f"{path}: no instance of {master}")
    return units, die, sorted(found)


def read_lef_macros(path):
    macros = {}
    macro = pin = None
    for line in open(need(path)):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO" and len(fields) == 2:
            macro = fields[1]
            macros[macro] = {"size": None, "pins": {net: [] for net in NETS}}
        elif macro is None:
            continue
        elif fields[:2] == ["END", macro]:
            macro = None
        elif fields[0] == "SIZE":
            macros[macro]["size"] = float(fields[1]), float(fields[3])
        elif fields[0] == "PIN":
            pin = fields[1] if fields[1] in NETS else None
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif pin and fields[0] == "RECT":
            macros[macro]["pins"][pin].append(tuple(float(value) for value in fields[1:5]))
    if not macros:
        raise CheckError(f"{path}: no MACRO")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"{path}: {name} has no SIZE")
        for net, rectangles in macro["pins"].items():
            if not rectangles:
                raise CheckError(f"{path}: {name} has no {net} pin shapes")
    return macros


def read_lefs(paths):
    macros = {}
    for path in paths:
        macros.update(read_lef_macros(path))
    return macros


def place(rectangle, origin, orientation, size):
    # DEF puts the lower left corner of the turned box at the origin
    width, height = size
    left, bottom, right, top = rectangle
    corners = [(left, bottom), (right, top)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    if orientation not in turns:
        raise CheckError(f"unknown orientation {orientation}")
    moved = [turns[orientation](x, y) for x, y in corners]
    xs = sorted(x + origin[0] for x, _ in moved)
    ys = sorted(y + origin[1] for _, y in moved)
    return xs[0], ys[0], xs[1], ys[1]


def read_bumps(path):
    pads = []
    with open(need(path), newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["net", "x_um", "y_um"]:
            raise CheckError(f"{path}: expected the columns net,x_um,y_um, found {header}")
        for line_number, row in enumerate(reader, 2):
            try:
                if len(row) != 3 or row[0] not in NETS:
                    raise ValueError
                pads.append((row[0], float(row[1]), float(row[2])))
            except ValueError:
                raise CheckError(f"{path}:{line_number}: unparsed line: {','.join(row)}") from None
    if not pads:
        raise CheckError(f"{path}: no bump pads")
    return pads


def read_pad_size(path):
    match = re.search(r"^set bump_pad\s+([0-9.]+)\s*$", open(need(path)).read(), re.M)
    if not match:
        raise CheckError(f"{path}: no bump_pad setting")
    return float(match.group(1))


def macro_parts(limits_path, cells, watts):
    # the sign-off run adds power.macro_mw to each SRAM's Liberty power
    try:
        added = tomllib.load(open(need(limits_path), "rb")).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{limits_path}: {error}") from None
    parts = []
    for macro, milliwatts in sorted(added.items()):
        names = [name for name, cell in cells.items() if cell == macro]
        liberty = sum(watts[name] for name in names) * 1000
        parts.append((macro, len(names), liberty, milliwatts * len(names)))
    return parts


class Level:
    def __init__(self, run, name):
        self.run = run
        self.name = name
        self.report, self.figures, self.ir_status = read_report(run)
        self.nets = {}
        for net in NETS:
            stem = os.path.join(run, "ir", net)
            supply, power, sources = read_script(stem + ".tcl")
            nodes = read_voltages(stem + ".voltage.csv", net)
            rail = 0.0 if net in GROUND_NETS else supply
            nodes["drop_mv"] = np.abs(rail - nodes["volts"]) * 1000
            worst = int(np.argmax(nodes["drop_mv"]))
            log_worst = read_log_worst(stem + ".log")
            if abs(nodes["drop_mv"][worst] - log_worst) > max(WORST_TOLERANCE_MV, 0.006 * log_worst):
                raise CheckError(f"{stem}.voltage.csv: worst drop {nodes['drop_mv'][worst]:.3f} mV, "
                                 f"but the log says {log_worst:.3f} mV")
            self.nets[net] = {"nodes": nodes, "power": power, "sources": sources, "supply": supply, "worst": worst}
        worst = max(self.nets[net]["nodes"]["drop_mv"][self.nets[net]["worst"]] for net in NETS)
        if abs(worst - self.figures["ir_drop_mv"]) > WORST_TOLERANCE_MV:
            raise CheckError(f"{run}/report.json: ir_drop_mv {self.figures['ir_drop_mv']:.3f}, "
                             f"but the voltage files give {worst:.3f} mV")

    def worst(self, net, selection=None):
        nodes = self.nets[net]["nodes"]
        drops = nodes["drop_mv"] if selection is None else np.where(selection, nodes["drop_mv"], -np.inf)
        index = int(np.argmax(drops))
        return drops[index], nodes["instance"][index], nodes["x"][index], nodes["y"][index]


def percent(millivolts):
    return 100 * millivolts / (NOMINAL_V * 1000)


def print_parts(parts):
    for macro, count, liberty, added in parts:
        print(f"  {macro}: {count} x, {liberty + added:.2f} mW, of which {liberty:.2f} mW from the Liberty view "
              f"and {added:.2f} mW from power.macro_mw")


def slice_summary(level, parts):
    print(f"{level.name}: {level.figures['power_mw']:.2f} mW at peak, "
          f"SRAMs {level.figures['macro_power_mw']:.2f} mW; sign-off ir {level.ir_status}")
    print_parts(parts)
    for net in NETS:
        drop, where, x, y = level.worst(net)
        print(f"  {net}: {drop:.3f} mV ({percent(drop):.3f}%) at {where} ({x:.3f}, {y:.3f}); "
              f"{LOAD_SCALE} x: {drop * LOAD_SCALE:.3f} mV, "
              f"fed at {len(level.nets[net]['sources'])} points")


def placed_macros(def_path, lef_paths):
    macros = read_lefs(lef_paths)
    units, die, instances = read_def_instances(def_path, macros)
    placed = []
    for name, master, x0, y0, orientation in instances:
        size = macros[master]["size"]
        placed.append({"name": name, "master": master, "box": place((0, 0, *size), (x0, y0), orientation, size),
                       "pins": {net: [place(shape, (x0, y0), orientation, size)
                                      for shape in macros[master]["pins"][net]] for net in NETS}})
    return units, die, placed


def whole_pads(pads, pad, box, net):
    half = pad / 2
    left, bottom, right, top = box
    return sum(1 for pad_net, x, y in pads if pad_net == net and x - half >= left and x + half <= right
               and y - half >= bottom and y + half <= top)


def on_shapes(x, y, shapes, margin=1e-3):
    return any(left - margin <= x <= right + margin and bottom - margin <= y <= top + margin
               for left, bottom, right, top in shapes)


def macro_nodes(level, net, macro):
    nodes = level.nets[net]["nodes"]
    selected = nodes["instance"] == macro["name"]
    if not selected.any():
        raise CheckError(f"{macro['name']}: no {net} node in {level.name}'s voltage file")

    # the solver ties a macro's pins together at one node, which lies within the macro, though not always
    # on one of its pins
    for x, y in zip(nodes["x"][selected], nodes["y"][selected]):
        if not on_shapes(x, y, [macro["box"]]):
            raise CheckError(f"{macro['name']}: {level.name}'s {net} node at ({x:.3f}, {y:.3f}) lies outside "
                             f"the macro")
    return selected


def check_feeds(top, net, pads, pad, units):
    half = pad / 2
    for layer, *box in top.nets[net]["sources"]:
        left, bottom, right, top_edge = (value / units for value in box)
        if not any(pad_net == net and left < x + half and right > x - half and bottom < y + half
                   and top_edge > y - half for pad_net, x, y in pads):
            raise CheckError(f"top {net}: feed point on {layer} at ({(left + right) / 2:.3f}, "
                             f"{(bottom + top_edge) / 2:.3f}) is under no {net} bump pad")


def instance_rows(top, slice_level, macros, pads, pad, units):
    slices = [macro for macro in macros if macro["master"] == SLICE_MASTER]
    rows = []
    for net in NETS:
        nodes = top.nets[net]["nodes"]
        power = top.nets[net]["power"]
        check_feeds(top, net, pads, pad, units)
        slice_drop, slice_where, slice_x, slice_y = slice_level.worst(net)
        for macro in macros:
            macro_nodes(top, net, macro)

        for macro in slices:
            name = macro["name"]
            if name not in power:
                raise CheckError(f"{name}: no power given to the top's {net} run")
            injected = power[name] * 1000
            if injected < slice_level.figures["power_mw"] * (1 - 1e-6):
                raise CheckError(f"{name}: the top's {net} run draws {injected:.3f} mW, below the slice's own "
                                 f"{slice_level.figures['power_mw']:.3f} mW")
            top_drop, _, x, y = top.worst(net, nodes["instance"] == name)
            total = top_drop + slice_drop
            rows.append({"net": net, "instance": name, "whole_pads": whole_pads(pads, pad, macro["box"], net),
                         "power_mw": injected, "top_mv": top_drop, "slice_mv": slice_drop, "sum_mv": total,
                         "where": f"{name} ({x:.3f}, {y:.3f}); slice {slice_where} ({slice_x:.3f}, {slice_y:.3f})"})

        # the strip's own cells and SRAMs
        own = ~np.isin(nodes["instance"], [macro["name"] for macro in slices])
        if not own.any():
            raise CheckError(f"top {net}: no node of the top's own cells")
        top_drop, where, x, y = top.worst(net, own)
        rows.append({"net": net, "instance": "strip", "whole_pads": "", "power_mw": "", "top_mv": top_drop,
                     "slice_mv": 0.0, "sum_mv": top_drop, "where": f"{where} ({x:.3f}, {y:.3f})"})

    for row in rows:
        row["scaled_mv"] = row["sum_mv"] * LOAD_SCALE
        row["scaled_pct"] = percent(row["scaled_mv"])
        row["limit_mv"] = LIMIT_MV
        row["result"] = "PASS" if row["scaled_mv"] <= LIMIT_MV else "FAIL"
    return rows


def same_slice(top, slice_level):
    top_inputs = top.report.get("inputs", {})
    slice_inputs = slice_level.report.get("inputs", {})
    for path in ("build/mlse_slice/6_final.gds", "build/mlse_slice/mlse_slice.lef"):
        if path in top_inputs and path in slice_inputs and top_inputs[path] != slice_inputs[path]:
            raise CheckError(f"the top's and the slice's runs read different {path}")


COLUMNS = ("net", "instance", "whole_pads", "power_mw", "top_mv", "slice_mv", "sum_mv", "scaled_mv", "scaled_pct",
           "limit_mv", "result", "where")


def print_table(rows):
    print(f"IR drop at {LOAD_SCALE} x peak power, limit 3% of {NOMINAL_V} V = {LIMIT_MV:.2f} mV")
    for net in NETS:
        print()
        print(f"{net:<10} {'pads':>4} {'power mW':>9} {'top mV':>8} {'slice mV':>9} {'sum mV':>8} "
              f"{'x1.25 mV':>9} {'x1.25 %':>8} {'limit mV':>9}  result")
        for row in rows:
            if row["net"] != net:
                continue
            power = f"{row['power_mw']:.2f}" if row["power_mw"] != "" else "-"
            print(f"{row['instance']:<10} {row['whole_pads']!s:>4} {power:>9} {row['top_mv']:8.3f} "
                  f"{row['slice_mv']:9.3f} {row['sum_mv']:8.3f} {row['scaled_mv']:9.3f} {row['scaled_pct']:8.3f} "
                  f"{row['limit_mv']:9.2f}  {row['result']}")
    print()
    for net in NETS:
        for row in rows:
            if row["net"] == net:
                print(f"{net} {row['instance']}: worst at {row['where']}")


def write_table(path, rows):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([f"{row[c]:.3f}" if isinstance(row[c], float) else row[c] for c in COLUMNS])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-macro-lef", action="append", default=[])
    parser.add_argument("--top-run")
    parser.add_argument("--top-limits")
    parser.add_argument("--top-def")
    parser.add_argument("--top-macro-lef", action="append", default=[])
    parser.add_argument("--slice-lef")
    parser.add_argument("--bumps")
    parser.add_argument("--settings")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.build, exist_ok=True)
        slice_level = Level(arguments.slice_run, "mlse_slice")
        slice_cells, slice_watts = read_instance_power(arguments.slice_run)
        slice_summary(slice_level, macro_parts(arguments.slice_limits, slice_cells, slice_watts))
        units, die, macros = placed_macros(arguments.slice_def, arguments.slice_macro_lef)
        for net in NETS:
            for macro in macros:
                macro_nodes(slice_level, net, macro)
            path = os.path.join(arguments.build, f"mlse_slice_{net}.png")
            ir_maps.level_map(path, slice_level, net, die, units, macros)
            print(f"map: {path}")

        if not arguments.top_run:
            print("ir instances: slice only, no top run given")
            return 0

        for option in ("top_limits", "top_def", "slice_lef", "bumps", "settings"):
            if not getattr(arguments, option):
                raise CheckError(f"--{option.replace('_', '-')} is needed with --top-run")
        top = Level(arguments.top_run, "parakeet_mlse")
        same_slice(top, slice_level)
        top_cells, top_watts = read_instance_power(arguments.top_run)
        print(f"parakeet_mlse: {top.figures['power_mw']:.2f} mW at peak; sign-off ir {top.ir_status}")
        print_parts(macro_parts(arguments.top_limits, top_cells, top_watts))
        units, die, macros = placed_macros(arguments.top_def, arguments.top_macro_lef + [arguments.slice_lef])
        pads = read_bumps(arguments.bumps)
        pad = read_pad_size(arguments.settings)
        rows = instance_rows(top, slice_level, macros, pads, pad, units)
        print()
        print_table(rows)
        table = os.path.join(arguments.build, "ir_instances.csv")
        write_table(table, rows)
        print(f"table: {table}")
        for net in NETS:
            path = os.path.join(arguments.build, f"parakeet_mlse_{net}.png")
            ir_maps.level_map(path, top, net, die, units, macros, pads, pad)
            print(f"map: {path}")
    except (CheckError, OSError) as error:
        print(f"ir instances: error: {error}")
        return 2

    failures = sum(row["result"] == "FAIL" for row in rows)
    if failures:
        print(f"ir instances: FAIL, {failures} rows over {LIMIT_MV:.2f} mV")
        return 1
    print(f"ir instances: PASS, every slice instance and the strip within {LIMIT_MV:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
