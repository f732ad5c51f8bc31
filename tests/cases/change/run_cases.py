#!/usr/bin/env python3
import glob
import json
import os
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
diff = os.path.join(here, "..", "..", "..", "flow", "change", "diff.py")
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
libraries = sorted(path for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
                   for vt in ("LVT", "RVT", "SLVT")
                   for path in glob.glob(os.path.join(kit, "asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (group, vt)))
                   if "250407" not in path)
functions = {"inv", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "xor2", "xnor2", "dff", "dffc"}

# new netlist, or the generic netlists (old, new), expected points (kind, name, pin, status), or the text that
# the error must contain
cases = [
    ("control_same.v", [], None),
    ("control_enable.v", [("clock_gate", "u_gate.u_icg", "ENA", "changed")], None),
    ("control_output.v", [("output", "busy", None, "changed")], None),
    ("control_register.v", [("register", "flag$_DFF_P_", "D", "new"),
                            ("register", "state[1]$_SDFF_PN0_", "D", "changed")], None),
    ("control_gated.v", None, "clock gate"),
    ("control_unknown.v", None, "NOR2x7_ASAP7_75t_R"),
    (("control_generic_old.v", "control_generic_old.v"), [], None),
    (("control_generic_old.v", "control_generic_hold.v"), [("output", "busy", None, "changed"),
                                                           ("register", "hold$_DFF_P_", "D", "new")], None),
    (("control_generic_old.v", "control_generic_mask.v"), [("output", "busy", None, "changed"),
                                                           ("clock_gate", "u_gate.u_icg", "ENA", "changed"),
                                                           ("register", "hold$_DFF_P_", "D", "new")], None),
]


def final_instances(path):
    instances = {}
    text = open(path).read()
    for master, name, body in __import__("re").findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, 16):
        instances[name.lstrip("\\")] = set(__import__("re").findall(r"\.(\w+)\(", body))
    return instances


failures = 0
for netlist, expected, error in cases:
    out = tempfile.mkdtemp(prefix="change_case_")
    if isinstance(netlist, tuple):
        design = ["--old-generic", os.path.join(here, netlist[0]), "--new-generic", os.path.join(here, netlist[1])]
        netlist = "%s > %s" % netlist
    else:
        design = ["--new", os.path.join(here, netlist)]
    result = subprocess.run([sys.executable, diff, "--old", os.path.join(here, "control_old.v")] + design +
                            ["--final", os.path.join(here, "control_final.v"), "--liberty"] + libraries +
                            ["--out", out], capture_output=True, text=True)
    problems = []
    if error is not None:
        if result.returncode == 0:
            problems.append("passed, but must fail")
        elif error not in result.stderr:
            problems.append("failed without naming %s: %s" % (error, result.stderr.strip()))
    elif result.returncode != 0:
        problems.append("failed: %s" % result.stderr.strip())
    else:
        patch = json.load(open(os.path.join(out, "patch.json")))
        found = sorted((point["kind"], point["name"], point.get("pin"), point["status"]) for point in patch["points"])
        if found != sorted(expected):
            problems.append("points %s, expected %s" % (found, sorted(expected)))
        final = final_instances(os.path.join(here, "control_final.v"))
        for cell in patch["cells"]:
            if cell["function"] not in functions:
                problems.append("cell %s has function %s" % (cell["id"], cell["function"]))
            for net in cell["pins"].values():
                if net not in patch["nets"]:
                    problems.append("cell %s uses undefined net %s" % (cell["id"], net))
        for net, driver in patch["nets"].items():
            if "inst" in driver and driver["pin"] not in final.get(driver["inst"], ()):
                problems.append("net %s anchors on %s/%s, not in the released netlist" %
                                (net, driver["inst"], driver["pin"]))
        for load in patch["loads"]:
            if load["net"] not in patch["nets"]:
                problems.append("load on undefined net %s" % load["net"])
        if len(patch["cells"]) > 4:
            problems.append("%d patch cells for a one-gate change" % len(patch["cells"]))
    print("%-46s %s" % (netlist, "ok" if not problems else "FAIL"))
    for problem in problems:
        print("    " + problem)
    failures += bool(problems)
sys.exit(1 if failures else 0)
