#!/usr/bin/env python3
"""Run March C- through the TAP on the top's netlist with the slices' netlists."""

import argparse
import os
import re
import sys

from scan_shift import ROOT, CheckError, gate_level_files, simulate, simulator_command, tail, verdict_of_run

MACROS = 40
DEPTH = [64, 64, 64, 32, 32]
WIDTH = [256, 256, 64, 46, 46]
TESTBENCH = "bist_netlist_tb"


def read_injected(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            try:
                slice_index, macro, address, bit, value = (int(word) for word in text.split())
            except ValueError:
                raise CheckError("%s:%d: expected slice, macro, address, bit and value" % (path, number))
            if not (0 <= slice_index < 8 and 0 <= macro < 5 and 0 <= address < DEPTH[macro]
                    and 0 <= bit < WIDTH[macro] and value in (0, 1)):
                raise CheckError("%s:%d: no such macro bit" % (path, number))
            rows.append((5 * slice_index + macro, address, bit, value))
    if not rows:
        raise CheckError("%s plants no fault" % path)
    return rows


def run_seed(options, sources, folder, seed, plusargs):
    status, lines, log = simulate(simulator_command(options.simulator), TESTBENCH, sources, folder, seed,
                                  plusargs, "bist_seed%d.log" % seed)
    runs = [line for line in lines if line.startswith("run ")]
    faults = []
    if len(runs) != 3:
        faults.append("seed %d: %d of 3 BIST runs reported" % (seed, len(runs)))
    for line in runs:
        match = re.match(r"run (clean|planted|clean again): done (\S), failing macros (.*)", line)
        if not match:
            faults.append("seed %d: unread line '%s'" % (seed, line))
            continue
        name, done, failing = match.groups()
        expected = "none" if name.startswith("clean") else "%d:" % MACROS
        if done != "1" or not failing.startswith(expected):
            faults.append("seed %d, %s run: done %s, failing macros %s" % (seed, name, done, failing))
    if status != 0 or "PASS" not in lines:
        faults.append("seed %d: %s" % (seed, verdict_of_run(status, log)))
    return faults, lines


def check(options):
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)
    plusargs = []
    if options.inject:
        injected = os.path.join(folder, "injected.txt")
        with open(injected, "w") as handle:
            for row in read_injected(options.inject):
                handle.write("%d %d %d %d\n" % row)
        plusargs.append("+inject=" + injected)

    sources = [os.path.join(ROOT, "tests", "bist_netlist", TESTBENCH + ".sv"), options.netlist,
               options.slice_netlist] + gate_level_files(folder)
    faults = []
    for seed in options.seeds:
        seed_faults, lines = run_seed(options, sources, folder, seed, plusargs)
        if seed_faults:
            errors = [line for line in lines if line.startswith(("error", "Error", "%Error"))]
            faults += seed_faults + errors[:8]
            if not errors:
                faults.append(tail(lines))
    seeds = " ".join(str(seed) for seed in options.seeds)
    if faults:
        print("FAIL bist_netlist amo_top: seeds %s" % seeds)
        for fault in faults[:20]:
            print("  " + fault)
        return 1
    print("PASS bist_netlist amo_top: %d macros clean in two runs and all %d planted stuck bits reported at their "
          "address, from random starts %s" % (MACROS, MACROS, seeds))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("slice_netlist", help="the slice's netlist")
    parser.add_argument("--out", default="build/checks/bist_netlist", help="work folder")
    parser.add_argument("--simulator", help="gate-level simulation command; default $GATE_SIM")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2],
                        help="random starts; the TAP's request toggle has no reset")
    parser.add_argument("--inject", help="faults to plant in the runs that must come out clean")
    options = parser.parse_args()
    try:
        return check(options)
    except (CheckError, OSError) as error:
        print("FAIL bist_netlist amo_top: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
