#!/usr/bin/env python3
"""Scan shift simulation of gate-level netlists through every scan chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = os.path.join(HERE, "scan_flush_tb.sv")

HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
FLOP = re.compile(r"(\d+) (\d+) (\S+) ([01])")
MODULE = re.compile(r"\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*[(;]")
PORT = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(-?\d+):(-?\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL_TYPE = re.compile(r"^(\s*)([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)(?=\s)")
CELL_NAME = re.compile(r"([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# flop outputs are delayed by this much so that gated and ungated registers sample before any QN moves
CLOCK_TO_OUTPUT_NS = 0.1


class CheckError(Exception):
    pass


def escape(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_chains(path, instance, offset):
    if not os.path.isfile(path):
        raise CheckError(f"missing chain file {path}")
    chains = []
    current = None
    names = set()

    def close(chain):
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['number']} lists {len(chain['flops'])} flops, "
                             f"header says {chain['length']}")

    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            header = HEADER.fullmatch(text)
            flop = FLOP.fullmatch(text)
            if header:
                number, port_in, port_out, length = (int(field) for field in header.groups())
                if not number == port_in == port_out:
                    raise CheckError(f"{path}:{line_number}: chain {number} on scan_in[{port_in}] "
                                     f"and scan_out[{port_out}]")
                if length < 1:
                    raise CheckError(f"{path}:{line_number}: chain {number} is empty")
                if any(chain["number"] == number for chain in chains):
                    raise CheckError(f"{path}:{line_number}: chain {number} given twice")
                if current:
                    close(current)
                current = {"number": number, "port": number + offset, "length": length, "flops": [],
                           "instance": instance, "file": path}
                chains.append(current)
            elif flop:
                number, position, name, parity = flop.groups()
                number, position, parity = int(number), int(position), int(parity)
                if current is None or number != current["number"]:
                    raise CheckError(f"{path}:{line_number}: flop line outside its chain")
                if position != len(current["flops"]):
                    raise CheckError(f"{path}:{line_number}: position {position}, "
                                     f"expected {len(current['flops'])}")
                if parity != position % 2:
                    raise CheckError(f"{path}:{line_number}: parity {parity} at position {position}")
                if name in names:
                    raise CheckError(f"{path}:{line_number}: flop {name} on two chain positions")
                names.add(name)
                current["flops"].append(name)
            else:
                raise CheckError(f"{path}:{line_number}: unparsed line: {text}")
    if current is None:
        raise CheckError(f"{path}: no chain")
    close(current)
    return chains


def read_modules(paths, what):
    """Module name -> {ports: {name: (direction, msb, lsb)}, instances: {name: type}, file}."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing {what} {path}")
        current = None
        with open(path, errors="replace") as file:
            for line in file:
                if current is None:
                    found = MODULE.match(line)
                    if found:
                        name = unescape(found.group(1))
                        if name in modules:
                            raise CheckError(f"module {name} in {modules[name]['file']} and {path}")
                        current = {"ports": {}, "instances": {}, "file": path}
                        modules[name] = current
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                port = PORT.match(line)
                if port:
                    direction, msb, lsb, name = port.groups()
                    current["ports"][unescape(name)] = (direction, msb, lsb)
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in KEYWORDS:
                    current["instances"][unescape(instance.group(2))] = instance.group(1)
    return modules


def model_ports(path_list):
    """Port order and directions of every cell model, from the model files."""
    ports = {}
    declaration = re.compile(r"\s*module\s+(\w+)\s*\(([^)]*)\)\s*;")
    direction = re.compile(r"\s*(input|output)\s+([^;]+);")
    for path in path_list:
        current = None
        with open(path, errors="replace") as file:
            for line in file:
                found = declaration.match(line)
                if found:
                    current = found.group(1)
                    ports[current] = {"order": [name.strip() for name in found.group(2).split(",") if name.strip()],
                                      "outputs": set(), "flop": False}
                    continue
                if current is None:
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                found = direction.match(line)
                if found and found.group(1) == "output":
                    ports[current]["outputs"].update(name.strip() for name in found.group(2).split(","))
                if "altos_dff" in line:
                    ports[current]["flop"] = True
    return ports


def map_netlist(source, target, flop_cells):
    """Copies a netlist with every LVT and SLVT cell on its RVT model, and flops on the delayed wrappers."""
    used = set()
    with open(source, errors="replace") as infile, open(target, "w") as outfile:
        for line in infile:
            found = CELL_TYPE.match(line)
            if found:
                indent, base, _ = found.groups()
                cell = f"{base}_ASAP7_75t_R"
                used.add(cell)
                if cell in flop_cells:
                    cell += "_delayed"
                line = indent + cell + line[found.end():]
            outfile.write(line)
    return used


def write_wrappers(path, cells, models):
    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n")
        for cell in sorted(cells):
            ports = models[cell]
            file.write(f"\nmodule {cell}_delayed ({', '.join(ports['order'])});\n")
            connections = []
            for port in ports["order"]:
                kind = "output" if port in ports["outputs"] else "input"
                file.write(f"    {kind} {port};\n")
                if kind == "output":
                    file.write(f"    wire {port}_model;\n")
                    connections.append(f".{port}({port}_model)")
                else:
                    connections.append(f".{port}({port})")
            file.write(f"    {cell} model ({', '.join(connections)});\n")
            for port in ports["order"]:
                if port in ports["outputs"]:
                    file.write(f"    assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_model;\n")
            file.write("endmodule\n")


def width(port):
    _, msb, lsb = port
    return 1 if msb is None else abs(int(msb) - int(lsb)) + 1


def write_dut(path, top, ports, clocks):
    lines = [f"{escape(top)} dut ("]
    connections = []
    for name, port in ports.items():
        direction = port[0]
        if name == "scan_in":
            net = "scan_in"
        elif name == "scan_out":
            net = "scan_out"
        elif name == "scan_en":
            net = "scan_enable"
        elif name == "test_mode":
            net = "1'b1"
        elif name in clocks:
            net = "clock"
        elif direction == "input":
            net = f"{width(port)}'d0"
        else:
            net = ""
        connections.append(f"    .{escape(name)}({net})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def case_function(name, kind, values):
    lines = [f"function automatic {kind} {name}(input integer chain);", "    case (chain)"]
    for index, value in enumerate(values):
        lines.append(f"        {index}: {name} = {value};")
    lines.append(f"        default: {name} = {values[0]};")
    lines.append("    endcase")
    lines.append("endfunction")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="exit status 0 when every chain passes, 1 when "
                                     "one fails, 2 when the check cannot run")
    parser.add_argument("--top", required=True, help="top module of the netlists")
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, repeatable")
    parser.add_argument("--chains", action="append", default=[], help="chain file of the top module")
    parser.add_argument("--instance-chains", action="append", nargs=3, default=[],
                        metavar=("INSTANCE", "OFFSET", "FILE"),
                        help="chain file of a hierarchical instance whose chain c is top chain OFFSET + c")
    parser.add_argument("--model", action="append", required=True, help="cell or macro model, repeatable")
    parser.add_argument("--clock", action="append", default=None, help="clock ports (default clk, ctrl_clk)")
    parser.add_argument("--build", required=True, help="folder for generated files and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for run")
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk", "ctrl_clk"]

    for tool in (arguments.iverilog, arguments.vvp):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    os.makedirs(arguments.build, exist_ok=True)

    # chain files
    chains = []
    for path in arguments.chains:
        chains += read_chains(path, "", 0)
    for instance, offset, path in arguments.instance_chains:
        if not re.fullmatch(r"\d+", offset):
            raise CheckError(f"offset {offset} of {instance} is not a number")
        chains += read_chains(path, instance, int(offset))
    if not chains:
        raise CheckError("no chain file given")
    chains.sort(key=lambda chain: chain["port"])

    # netlists and models
    models = read_modules(arguments.model, "cell model")
    cells = model_ports(arguments.model)
    netlists = read_modules(arguments.netlist, "netlist")
    if arguments.top not in netlists:
        raise CheckError(f"no module {arguments.top} in the netlists")
    ports = netlists[arguments.top]["ports"]
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            raise CheckError(f"{arguments.top} has no port {name}")
    if not any(clock in ports for clock in clocks):
        raise CheckError(f"{arguments.top} has none of the clock ports {' '.join(clocks)}")
    port_count = width(ports["scan_out"])
    if width(ports["scan_in"]) != port_count or any(ports[name][2] not in (None, "0")
                                                     for name in ("scan_in", "scan_out")):
        raise CheckError("scan_in and scan_out must both run from 0 up with the same width")

    # every scan port carries exactly one chain
    by_port = {}
    for chain in chains:
        if chain["port"] in by_port or chain["port"] >= port_count:
            raise CheckError(f"chain {chain['number']} of {chain['file']} lands on scan_out[{chain['port']}], "
                             f"which is taken or out of range")
        by_port[chain["port"]] = chain
    missing = [str(port) for port in range(port_count) if port not in by_port]
    if missing:
        raise CheckError(f"no chain for scan_out[{','.join(missing)}]")

    # every chain flop is a scan flop of the netlist, and every flop sits on a chain
    for name, module in netlists.items():
        for cell in set(module["instances"].values()):
            mapped = CELL_NAME.sub(r"\1_ASAP7_75t_R", cell)
            if mapped not in models and mapped not in netlists:
                raise CheckError(f"no model for cell {cell} of {name}")
    flop_cells = {name for name, model in cells.items() if model["flop"]}

    def module_of(instance):
        if not instance:
            return arguments.top
        cell = netlists[arguments.top]["instances"].get(instance)
        if cell is None or unescape(cell) not in netlists:
            raise CheckError(f"no instance {instance} of a netlist module in {arguments.top}")
        return unescape(cell)

    scopes = {}
    for chain in chains:
        scopes.setdefault(chain["instance"], []).append(chain)
    coverage = []
    for instance, scope_chains in sorted(scopes.items()):
        module = module_of(instance)
        flops = set()
        plain_flops = 0
        for name, cell in netlists[module]["instances"].items():
            if cell.startswith("SDF"):
                flops.add(name)
            elif CELL_NAME.sub(r"\1_ASAP7_75t_R", cell) in flop_cells:
                plain_flops += 1
        on_chains = set()
        for chain in scope_chains:
            for position, name in enumerate(chain["flops"]):
                if name not in flops:
                    raise CheckError(f"chain {chain['port']} position {position}: no scan flop {name} in {module}")
                on_chains.add(name)
        coverage.append((instance or arguments.top, module, len(flops), len(on_chains), plain_flops))

    # simulation sources
    mapped_netlists = []
    used = set()
    for index, path in enumerate(arguments.netlist):
        target = os.path.join(arguments.build, f"netlist{index}.v")
        used |= map_netlist(path, target, flop_cells)
        mapped_netlists.append(target)
    wrappers = os.path.join(arguments.build, "delayed_flops.v")
    write_wrappers(wrappers, used & flop_cells, cells)
    write_dut(os.path.join(arguments.build, "flush_dut.vh"), arguments.top, ports, clocks)

    with open(os.path.join(arguments.build, "flush_chains.vh"), "w") as file:
        file.write(f"localparam integer CHAINS = {len(chains)};\n")
        file.write(f"localparam integer PORTS = {port_count};\n")
        file.write(f"localparam integer MAX_LENGTH = {max(chain['length'] for chain in chains)};\n\n")
        file.write(case_function("chain_port", "integer", [chain["port"] for chain in chains]))
        file.write(case_function("chain_length", "integer", [chain["length"] for chain in chains]))
        labels = [f"\"{chain['instance'] or arguments.top} chain {chain['number']}\"" for chain in chains]
        file.write(case_function("chain_label", "string", labels))
    with open(os.path.join(arguments.build, "flush_flops.vh"), "w") as file:
        file.write("task automatic check_flops;\n    begin\n")
        for index, chain in enumerate(chains):
            scope = "dut." + (escape(chain["instance"]) + "." if chain["instance"] else "")
            for position, name in enumerate(chain["flops"]):
                label = (chain["instance"] + "." if chain["instance"] else "") + name
                label = label.replace("\\", "\\\\").replace("\"", "\\\"")
                file.write(f"        check_flop({index}, {position}, {scope}\\{name} .QN, \"{label}\");\n")
        file.write("    end\nendtask\n")

    # compile
    executable = os.path.join(arguments.build, "scan_flush.vvp")
    command = [arguments.iverilog, "-g2012", "-s", "scan_flush_tb", "-I", arguments.build, "-o", executable,
               TESTBENCH] + mapped_netlists + [wrappers] + arguments.model
    start = time.time()
    log_path = os.path.join(arguments.build, "compile.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"compile ran past {arguments.timeout} s")
    if result.returncode != 0:
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-20:]))
        raise CheckError(f"iverilog failed, log in {log_path}")
    compile_seconds = time.time() - start

    # run
    start = time.time()
    log_path = os.path.join(arguments.build, "run.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([arguments.vvp, "-n", executable, f"+seed={arguments.seed}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {arguments.timeout} s")
    run_seconds = time.time() - start
    with open(log_path) as log:
        output = log.read().splitlines()

    reported = {}
    for line in output:
        found = re.match(r"chain (\d+) length (\d+) (PASS|FAIL)", line)
        if found:
            reported[int(found.group(1))] = found.group(3)
        if line.startswith("chain "):
            print(line)
    covered_all = True
    for instance, module, total, covered, plain_flops in coverage:
        state = "PASS" if total == covered and plain_flops == 0 else "FAIL"
        covered_all = covered_all and state == "PASS"
        print(f"flops {instance} ({module}): {covered} of {total} scan flops on chains, "
              f"{plain_flops} flops without scan {state}")
    print(f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, log in {log_path}")

    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, log in {log_path}")
    if sorted(reported) != sorted(by_port):
        raise CheckError(f"the simulation reported {len(reported)} of {len(by_port)} chains, log in {log_path}")
    verdict = [line for line in output if line.startswith("scan flush: ")]
    if len(verdict) != 1:
        raise CheckError(f"no verdict from the simulation, log in {log_path}")
    print(verdict[0])
    if verdict[0].startswith("scan flush: PASS") and covered_all:
        return 0
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan flush: error: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("scan flush: error: the driver crashed")
        sys.exit(2)
