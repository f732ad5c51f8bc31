#!/usr/bin/env python3
"""Broken copies of a slice netlist or chain file, for the scan flush check to fail on."""

import argparse
import os
import re
import sys

HEADER = re.compile(r"chain (\d+) scan_in\[\d+\] scan_out\[\d+\] (\d+)")


def read_chains(path, chain):
    """Flop names of one chain, and the chain count and flop count of the file."""
    flops = []
    chains = 0
    total = 0
    with open(path) as file:
        for line in file:
            fields = line.split()
            if HEADER.fullmatch(line.strip()):
                chains += 1
            elif len(fields) == 4 and fields[1].isdigit():
                total += 1
                if fields[0] == str(chain):
                    flops.append(fields[2])
    if len(flops) < 3:
        sys.exit(f"bad_inputs: chain {chain} of {path} has {len(flops)} flops")
    return flops, chains, total


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def statement(lines, predicate):
    """First and last line of the one cell statement that the predicate accepts."""
    found = []
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"\s*[A-Za-z_]\w*\s+\S+\s*\(", line) and not line.lstrip().startswith("module"):
            start = index
        if start is not None and line.rstrip().endswith(");"):
            if predicate("".join(lines[start:index + 1])):
                found.append((start, index))
            start = None
    if len(found) != 1:
        sys.exit(f"bad_inputs: {len(found)} statements match, expected 1")
    return found[0]


def pin_pattern(pin):
    return re.compile(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)")


def instance_of(lines, name):
    head = re.compile(r"\s*\w+\s+" + re.escape(escape(name).rstrip()) + r"\s*\(")
    return statement(lines, lambda text: head.match(text) is not None)


def net_of(lines, span, pin):
    found = pin_pattern(pin).search("".join(lines[span[0]:span[1] + 1]))
    if found is None:
        sys.exit(f"bad_inputs: no pin {pin} at line {span[0] + 1}")
    return found.group(1)


def connect(lines, span, pin, net):
    text = "".join(lines[span[0]:span[1] + 1])
    text, count = pin_pattern(pin).subn(lambda found: f".{pin}({net})", text)
    if count != 1:
        sys.exit(f"bad_inputs: pin {pin} found {count} times at line {span[0] + 1}")
    lines[span[0]:span[1] + 1] = [text]


def buffered(lines, net):
    """The net and every net that buffers repeat it on, since repair may put buffers after the last flop."""
    buffers = {}
    text = "".join(lines)
    for found in re.finditer(r"\bBUFx\w+\s+\S+\s*\(\s*\.A\((\\\S+ |[^()\s]+)\),\s*\.Y\((\\\S+ |[^()\s]+)\)\);", text):
        buffers.setdefault(found.group(1), []).append(found.group(2))
    nets = {net}
    pending = [net]
    while pending:
        for output in buffers.get(pending.pop(), []):
            if output not in nets:
                nets.add(output)
                pending.append(output)
    return nets


def mutate_netlist(arguments):
    with open(arguments.netlist) as file:
        lines = file.readlines()
    flops, chains, _ = read_chains(arguments.chains, arguments.chain)
    chain = arguments.chain
    position = len(flops) // 2
    expected = [f"^chain {chain} length {len(flops)} FAIL", f"^scan flush: FAIL, 1 of {chains} chains"]
    if arguments.kind == "break":
        span = instance_of(lines, flops[position])
        connect(lines, span, "SI", net_of(lines, span, "D"))
        print(f"chain {chain} position {position} ({flops[position]}): SI on its own D net")
        expected.append(f"^chain {chain} flops: [0-9]+ wrong values, first at position {position} ")
    elif arguments.kind == "skip":
        earlier = net_of(lines, instance_of(lines, flops[position - 1]), "SI")
        connect(lines, instance_of(lines, flops[position]), "SI", earlier)
        print(f"chain {chain} position {position} ({flops[position]}): SI on {earlier.strip()}, "
              f"position {position - 1} bypassed")
        expected.append(f"^chain {chain} flops: [0-9]+ wrong values, first at position {position} ")
    elif arguments.kind == "ungate":
        gate = f"scan_out_gate_{chain}"
        span = instance_of(lines, gate)
        text = "".join(lines[span[0]:span[1] + 1])
        chain_nets = buffered(lines, net_of(lines, instance_of(lines, flops[-1]), "QN"))
        inputs = [pin for pin in re.findall(r"\.(\w+)\(", text) if pin != "Y"]
        others = [pin for pin in inputs if net_of(lines, span, pin) not in chain_nets]
        if len(inputs) != 2 or len(others) != 1:
            sys.exit(f"bad_inputs: {gate} has inputs {inputs}, of which {len(inputs) - len(others)} on the last QN")
        connect(lines, span, others[0], "1'b1")
        print(f"{gate}: {others[0]} tied high, so scan_out[{chain}] follows the last flop with scan_en low")
        expected.append(f"^chain {chain} length {len(flops)} FAIL .*: scan_out not low with scan_en low in [0-9]+ of ")
    else:
        port = re.compile(r"\.\w+\(scan_out\[" + str(arguments.chain) + r"\]\)")
        span = statement(lines, lambda text: port.search(text) is not None)
        text = "".join(lines[span[0]:span[1] + 1])
        cell = re.match(r"\s*(\w+)", text).group(1)
        pins = sorted(re.findall(r"\.(\w+)\(", text))
        swaps = {"BUF": "INVx2_ASAP7_75t_R", "INV": "BUFx2_ASAP7_75t_R", "AND2": "NAND2xp5_ASAP7_75t_R",
                 "NAND2": "AND2x2_ASAP7_75t_R"}
        kind = re.match(r"(BUF|INV|AND2|NAND2)x", cell)
        if kind is None or pins != (["A", "B", "Y"] if "AND" in kind.group(1) else ["A", "Y"]):
            sys.exit(f"bad_inputs: scan_out[{arguments.chain}] is driven by {cell} with pins {pins}")
        swapped = swaps[kind.group(1)]
        lines[span[0]:span[1] + 1] = [text.replace(cell, swapped, 1)]
        print(f"scan_out[{chain}]: {cell} replaced by {swapped}")
        expected.append(f"^chain {chain} length {len(flops)} FAIL .*: ([0-9]+) of \\1 bits wrong, 0 unknown")
    with open(arguments.out, "w") as file:
        file.writelines(lines)
    return expected


def mutate_chains(arguments):
    with open(arguments.chains) as file:
        lines = file.readlines()
    header = None
    last = None
    for index, line in enumerate(lines):
        found = HEADER.fullmatch(line.strip())
        if found and int(found.group(1)) == arguments.chain:
            header = index
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(arguments.chain) and fields[1].isdigit():
            last = index
    if header is None or last is None:
        sys.exit(f"bad_inputs: no chain {arguments.chain} in {arguments.chains}")
    _, chains, total = read_chains(arguments.chains, arguments.chain)
    chain = arguments.chain
    length = int(HEADER.fullmatch(lines[header].strip()).group(2))
    if arguments.kind == "short":
        lines[header] = lines[header].replace(f" {length}\n", f" {length - 1}\n")
        del lines[last]
        print(f"chain {chain}: last flop dropped, header {length - 1}")
        expected = [f"^chain {chain} length {length - 1} FAIL .*first at clock {length - 1} \\(got x",
                    f"^flops .*: {total - 1} of {total} scan flops on chains, 0 flops without scan FAIL",
                    f"^scan flush: FAIL, 1 of {chains} chains"]
    elif arguments.kind == "count":
        lines[header] = lines[header].replace(f" {length}\n", f" {length + 1}\n")
        print(f"chain {chain}: header {length + 1} over {length} flops")
        expected = [f"^scan flush: error: .*: chain {chain} lists {length} flops, header says {length + 1}$"]
    else:
        lines.insert(header + 2, " ".join(lines[header + 1].split()[:3]) + "\n")
        print(f"chain {chain}: flop line without its parity at line {header + 3}")
        expected = [f"^scan flush: error: .*:{header + 3}: unparsed line: {chain} 0 "]
    with open(arguments.out, "w") as file:
        file.writelines(lines)
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["break", "skip", "invert", "ungate", "short", "count", "unparsed"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expected", required=True, help="regular expressions that the check's output must all match")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.chains):
        if path and not os.path.isfile(path):
            sys.exit(f"bad_inputs: missing {path}")
    if arguments.kind in ("break", "skip", "invert", "ungate"):
        if not arguments.netlist:
            parser.error("--netlist is needed")
        expected = mutate_netlist(arguments)
    else:
        expected = mutate_chains(arguments)
    with open(arguments.expected, "w") as file:
        file.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
