#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate-level netlist."""

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = {
    "amo_slice": {"chains": 8, "testbench": "scan_slice_tb"},
    "amo_top": {"chains": 64, "testbench": "scan_top_tb"},
}
MACRO_MODELS = ["tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_64x64.sv", "tb/models/fakeram_32x46.sv"]
FLAVORS = ("L", "SL")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


class CheckError(Exception):
    pass


# gate-level simulation, also used by the BIST and reset checks

def kit_cell_models():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    # dff.v repeats some flops of the SEQ file in a second form
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v"))) + [os.path.join(folder, "empty.v")]
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 6 or missing:
        raise CheckError("the kit's cell models are not in %s" % folder)
    return files


def module_ports(text):
    pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", re.S | re.M)
    for match in pattern.finditer(text):
        name, ports, body = match.groups()
        ports = [port.strip() for port in ports.split(",")] if ports else []
        declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
        outputs = [port.strip() for kind, names in declarations if kind == "output" for port in names.split(",")]
        yield name, ports, declarations, outputs


# The kit ships models of the RVT cells only, so each LVT and SLVT cell
# becomes a module around its RVT twin. Flop and latch outputs change 1 ps
# after the clock edge: at zero delay, a register or SRAM that the tree
# reaches through more buffers would otherwise see the new value of a register
# clocked on the same edge. Clock gates keep zero delay, as part of the tree.
def write_cell_library(models, folder):
    modules = ["`timescale 1ns/1ps", ""]
    sources = []
    renamed = 0
    for model in models:
        with open(model) as handle:
            text = handle.read()
        registers = set()
        for name, ports, declarations, outputs in module_ports(text):
            lines = ["  %s %s;" % (kind, names.strip()) for kind, names in declarations]
            if REGISTER.match(name):
                registers.add(name)
                inner = "%s_ASAP7_75t_R_zero_delay" % name
                flavors = ("R",) + FLAVORS
                lines += ["  wire %s;" % ", ".join(output + "_now" for output in outputs)]
                lines += ["  assign #0.001 %s = %s_now;" % (output, output) for output in outputs]
                mapping = {port: port + "_now" if port in outputs else port for port in ports}
            else:
                inner = "%s_ASAP7_75t_R" % name
                flavors = FLAVORS
                mapping = {port: port for port in ports}
            connections = ", ".join(".%s(%s)" % (port, mapping[port]) for port in ports)
            for flavor in flavors:
                modules.append("module %s_ASAP7_75t_%s (%s);\n%s\n  %s core (%s);\nendmodule\n" % (
                    name, flavor, ", ".join(ports), "\n".join(lines), inner, connections))
        renamed += len(registers)
        if registers:
            # a copy at run time, with the registers renamed for the modules above
            text = re.sub(r"^module\s+(%s)_ASAP7_75t_R\b" % "|".join(sorted(registers)),
                          r"module \1_ASAP7_75t_R_zero_delay", text, flags=re.M)
            model = os.path.join(folder, "zero_delay_" + os.path.basename(model))
            with open(model, "w") as handle:
                handle.write(text)
        sources.append(model)
    if len(modules) < 2 * 150 or renamed < 20:
        raise CheckError("only %d cell modules and %d registers were found in the kit's models" % (len(modules), renamed))
    library = os.path.join(folder, "cell_library.v")
    with open(library, "w") as handle:
        handle.write("\n".join(modules))
    return sources + [library]


def gate_level_files(folder):
    return write_cell_library(kit_cell_models(), folder) + [os.path.join(ROOT, path) for path in MACRO_MODELS]


def simulator_command(given):
    command = given or os.environ.get("GATE_SIM", "")
    if not command:
        raise CheckError("no simulator: pass --simulator or set GATE_SIM (make sets it from tools/)")
    words = shlex.split(command)
    if os.sep in words[-1] and not os.path.isabs(words[-1]):
        words[-1] = os.path.join(ROOT, words[-1])
    return words


def simulate(simulator, top, sources, folder, start, plusargs, log_name):
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError("missing input %s" % path)
    filelist = os.path.join(folder, top + ".f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    log = os.path.join(folder, log_name)
    with open(log, "w") as handle:
        status = subprocess.call(simulator + [top, filelist, str(start)] + plusargs,
                                 stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    with open(log) as handle:
        lines = handle.read().splitlines()
    return status, lines, log


def verdict_of_run(status, log):
    if status != 0:
        return "the simulator stopped with exit %d, see %s" % (status, log)
    return "the testbench did not pass, see %s" % log


def tail(lines, count=15):
    return "\n".join("  " + line for line in lines[-count:])


# chains as recorded by the flow

def read_chains(path, count):
    try:
        with open(path) as handle:
            chains = json.load(handle)["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("cannot read the chains from %s: %s" % (path, error))
    if len(chains) != count:
        raise CheckError("%s holds %d chains, not %d" % (path, len(chains), count))
    rows = []
    for index, chain in enumerate(chains):
        try:
            in_bit = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
            out_bit = int(re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"]).group(1))
            length = int(chain["length"])
            inversions = int(chain["inversions"])
        except (KeyError, TypeError, ValueError, AttributeError):
            raise CheckError("chain %d of %s has no ports, length or inversions" % (index, path))
        if length < 1:
            raise CheckError("chain %d of %s is empty" % (index, path))
        if "flops" in chain and len(chain["flops"]) != length:
            raise CheckError("chain %d of %s lists %d flops for a length of %d" % (
                index, path, len(chain["flops"]), length))
        if "inverting" in chain and bool(chain["inverting"]) != bool(inversions % 2):
            raise CheckError("chain %d of %s: inverting does not match %d inversions" % (index, path, inversions))
        rows.append((in_bit, out_bit, length, inversions % 2))
    for position, name in ((0, "scan_in"), (1, "scan_out")):
        if sorted(row[position] for row in rows) != list(range(count)):
            raise CheckError("%s: the chains do not use each %s bit once" % (path, name))
    return rows


def check(options):
    level = LEVELS[options.level]
    count = level["chains"]
    rows = read_chains(options.chains, count)
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)
    chain_file = os.path.join(folder, "chains.txt")
    with open(chain_file, "w") as handle:
        for row in rows:
            handle.write("%d %d %d %d\n" % row)

    netlists = [options.netlist]
    if options.level == "amo_top":
        if not options.slice_netlist:
            raise CheckError("the top needs --slice-netlist")
        netlists.append(options.slice_netlist)
    testbench = [os.path.join(ROOT, "tests", "scan", name)
                 for name in ("scan_driver.sv", level["testbench"] + ".sv")]
    sources = testbench + netlists + gate_level_files(folder)
    status, lines, log = simulate(simulator_command(options.simulator), level["testbench"], sources, folder, "x",
                                  ["+chains=" + chain_file, "+seed=%d" % options.seed], "scan_shift.log")

    results = {}
    for line in lines:
        match = re.match(r"chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) errors", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    faults = []
    for index, (_, out_bit, length, _) in enumerate(rows):
        if index not in results:
            faults.append("chain %d was not reported" % index)
            continue
        _, compared, errors = results[index]
        if errors:
            faults.append("chain %d: %d of %d bits wrong at scan_out[%d]" % (index, errors, compared, out_bit))
        elif compared < length:
            faults.append("chain %d: only %d bits compared for %d flops" % (index, compared, length))
    if status != 0 or "PASS" not in lines:
        faults.append(verdict_of_run(status, log))
    lengths = [row[2] for row in rows]
    compared = sum(result[1] for result in results.values())
    figure = "%d chains of %d to %d flops, %d bits compared" % (count, min(lengths), max(lengths), compared)
    if faults:
        print("FAIL scan_shift %s: %s" % (options.level, figure))
        for fault in faults[:10]:
            print("  " + fault)
        errors = [line for line in lines if line.startswith(("error", "Error", "%Error"))]
        print("\n".join("  " + line for line in errors[:10]) if errors else tail(lines))
        return 1
    print("PASS scan_shift %s: %s" % (options.level, figure))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("chains", help="the chains as the flow recorded them (scan_chains.json)")
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--out", default="build/checks/scan_shift", help="work folder")
    parser.add_argument("--simulator", help="gate-level simulation command; default $GATE_SIM")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    try:
        return check(options)
    except (CheckError, OSError) as error:
        print("FAIL scan_shift %s: %s" % (options.level, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
