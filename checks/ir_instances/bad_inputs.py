#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

import ir_instances

HERE = os.path.dirname(os.path.abspath(__file__))


def link_run(run, copy, changed):
    # every file of the run is linked into the copy, except the one that is rewritten
    if not os.path.isfile(os.path.join(run, "report.json")):
        raise ir_instances.CheckError(f"missing file {os.path.join(run, 'report.json')}")
    shutil.rmtree(copy, ignore_errors=True)
    for folder, _, files in os.walk(run):
        target = os.path.join(copy, os.path.relpath(folder, run))
        os.makedirs(target, exist_ok=True)
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), run)
            if relative not in changed:
                os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(target, name))


def rewrite_voltages(run, copy, net, change):
    source = ir_instances.need(os.path.join(run, "ir", f"{net}.voltage.csv"))
    with open(source, newline="") as file:
        rows = list(csv.reader(file))
    with open(os.path.join(copy, "ir", f"{net}.voltage.csv"), "w", newline="") as file:
        csv.writer(file).writerows(change(rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=("column", "unparsed", "missing", "instance", "load", "cells"))
    parser.add_argument("--run", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--column", default="Voltage")
    parser.add_argument("--instance", default="u_slice2")
    parser.add_argument("--factor", type=float, default=3.0)
    parser.add_argument("--odb")
    parser.add_argument("--count", type=int, default=100)
    arguments = parser.parse_args()
    net = arguments.net
    voltages = os.path.join("ir", f"{net}.voltage.csv")

    try:
        if arguments.case == "column":
            link_run(arguments.run, arguments.copy, {voltages})

            def change(rows):
                index = rows[0].index(arguments.column)
                return [row[:index] + row[index + 1:] for row in rows]
            rewrite_voltages(arguments.run, arguments.copy, net, change)

        elif arguments.case == "unparsed":
            link_run(arguments.run, arguments.copy, {voltages})

            def change(rows):
                middle = len(rows) // 2
                rows[middle] = rows[middle][:-1] + ["0.69x"]
                return rows
            rewrite_voltages(arguments.run, arguments.copy, net, change)

        elif arguments.case == "missing":
            link_run(arguments.run, arguments.copy, {voltages})

        elif arguments.case == "instance":
            link_run(arguments.run, arguments.copy, {voltages})

            def change(rows):
                kept = [row for row in rows if row[0] != arguments.instance]
                if len(kept) == len(rows):
                    raise ir_instances.CheckError(f"{arguments.instance} has no row to remove")
                return kept
            rewrite_voltages(arguments.run, arguments.copy, net, change)

        # the top's run as it would have been given a higher load, with its own solution left as it was
        elif arguments.case == "load":
            script = os.path.join("ir", f"{net}.tcl")
            link_run(arguments.run, arguments.copy, {script})
            text = open(os.path.join(arguments.run, script)).read()

            def scale(match):
                return f'{match.group(1)} "{float(match.group(2)) * arguments.factor!r}"'
            line = re.search(r"^set ::so::watts .*$", text, re.M)
            if not line:
                raise ir_instances.CheckError(f"{arguments.run}/{script}: no power list")
            scaled = re.sub(r'("(?:[^"\\]|\\.)*") "([-+0-9.eE]+)"', scale, line.group(0))
            open(os.path.join(arguments.copy, script), "w").write(text.replace(line.group(0), scaled))

        # the slice's database less some cells, named by the run's scripts as the one that it read
        else:
            scripts = {os.path.join("ir", f"{each}.tcl") for each in ir_instances.NETS}
            link_run(arguments.run, arguments.copy, scripts)
            odb = os.path.abspath(os.path.join(arguments.copy, "mlse_slice.odb"))
            log = os.path.join(arguments.copy, "remove_cells.log")
            environment = os.environ | {"SOURCE_ODB": ir_instances.need(arguments.odb), "COPY_ODB": odb,
                                        "COUNT": str(arguments.count)}
            with open(log, "w") as file:
                status = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(HERE, "remove_cells.tcl")],
                                        stdout=file, stderr=subprocess.STDOUT, env=environment).returncode
            if status or not os.path.isfile(odb):
                raise ir_instances.CheckError(f"{log}: openroad stopped with status {status}")
            for script in scripts:
                text = open(os.path.join(arguments.run, script)).read()
                text, count = re.subn(r"^set ::so::odb .*$", f'set ::so::odb "{odb}"', text, flags=re.M)
                if count != 1:
                    raise ir_instances.CheckError(f"{arguments.run}/{script}: no database named")
                open(os.path.join(arguments.copy, script), "w").write(text)
    except (ir_instances.CheckError, OSError, ValueError, AttributeError) as error:
        print(f"bad inputs: error: {error}")
        return 2
    print(f"bad inputs: {arguments.case} copy of {arguments.run} in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
