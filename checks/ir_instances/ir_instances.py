#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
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

HERE = os.path.dirname(os.path.abspath(__file__))

# each openroad run of the flat model
FLAT_TIMEOUT_S = 45 * 60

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


def tcl_words(text):
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_script(path):
    # supply, instance power, feed points, layer resistances and database, as the run's solver was given them
    text = open(need(path)).read()
    keys = ("volts", "watts", "sources", "ohms", "odb")
    found = {key: re.search(rf"^set ::so::{key} (.*)$", text, re.M) for key in keys}
    if not all(found.values()):
        missing = ", ".join(key for key, match in found.items() if not match)
        raise CheckError(f"{path}: no {missing} found")
    supply = tcl_words(found["volts"].group(1))
    watts = tcl_words(found["watts"].group(1))
    ohms = tcl_words(found["ohms"].group(1))
    odb = tcl_words(found["odb"].group(1))
    try:
        if len(supply) != 1 or len(watts) % 2 or len(ohms) % 2 or len(odb) != 1:
            raise ValueError
        power = {display_name(name): float(value) for name, value in zip(watts[::2], watts[1::2])}
        resistances = {layer: float(value) for layer, value in zip(ohms[::2], ohms[1::2])}
        supply = float(supply[0])
    except ValueError:
        raise CheckError(f"{path}: unparsed supply, power or resistance list") from None
    boxes = [(layer, *(int(value) for value in box))
             for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                           found["sources"].group(1))]
    if not boxes:
        raise CheckError(f"{path}: no feed points found")
    if not power or not resistances:
        raise CheckError(f"{path}: empty power or resistance list")
    return {"supply": supply, "power": power, "sources": boxes, "ohms": resistances, "odb": odb[0]}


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


def same_worst(stem, nodes, log_worst):
    worst = nodes["drop_mv"].max()
    if abs(worst - log_worst) > max(WORST_TOLERANCE_MV, 0.006 * log_worst):
        raise CheckError(f"{stem}.voltage.csv: worst drop {worst:.3f} mV, but the log says {log_worst:.3f} mV")


class Level:
    def __init__(self, run, name):
        self.run = run
        self.name = name
        self.report, self.figures, self.ir_status = read_report(run)
        self.nets = {}
        for net in NETS:
            stem = os.path.join(run, "ir", net)
            script = read_script(stem + ".tcl")
            nodes = read_voltages(stem + ".voltage.csv", net)
            rail = 0.0 if net in GROUND_NETS else script["supply"]
            nodes["drop_mv"] = np.abs(rail - nodes["volts"]) * 1000
            worst = int(np.argmax(nodes["drop_mv"]))
            same_worst(stem, nodes, read_log_worst(stem + ".log"))
            self.nets[net] = script | {"nodes": nodes, "worst": worst}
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

        # the strip's own cells and SRAMs that draw current, as in the sign-off run
        own = np.isin(nodes["instance"], [name for name in power if name not in {macro["name"] for macro in slices}])
        if not own.any():
            raise CheckError(f"top {net}: no node of the top's own cells")
        top_drop, where, x, y = top.worst(net, own)
        rows.append({"net": net, "instance": "strip", "whole_pads": "", "power_mw": "", "top_mv": top_drop,
                     "slice_mv": 0.0, "sum_mv": top_drop, "where": f"{where} ({x:.3f}, {y:.3f})"})

    return rows


def same_slice(top, slice_level):
    top_inputs = top.report.get("inputs", {})
    slice_inputs = slice_level.report.get("inputs", {})
    for path in ("build/mlse_slice/6_final.gds", "build/mlse_slice/mlse_slice.lef"):
        if path in top_inputs and path in slice_inputs and top_inputs[path] != slice_inputs[path]:
            raise CheckError(f"the top's and the slice's runs read different {path}")


def digest(path):
    sha = hashlib.sha256()
    with open(need(path), "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def same_database(level, path):
    # the sign-off run records the digest of its database and solves a copy of it
    wanted = digest(path)
    recorded = {value for key, value in level.report.get("inputs", {}).items() if key.endswith(".odb")}
    for net in NETS:
        used = level.nets[net]["odb"]
        if wanted not in recorded and wanted != digest(used):
            raise CheckError(f"{path} is not the database that {level.name}'s {net} run read ({used})")


def same_resistances(top, slice_level):
    # the flat model takes the top's layer resistances for the slice's wiring as well
    for net in NETS:
        top_ohms, slice_ohms = top.nets[net]["ohms"], slice_level.nets[net]["ohms"]
        for layer in sorted(top_ohms.keys() & slice_ohms.keys()):
            if top_ohms[layer] != slice_ohms[layer]:
                raise CheckError(f"{net} runs: {layer} is {top_ohms[layer]} ohms at the top, "
                                 f"{slice_ohms[layer]} ohms in the slice")
        if unknown := sorted(slice_ohms.keys() - top_ohms.keys()):
            raise CheckError(f"{net} runs: no resistance at the top for {', '.join(unknown)}")


def leaf_count(def_path):
    with open(need(def_path)) as file:
        for line in file:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise CheckError(f"{def_path}: no COMPONENTS line")


def openroad(arguments, script, log, environment, threads):
    command = [arguments.openroad, "-no_init", "-threads", str(threads), "-exit", os.path.join(HERE, script)]
    file = open(log, "w")
    return subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT, env=os.environ | environment), file


def finish(process, file, log, started):
    try:
        status = process.wait(timeout=max(FLAT_TIMEOUT_S - (time.monotonic() - started), 1))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"{log}: openroad ran past {FLAT_TIMEOUT_S / 60:g} minutes") from None
    finally:
        file.close()
    text = open(log).read()
    if status:
        errors = [line for line in text.splitlines() if re.match(r"(\[ERROR|Error:)", line)]
        raise CheckError(f"{log}: openroad stopped with status {status}: {(errors or ['no error line'])[0]}")
    return text


def tcl_name(name):
    if re.search(r"[\s{}\\]", name):
        raise CheckError(f"instance name {name!r} cannot be written to the flat model's power list")
    return name


def flat_power(top, slice_level, net, slices):
    # the slice's cells share each instance's power from the top's run in the proportions of the slice's run
    top_power = top.nets[net]["power"]
    own = slice_level.nets[net]["power"]
    own_total = sum(own.values())
    if own_total <= 0:
        raise CheckError(f"{slice_level.name}: no power in the {net} run")
    watts = {}
    for name, value in top_power.items():
        if name in slices:
            continue
        if any(name.startswith(instance + "/") for instance in slices):
            raise CheckError(f"top instance {name} clashes with the names of a slice's cells")
        watts[name] = value
    for instance in slices:
        if instance not in top_power:
            raise CheckError(f"{instance}: no power given to the top's {net} run")
        scale = top_power[instance] / own_total
        for cell, value in own.items():
            watts[f"{instance}/{cell}"] = value * scale
    return watts


def write_inputs(path, net, script, watts):
    with open(path, "w") as file:
        file.write(f"set net_name {net}\n")
        file.write(f"set volts {script['supply']!r}\n")
        resistances = " ".join(f"{layer} {ohms!r}" for layer, ohms in script["ohms"].items())
        file.write(f"set resistances {{{resistances}}}\n")
        file.write("set sources {\n" + "".join(f"    {{{layer} {x1} {y1} {x2} {y2}}}\n"
                                               for layer, x1, y1, x2, y2 in script["sources"]) + "}\n")
        file.write("set watts {\n")
        for name, value in watts.items():
            file.write(f"    {tcl_name(name)} {value!r}\n")
        file.write("}\n")


def build_flat_model(arguments, folder, slices):
    model = os.path.join(folder, "flat.odb")
    log = os.path.join(folder, "model.log")
    environment = {"TOP_ODB": arguments.top_odb, "SLICE_ODB": arguments.slice_odb, "SLICE_MASTER": SLICE_MASTER,
                   "MACRO_LEFS": " ".join(arguments.slice_macro_lef), "FLAT_ODB": model}
    for path in (arguments.top_odb, arguments.slice_odb, *arguments.slice_macro_lef):
        need(path)
    expected = leaf_count(arguments.slice_def)
    started = time.monotonic()
    text = finish(*openroad(arguments, "flat_model.tcl", log, environment, arguments.threads), log, started)
    print(f"flat model: built in {time.monotonic() - started:.0f} s, {log}")

    inserted = {}
    pattern = r"^SLICE (\S+) (\w+) (-?\d+) (-?\d+) (-?\d+) (-?\d+) cells (\d+) of \d+$"
    for name, orient, *box, cells in re.findall(pattern, text, re.M):
        inserted[name] = {"orient": orient, "box": tuple(int(value) for value in box), "cells": int(cells), "pins": {}}
    for name, net, pins in re.findall(r"^INSERTED (\S+) (\w+) cells \d+ pins (\d+) ", text, re.M):
        if name in inserted:
            inserted[name]["pins"][net] = int(pins)
    if sorted(inserted) != sorted(slices):
        raise CheckError(f"{log}: slices {', '.join(sorted(inserted)) or 'none'} inserted, "
                         f"but the top's DEF places {', '.join(sorted(slices))}")
    for name, found in sorted(inserted.items()):
        if found["cells"] != expected:
            raise CheckError(f"{name}: {found['cells']} cells in the flat model, but the slice's DEF has {expected}")
        if sorted(found["pins"]) != sorted(NETS):
            raise CheckError(f"{log}: {name} lacks the supply pin counts")
    if "FLAT" not in text or not os.path.isfile(model):
        raise CheckError(f"{log}: no flat model written")
    return model, inserted


def read_solve_log(text, log, net, top, slices, watts):
    given = {group: float(value) for group, value in re.findall(r"^POWER (\S+) ([-+0-9.eE]+)$", text, re.M)}
    powered = re.search(r"^POWERED (\d+) of (\d+)$", text, re.M)
    total = re.search(r"^Total power\s*:\s*([-+0-9.eE]+) W", text, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*([-+0-9.eE]+) V", text, re.M)
    if not powered or not total or not worst or f"SOLVED {net}" not in text:
        raise CheckError(f"{log}: no finished IR report")
    if int(powered.group(1)) != len(watts) or int(powered.group(2)) != len(watts):
        raise CheckError(f"{log}: power given to {powered.group(1)} of {len(watts)} instances")
    if f"All shapes on net {net} are connected" not in text:
        raise CheckError(f"{log}: the solver found {net} shapes that connect to nothing")
    if re.search(r"PSM-007[123]\]", text):
        raise CheckError(f"{log}: the solver found no node under a feed box and made up its own")

    # power by slice instance and for the strip, as openroad set it
    strip = sum(value for name, value in top.nets[net]["power"].items() if name not in slices)
    for group, wanted in [(name, top.nets[net]["power"][name]) for name in slices] + [("strip", strip)]:
        if abs(given.get(group, 0.0) - wanted) > 1e-6 * wanted:
            raise CheckError(f"{log}: {group} given {given.get(group, 0.0) * 1000:.6f} mW, but the top's run "
                             f"gave it {wanted * 1000:.6f} mW")
    if abs(float(total.group(1)) - sum(watts.values())) > 0.01 * sum(watts.values()):
        raise CheckError(f"{log}: the solver counts {float(total.group(1)) * 1000:.3f} mW, "
                         f"but {sum(watts.values()) * 1000:.3f} mW was given")

    # feed boxes, as the flat model holds them
    sources = sorted((layer, *(int(value) for value in box))
                     for layer, *box in re.findall(r"^SOURCE (\w+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", text, re.M))
    if sources != sorted(top.nets[net]["sources"]):
        raise CheckError(f"{log}: {len(sources)} feed boxes in the flat model differ from the "
                         f"{len(top.nets[net]['sources'])} of the top's run")
    return float(worst.group(1)) * 1000


def solve_flat(arguments, folder, model, top, slice_level, slices):
    started = time.monotonic()
    running = {}
    for net in NETS:
        watts = flat_power(top, slice_level, net, slices)
        stem = os.path.join(folder, net)
        write_inputs(stem + ".inputs.tcl", net, top.nets[net], watts)
        for path in (stem + ".voltage.csv", stem + ".log"):
            if os.path.exists(path):
                os.remove(path)
        environment = {"FLAT_ODB": model, "INPUTS": stem + ".inputs.tcl", "STEM": stem}
        threads = max(arguments.threads // len(NETS), 1)
        running[net] = (openroad(arguments, "flat_ir.tcl", stem + ".log", environment, threads), watts)

    solutions = {}
    for net, ((process, file), watts) in running.items():
        stem = os.path.join(folder, net)
        text = finish(process, file, stem + ".log", started)
        log_worst = read_solve_log(text, stem + ".log", net, top, slices, watts)
        nodes = read_voltages(stem + ".voltage.csv", net)
        rail = 0.0 if net in GROUND_NETS else top.nets[net]["supply"]
        nodes["drop_mv"] = np.abs(rail - nodes["volts"]) * 1000
        same_worst(stem, nodes, log_worst)
        nodes["loaded"] = np.isin(nodes["instance"], list(watts))
        solutions[net] = nodes
    print(f"flat model: both rails solved in {time.monotonic() - started:.0f} s")
    return solutions


def flat_worst(nodes, selection):
    drops = np.where(selection, nodes["drop_mv"], -np.inf)
    index = int(np.argmax(drops))
    return drops[index], nodes["instance"][index], nodes["x"][index], nodes["y"][index]


def flat_rows(rows, solutions, top, slice_level, inserted, units):
    for net in NETS:
        nodes = solutions[net]
        prefixes = np.array([name.split("/", 1)[0] if name.split("/", 1)[0] in inserted else ""
                             for name in nodes["instance"]])
        own_rows = len(slice_level.nets[net]["nodes"]["instance"])
        top_rows = int((~np.isin(top.nets[net]["nodes"]["instance"], list(inserted))).sum())
        if (prefixes == "").sum() != top_rows:
            raise CheckError(f"{(prefixes == '').sum()} {net} nodes of the top's own instances in the flat solution, "
                             f"but {top_rows} in the top's run")
        for row in rows:
            if row["net"] != net:
                continue
            name = row["instance"]
            if name == "strip":
                selection = nodes["loaded"] & (prefixes == "")
            else:
                inside = prefixes == name
                if inside.sum() != own_rows or inserted[name]["pins"][net] != own_rows:
                    raise CheckError(f"{name}: {inside.sum()} {net} nodes in the flat solution and "
                                     f"{inserted[name]['pins'][net]} pins inserted, but the slice's own run "
                                     f"has {own_rows}")
                left, bottom, right, top_edge = (value / units for value in inserted[name]["box"])
                x, y = nodes["x"][inside], nodes["y"][inside]
                if ((x < left - 1e-3) | (x > right + 1e-3) | (y < bottom - 1e-3) | (y > top_edge + 1e-3)).any():
                    raise CheckError(f"{name}: {net} nodes of its cells lie outside the instance in the flat solution")
                selection = nodes["loaded"] & inside
            if not selection.any():
                raise CheckError(f"{name}: no loaded {net} node in the flat solution")
            drop, where, x, y = flat_worst(nodes, selection)
            row["flat_mv"] = drop
            row["flat_where"] = f"{where} ({x:.3f}, {y:.3f})"
            row["flat_xy"] = (x, y)

    for row in rows:
        row["scaled_mv"] = row["flat_mv"] * LOAD_SCALE
        row["scaled_pct"] = percent(row["scaled_mv"])
        row["sum_scaled_mv"] = row["sum_mv"] * LOAD_SCALE
        row["limit_mv"] = LIMIT_MV
        row["result"] = "PASS" if row["scaled_mv"] <= LIMIT_MV else "FAIL"


def print_strip(rows):
    for net in NETS:
        flat = next(row for row in rows if row["net"] == net and row["instance"] == "strip")
        print(f"{net} strip: flat {flat['flat_mv']:.3f} mV at {flat['flat_where']}; top run {flat['top_mv']:.3f} mV "
              f"at {flat['where']}; flat less top {flat['flat_mv'] - flat['top_mv']:+.3f} mV")


def inner_macros(inserted, slice_macros, units):
    # the slice's SRAMs in top coordinates, for the flat maps
    signs = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
    placed = []
    for name, found in sorted(inserted.items()):
        if found["orient"] not in signs:
            raise CheckError(f"{name}: orientation {found['orient']} is not handled")
        sx, sy = signs[found["orient"]]
        left, bottom, right, top = (value / units for value in found["box"])
        x0, y0 = (left if sx > 0 else right), (bottom if sy > 0 else top)
        for macro in slice_macros:
            x1, y1, x2, y2 = macro["box"]
            xs, ys = sorted((x0 + sx * x1, x0 + sx * x2)), sorted((y0 + sy * y1, y0 + sy * y2))
            placed.append({"name": f"{name}/{macro['name']}", "box": (xs[0], ys[0], xs[1], ys[1])})
    return placed


COLUMNS = ("net", "instance", "whole_pads", "power_mw", "flat_mv", "scaled_mv", "scaled_pct", "limit_mv", "result",
           "flat_where", "top_mv", "slice_mv", "sum_mv", "sum_scaled_mv", "where")


def print_table(rows):
    print(f"IR drop at {LOAD_SCALE} x peak power, limit 3% of {NOMINAL_V} V = {LIMIT_MV:.2f} mV, judged on the flat "
          f"solution; the two-level sum is given for comparison")
    for net in NETS:
        print()
        print(f"{net:<10} {'pads':>4} {'power mW':>9} {'flat mV':>8} {'x1.25 mV':>9} {'x1.25 %':>8} "
              f"{'sum x1.25 mV':>13} {'limit mV':>9}  result")
        for row in rows:
            if row["net"] != net:
                continue
            power = f"{row['power_mw']:.2f}" if row["power_mw"] != "" else "-"
            print(f"{row['instance']:<10} {row['whole_pads']!s:>4} {power:>9} {row['flat_mv']:8.3f} "
                  f"{row['scaled_mv']:9.3f} {row['scaled_pct']:8.3f} {row['sum_scaled_mv']:13.3f} "
                  f"{row['limit_mv']:9.2f}  {row['result']}")
    print()
    for net in NETS:
        for row in rows:
            if row["net"] == net:
                print(f"{net} {row['instance']}: flat worst at {row['flat_where']}; sum of {row['top_mv']:.3f} mV "
                      f"at {row['where']}")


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
    parser.add_argument("--slice-odb")
    parser.add_argument("--top-run")
    parser.add_argument("--top-limits")
    parser.add_argument("--top-def")
    parser.add_argument("--top-odb")
    parser.add_argument("--top-macro-lef", action="append", default=[])
    parser.add_argument("--slice-lef")
    parser.add_argument("--bumps")
    parser.add_argument("--settings")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.build, exist_ok=True)
        slice_level = Level(arguments.slice_run, "mlse_slice")
        slice_cells, slice_watts = read_instance_power(arguments.slice_run)
        slice_summary(slice_level, macro_parts(arguments.slice_limits, slice_cells, slice_watts))
        units, die, slice_macros = placed_macros(arguments.slice_def, arguments.slice_macro_lef)
        for net in NETS:
            for macro in slice_macros:
                macro_nodes(slice_level, net, macro)
            path = os.path.join(arguments.build, f"mlse_slice_{net}.png")
            ir_maps.level_map(path, slice_level, net, die, units, slice_macros)
            print(f"map: {path}")

        if not arguments.top_run:
            print("ir instances: slice only, no top run given")
            return 0

        for option in ("top_limits", "top_def", "top_odb", "slice_odb", "slice_lef", "bumps", "settings"):
            if not getattr(arguments, option):
                raise CheckError(f"--{option.replace('_', '-')} is needed with --top-run")
        top = Level(arguments.top_run, "parakeet_mlse")
        same_slice(top, slice_level)
        same_database(top, arguments.top_odb)
        same_database(slice_level, arguments.slice_odb)
        same_resistances(top, slice_level)
        top_cells, top_watts = read_instance_power(arguments.top_run)
        print(f"parakeet_mlse: {top.figures['power_mw']:.2f} mW at peak; sign-off ir {top.ir_status}")
        print_parts(macro_parts(arguments.top_limits, top_cells, top_watts))
        units, die, macros = placed_macros(arguments.top_def, arguments.top_macro_lef + [arguments.slice_lef])
        pads = read_bumps(arguments.bumps)
        pad = read_pad_size(arguments.settings)
        rows = instance_rows(top, slice_level, macros, pads, pad, units)

        # the flat model: the top with each slice instance's cells and wiring in place of its abstract
        folder = os.path.join(arguments.build, "flat")
        os.makedirs(folder, exist_ok=True)
        slices = [macro["name"] for macro in macros if macro["master"] == SLICE_MASTER]
        model, inserted = build_flat_model(arguments, folder, slices)
        solutions = solve_flat(arguments, folder, model, top, slice_level, slices)
        flat_rows(rows, solutions, top, slice_level, inserted, units)

        print()
        print_table(rows)
        print()
        print_strip(rows)
        table = os.path.join(arguments.build, "ir_instances.csv")
        write_table(table, rows)
        print(f"table: {table}")
        for net in NETS:
            path = os.path.join(arguments.build, f"parakeet_mlse_{net}.png")
            ir_maps.level_map(path, top, net, die, units, macros, pads, pad)
            print(f"map: {path}")
            path = os.path.join(arguments.build, f"flat_{net}.png")
            ir_maps.flat_map(path, net, solutions[net], die, macros + inner_macros(inserted, slice_macros, units),
                             rows, pads, pad)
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
