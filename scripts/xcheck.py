#!/usr/bin/env python3
"""Four-state check that no control output of the top is unknown after reset."""

import argparse
import os
import re
import sys

from scan_shift import ROOT, CheckError, gate_level_files, simulate, simulator_command, tail, verdict_of_run

# Every output of amo_top but its data buses (cpl_msg_id, cpl_status,
# cpl_errors, axi_araddr, axi_arid, axi_awaddr, axi_awid, axi_wdata,
# axi_wstrb, reg_rdata, tdo and scan_out).
CONTROLS = ["msg_ready", "cpl_valid", "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready",
            "reg_ack", "tdo_en"]
TESTBENCH = "xcheck_tb"


def check(options):
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)
    sources = [os.path.join(ROOT, "tests", "xcheck", TESTBENCH + ".sv"), options.netlist,
               options.slice_netlist] + gate_level_files(folder)
    status, lines, log = simulate(simulator_command(options.simulator), TESTBENCH, sources, folder, "x", [],
                                  "xcheck.log")
    seen = {}
    for line in lines:
        match = re.match(r"output (\w+): (\d+) samples, (\d+) unknown(?:, first at (\S+) ns)?", line)
        if match:
            seen[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    faults = [line for line in lines if line.startswith(("error", "Error", "%Error"))][:5]
    for name in CONTROLS:
        if name not in seen:
            faults.append("%s was not reported" % name)
            continue
        samples, unknown, first = seen[name]
        if samples == 0:
            faults.append("%s was never sampled" % name)
        elif unknown:
            faults.append("%s is unknown in %d of %d cycles, first at %s ns" % (name, unknown, samples, first))
    if status != 0 or "PASS" not in lines:
        faults.append(verdict_of_run(status, log))
    known = [name for name in CONTROLS if name in seen and seen[name][0] and not seen[name][1]]
    figure = "%d of %d control outputs known in every cycle after reset" % (len(known), len(CONTROLS))
    if faults:
        print("FAIL xcheck amo_top: %s" % figure)
        for fault in faults:
            print("  " + fault)
        if not seen:
            print(tail(lines))
        return 1
    print("PASS xcheck amo_top: %s (%d cycles)" % (figure, min(seen[name][0] for name in CONTROLS)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("slice_netlist", help="the slice's netlist")
    parser.add_argument("--out", default="build/checks/xcheck", help="work folder")
    parser.add_argument("--simulator", help="gate-level simulation command; default $GATE_SIM")
    options = parser.parse_args()
    try:
        return check(options)
    except (CheckError, OSError) as error:
        print("FAIL xcheck amo_top: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
