#!/usr/bin/env python3
"""Clock skew and insertion delay of a level, read from its database by the layout tool."""

import argparse
import json
import os
import shlex
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SKEW_LIMIT_PS = 50.0
INSERTION_LIMIT_PS = 500.0
# A built tree drives no register clock pin from the port itself, nor from a
# net this wide.
TREE_FANOUT = 100
BLOCK = "amo_slice"

READER = r"""
set ::env(FLOW_BUILD_DIR) {%(build_dir)s}
source {%(root)s/flow/%(level)s/setup.tcl}
set corners {%(corner_name)s %(corner)s}
set flavors [read_flavors]
load_libraries
if {[string match *.def {%(database)s}]} {
  read_physical $flavors $macro_lefs
  read_def {%(database)s}
} else {
  read_db {%(database)s}
}
read_sdc $sdc
source $platform_dir/setRC.tcl
level_rc
set_propagated_clock [all_clocks]
%(parasitics)s

set out [open {%(dump)s} w]
foreach clock [all_clocks] {
  puts $out [join [list clock [get_name $clock] [get_property $clock period]] "\t"]
}
set fanout [dict create]
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks eq ""} {
    puts $out "unclocked [get_full_name $pin]"
    continue
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  if {![dict exists $fanout $net_name]} {
    set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_property $driver instance] ref_name]}]
    dict set fanout $net_name [list $loads $driver_cell]
  }
  lassign [dict get $fanout $net_name] loads driver_cell
  set master [get_property [get_property $pin instance] ref_name]
  puts $out [join [list sink [get_full_name $pin] [join $clocks ,] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_max_fall] $master $loads $driver_cell $net_name] "\t"]
}
puts $out end
close $out
"""


class CheckError(Exception):
    pass


def kind_of(master):
    if master == BLOCK:
        return "block"
    if master.startswith("fake"):
        return "macro"
    return "register"


def read_dump(path):
    if not os.path.isfile(path):
        raise CheckError("the layout tool wrote no arrivals")
    sinks = []
    periods = {}
    unclocked = 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words == ["end"]:
                ended = True
            elif words and words[0] == "unclocked":
                unclocked += 1
            elif words and words[0] == "clock":
                try:
                    periods[words[1]] = float(words[2])
                except (IndexError, ValueError):
                    raise CheckError("%s:%d: cannot read '%s'" % (path, number, line.strip()[:100]))
            else:
                try:
                    _, pin, clocks, arrival, fall, master, loads, driver, net = line.rstrip("\n").split("\t")
                    sinks.append({"pin": pin, "clocks": clocks.split(","), "arrival": float(arrival),
                                  "fall": float(fall),
                                  "master": master, "kind": kind_of(master), "loads": int(loads),
                                  "driver": driver, "net": net})
                except ValueError:
                    raise CheckError("%s:%d: cannot read '%s'" % (path, number, line.strip()[:100]))
    if not ended:
        raise CheckError("the arrivals in %s end early" % path)
    if not periods:
        raise CheckError("the arrivals in %s name no clock period" % path)

    # Every clock has a 50% waveform. A register behind an inverted clock pin
    # sees its pin rise after the clock falls, half a period late: its
    # insertion delay counts from that edge, and its skew against the others
    # of that edge.
    for sink in sinks:
        sink["edge"] = "rise"
        period = periods.get(sink["clocks"][0])
        if period is None:
            raise CheckError("no period for clock %s" % sink["clocks"][0])
        if sink["arrival"] > sink["fall"]:
            sink["edge"] = "fall"
            sink["arrival"] -= period / 2.0
    return sinks, unclocked


def figures(values):
    return {"sinks": len(values), "min_ps": min(values), "mean_ps": statistics.mean(values),
            "max_ps": max(values), "skew_ps": max(values) - min(values)}


def judge(sinks, block_figures, options):
    faults = []
    results = {}
    by_clock = {}
    for sink in sinks:
        for clock in sink["clocks"]:
            name = clock if sink["edge"] == "rise" else clock + " (falling edge)"
            by_clock.setdefault(name, []).append(sink)
    if not by_clock:
        raise CheckError("no register clock pin has a clock")

    for clock, members in sorted(by_clock.items()):
        widest = max(members, key=lambda sink: (sink["driver"] == "port", sink["loads"]))
        if widest["loads"] > TREE_FANOUT or widest["driver"] == "port":
            faults.append("%s has no clock tree yet: net %s drives %d clock pins from %s" % (
                clock, widest["net"], widest["loads"], "the port" if widest["driver"] == "port" else widest["driver"]))
            continue

        # a block's registers lie between its own fastest and slowest arrival
        arrivals = []
        for sink in members:
            if sink["kind"] == "block":
                if block_figures is None:
                    raise CheckError("%s reaches a slice: pass the slice's own figures with --slice-report" % clock)
                if clock not in block_figures:
                    raise CheckError("the slice's figures have no clock %s" % clock)
                arrivals += [sink["arrival"] + block_figures[clock]["min_ps"],
                             sink["arrival"] + block_figures[clock]["max_ps"]]
            else:
                arrivals.append(sink["arrival"])
        result = figures(arrivals)
        registers = [sink["arrival"] for sink in members if sink["kind"] == "register"]
        result["register_skew_ps"] = max(registers) - min(registers) if registers else 0.0
        result["blocks"] = sum(1 for sink in members if sink["kind"] == "block")
        result["macros"] = sum(1 for sink in members if sink["kind"] == "macro")
        results[clock] = result
        if result["skew_ps"] > options.skew_limit:
            late = max(members, key=lambda sink: sink["arrival"])
            early = min(members, key=lambda sink: sink["arrival"])
            faults.append("%s: skew %.1f ps, from %s at %.1f ps to %s at %.1f ps" % (
                clock, result["skew_ps"], early["pin"], early["arrival"], late["pin"], late["arrival"]))
        if result["max_ps"] > options.insertion_limit:
            faults.append("%s: insertion delay reaches %.1f ps" % (clock, result["max_ps"]))
    return results, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["amo_slice", "amo_top"])
    parser.add_argument("database", help="the level's database (.odb) or DEF, with its clock tree")
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""),
                        help="layout tool command that runs a Tcl script; default $PNR")
    parser.add_argument("--corner", default="SS", choices=["SS", "TT", "FF"])
    parser.add_argument("--slice-report", help="the slice's own figures, for the top")
    parser.add_argument("--spef", help="parasitics to read in place of placement estimates")
    parser.add_argument("--report", help="where to write the figures as JSON")
    parser.add_argument("--out", default="build/checks/clock_tree", help="work folder")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS)
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_PS)
    options = parser.parse_args()
    name = "clock_tree %s" % options.level

    try:
        if not options.pnr:
            raise CheckError("no layout tool: pass --pnr or set PNR (make sets it from tools/)")
        database = os.path.abspath(options.database)
        if not os.path.isfile(database):
            raise CheckError("no database %s" % options.database)
        block_figures = None
        if options.slice_report:
            with open(options.slice_report) as handle:
                block_figures = json.load(handle)["clocks"]
        folder = os.path.abspath(os.path.join(options.out, options.level))
        os.makedirs(folder, exist_ok=True)
        dump = os.path.join(folder, "arrivals.txt")
        if os.path.exists(dump):
            os.remove(dump)
        parasitics = ("read_spef {%s}" % os.path.abspath(options.spef) if options.spef
                      else "estimate_parasitics -placement")
        script = os.path.join(folder, "arrivals.tcl")
        with open(script, "w") as handle:
            handle.write(READER % {"build_dir": os.path.dirname(database), "root": ROOT, "level": options.level,
                                   "corner_name": options.corner.lower(), "corner": options.corner,
                                   "database": database, "parasitics": parasitics, "dump": dump})
        log = os.path.join(folder, "arrivals.log")
        with open(log, "w") as handle:
            status = subprocess.call(shlex.split(options.pnr) + [script], stdout=handle,
                                     stderr=subprocess.STDOUT, cwd=ROOT)
        if status != 0:
            raise CheckError("the layout tool stopped with exit %d, see %s" % (status, log))
        sinks, unclocked = read_dump(dump)
        results, faults = judge(sinks, block_figures, options)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL %s: %s" % (name, error))
        return 1

    if options.report:
        with open(options.report, "w") as handle:
            json.dump({"level": options.level, "corner": options.corner, "clocks": results}, handle, indent=1)
    if not results:
        print("FAIL %s: no clock tree has been built in %s" % (name, options.database))
    else:
        text = "; ".join("%s insertion %.0f to %.0f ps, skew %.1f ps over %d sinks" % (
            clock, result["min_ps"], result["max_ps"], result["skew_ps"], result["sinks"])
            for clock, result in sorted(results.items()))
        print("%s %s at %s: %s (limits: skew %.0f ps, insertion %.0f ps)" % (
            "FAIL" if faults else "PASS", name, options.corner, text, options.skew_limit, options.insertion_limit))
    for fault in faults:
        print("  " + fault)
    if unclocked:
        print("  note: %d register clock pins have no clock" % unclocked)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
