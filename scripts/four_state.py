#!/usr/bin/env python3
"""Check that no control output of eme_top is unknown after reset.

Icarus cannot read the RTL itself, so yosys writes it out as a flat netlist of
generic cells with no initial values, and every register starts at X.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MODELS = ["model/fakeram7_256x256.sv", "model/ICGx1_ASAP7_75t_R.sv"]
MACROS = ["fakeram7_256x256", "ICGx1_ASAP7_75t_R"]
BENCH = "tests/four_state/four_state_tb.sv"


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def run(command, log, **kwargs):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, **kwargs)
    if result.returncode:
        with open(log) as handle:
            lines = handle.read().splitlines()
        print("\n".join(lines[-15:]))
        fail(f"{command[0]} failed (see {log})")


def write_netlist(out):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    netlist = os.path.join(out, "netlist.v")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    files = " ".join(design["files"] + MODELS)

    # Written out, a case with an unknown select takes its default branch
    # and a register array skips a write with an unknown enable, so pmuxtree
    # and memory_map turn both into plain muxes that give X as gates would.
    # opt_expr -keepdc and opt_merge keep X behavior and only shrink the
    # netlist for Icarus. The lane head reads only tile 0's return valid bit,
    # so without keep opt_clean would strip the logic behind the other tiles'
    # return valid ports.
    commands = [
        f"read_slang --top {design['top']} {blackboxes} {files}",
        f"hierarchy -check -top {design['top']}",
        "proc -norom",
        "flatten",
        "memory_collect",
        "memory_map",
        "pmuxtree",
        "opt_expr -keepdc",
        "opt_merge",
        "setattr -set keep 1 w:west_return w:ring w:ring_return",
        "opt_clean -purge",
        "select -assert-none a:init",
        f"write_verilog -noattr {netlist}",
    ]
    run(["yosys", "-p", "; ".join(commands)], os.path.join(out, "yosys.log"),
        env=dict(os.environ, TMPDIR="/tmp"))
    return netlist


def check_netlist(netlist):
    if not os.path.isfile(netlist):
        fail(f"no netlist at {netlist}")
    with open(netlist) as handle:
        text = handle.read()

    # X must survive until reset
    if re.search(r"^\s*initial\b", text, re.M):
        fail("the netlist gives registers initial values")
    if re.search(r"^\s*reg\b[^;]*=", text, re.M):
        fail("the netlist declares registers with values")

    # SRAMs and clock gates come from their behavioral models
    for name in MACROS:
        count = len(re.findall(rf"^\s*{name}\s", text, re.M))
        if count == 0:
            fail(f"no {name} instance in the netlist")
        print(f"{name}: {count} instances, read from its model")
    blocks = len(re.findall(r"^\s*always @\(posedge", text, re.M))
    print(f"registers: {blocks} always blocks, none with an initial value")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "four_state"))
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the RTL")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    for tool in ["yosys", "iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")

    start = time.time()
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
    else:
        netlist = write_netlist(out)
    check_netlist(netlist)
    print(f"netlist {netlist} in {time.time() - start:.0f} s")

    start = time.time()
    simulation = os.path.join(out, "four_state.vvp")
    if os.path.exists(simulation):
        os.remove(simulation)
    run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", simulation, "rtl/eme_pkg.sv"] + MODELS
        + [netlist, BENCH], os.path.join(out, "iverilog.log"))
    print(f"compiled in {time.time() - start:.0f} s")

    start = time.time()
    log = os.path.join(out, "simulation.log")
    run(["vvp", "-n", simulation], log)
    print(f"simulated in {time.time() - start:.0f} s")

    with open(log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if re.search(r" (known from|X at) cycle -?\d+$", line)]
    for line in results:
        print(line)
    print("\n".join(line for line in lines if "cycles count from" in line))
    verdict = [line for line in lines if line in ("PASS", "FAIL")]
    if not results or len(verdict) != 1:
        fail(f"the simulation gave no result (see {log})")
    if verdict[0] != "PASS" or any(" X at cycle " in line for line in results):
        fail(f"{sum(' X at cycle ' in line for line in results)} of {len(results)} control outputs unknown after reset")
    print(f"{len(results)} control outputs known after reset")
    print("PASS")


if __name__ == "__main__":
    main()
