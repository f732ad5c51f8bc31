#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import sys

import ir_instances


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
    parser.add_argument("case", choices=("column", "unparsed", "missing", "instance", "scale"))
    parser.add_argument("--run", required=True)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--column", default="Voltage")
    parser.add_argument("--instance", default="u_slice2")
    parser.add_argument("--factor", type=float, default=3.0)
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

        # the run as it would read at a higher load: every drop on the rail, the log's worst and
        # report.json's ir_drop_mv scaled alike, so that only the limit can fail
        else:
            log = os.path.join("ir", f"{net}.log")
            link_run(arguments.run, arguments.copy, {voltages, log, "report.json"})
            rail = 0.0 if net in ir_instances.GROUND_NETS else float(
                re.search(r'^set ::so::volts "([-+0-9.eE]+)"$',
                          open(os.path.join(arguments.run, "ir", f"{net}.tcl")).read(), re.M).group(1))

            def change(rows):
                index = rows[0].index("Voltage")
                for row in rows[1:]:
                    row[index] = f"{rail - (rail - float(row[index])) * arguments.factor:.6f}"
                return rows
            rewrite_voltages(arguments.run, arguments.copy, net, change)

            text = open(os.path.join(arguments.run, log)).read()
            worst = float(re.search(r"^Worstcase IR drop\s*:\s*([-+0-9.eE]+) V", text, re.M).group(1))
            text = re.sub(r"^(Worstcase IR drop\s*:\s*)[-+0-9.eE]+ V", f"\\g<1>{worst * arguments.factor:.2e} V",
                          text, flags=re.M)
            open(os.path.join(arguments.copy, log), "w").write(text)

            report = json.load(open(os.path.join(arguments.run, "report.json")))
            worst = []
            for each in ir_instances.NETS:
                nodes = ir_instances.read_voltages(os.path.join(arguments.copy, "ir", f"{each}.voltage.csv"), each)
                each_rail = 0.0 if each in ir_instances.GROUND_NETS else rail
                worst.append(float(abs(each_rail - nodes["volts"]).max()) * 1000)
            report["figures"]["ir_drop_mv"] = max(worst)
            json.dump(report, open(os.path.join(arguments.copy, "report.json"), "w"))
    except (ir_instances.CheckError, OSError, ValueError, AttributeError) as error:
        print(f"bad inputs: error: {error}")
        return 2
    print(f"bad inputs: {arguments.case} copy of {arguments.run} in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
