#!/usr/bin/env python3
"""Flat timing of the top with the slice's netlist and parasitics under each of its eight instances."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
SLICES = ["u_slice_%d" % index for index in range(8)]
MODES = ["func", "mbist", "shift"]

# setup at SS and hold at FF in every mode, and hold at SS in shift
JUDGED = [("SS", mode, "setup") for mode in MODES] + [("FF", mode, "hold") for mode in MODES] + [
    ("SS", "shift", "hold")]

# masters that have a LEF view and no timing
PHYSICAL_ONLY = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

# messages of the SPEF reader that name an object the netlist lacks
SPEF_MISMATCH = re.compile(r"\[WARNING STA-16(47|50|54)\] (.*?): ")

# a message of the constraints reader about one of its lines, or an object
# that a constraint names and the netlist lacks
SDC_MESSAGE = re.compile(r"\[(WARNING|ERROR) STA-\d+\] (\S+\.sdc line \d+|(pin|port|net|instance|cell|clock) '[^']*' not found)")


class CheckError(Exception):
    pass


NUMBER = r"-?\d+(?:\.\d+)?"
PATH_LINES = [re.compile(pattern) for pattern in [
    r"$",
    r"-+$",
    r"\s+Delay\s+Time\s+Description$",
    r"\s*%s(\s+%s)?\s+\S.*$" % (NUMBER, NUMBER),
    r"\s+\(.*\)$",
    r"No paths found\.$",
    # a latch's borrowing: a heading, then a label and a figure a line
    r"Time Borrowing Information$",
    r"[A-Za-z][A-Za-z ]*[A-Za-z]\s+%s$" % NUMBER,
]]
SUMMARY_ROW = re.compile(r"(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(%s)$" % NUMBER)
SUMMARY_HEAD = re.compile(r"Startpoint\s+Endpoint\s+Slack$")


def read_paths(lines, where):
    """Full path reports: one entry a path, with its ends, group and slack."""
    paths = []
    path = None
    for number, line in lines:
        match = re.match(r"Startpoint: (\S+)( \(.*\))?$", line)
        if match:
            path = {"start": match.group(1), "end": None, "group": None}
            continue
        match = re.match(r"Endpoint: (\S+)( \(.*\))?$", line)
        if match and path is not None:
            path["end"] = match.group(1)
            continue
        match = re.match(r"Path Group: (\S.*)$", line)
        if match and path is not None:
            path["group"] = match.group(1)
            continue
        if re.match(r"Path Type: (max|min)$", line):
            continue
        match = re.match(r"\s*(%s)\s+slack \((MET|VIOLATED)\)$" % NUMBER, line)
        if match and path is not None and path["end"]:
            path["slack"] = float(match.group(1))
            if (path["slack"] < 0) != (match.group(2) == "VIOLATED"):
                raise CheckError("%s:%d: slack and verdict disagree" % (where, number))
            paths.append(path)
            path = None
            continue
        if not any(pattern.match(line) for pattern in PATH_LINES):
            raise CheckError("%s:%d: cannot read '%s'" % (where, number, line.strip()[:100]))
    if path is not None:
        raise CheckError("%s: a path report ends early" % where)
    return paths


def read_summary(lines, where):
    rows = []
    for number, line in lines:
        if line == "" or re.match(r"-+$", line) or SUMMARY_HEAD.match(line) or line == "No paths found.":
            continue
        match = SUMMARY_ROW.match(line)
        if not match:
            raise CheckError("%s:%d: cannot read '%s'" % (where, number, line.strip()[:100]))
        rows.append({"start": match.group(1), "end": match.group(2), "slack": float(match.group(3))})
    return rows


def slice_of(pin):
    head = pin.split("/", 1)[0]
    return head if head in SLICES and "/" in pin else None


def crosses(path):
    start, end = slice_of(path["start"]), slice_of(path["end"])
    return (start or end) is not None and start != end


def read_report(path, mode):
    """The Tcl's report, every line accounted for."""
    if not os.path.isfile(path):
        raise CheckError("no report %s" % path)
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)]
    if not lines or lines[-1][1] != "end":
        raise CheckError("the report %s ends early" % path)
    result = {"sections": {}, "annotation": [], "slices": {}}
    section = None
    body = []
    annotation = None

    def close():
        if section is not None:
            result["sections"][section] = body[:]

    for number, line in lines[:-1]:
        if annotation is not None:
            match = re.match(r"Found (\d+) partially unannotated drivers\.$", line)
            if not match:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line[:100]))
            annotation.append(int(match.group(1)))
            result["annotation"].append(annotation)
            annotation = None
            continue
        match = re.match(r"annotation (\S+) Found (\d+) unannotated drivers\.$", line)
        if match:
            annotation = [match.group(1), int(match.group(2))]
            continue
        match = re.match(r"section (\w+)$", line)
        if match:
            close()
            section, body = match.group(1), []
            continue
        if section is not None:
            body.append((number, line))
            continue
        words = line.split()
        if line.startswith("corner ") and len(words) == 4:
            result["corner"], result["mode"] = words[1], words[3]
        elif words[:1] == ["link"] and len(words) == 2:
            result["link"] = words[1]
        elif words[:1] == ["slice"] and len(words) == 4:
            result["slices"][words[1]] = (words[2], words[3])
        elif words[:1] in (["straps"], ["boundary"]) and len(words) == 2 and words[1].isdigit():
            result[words[0]] = int(words[1])
        elif words[:1] == ["setup_uncertainty"] and len(words) == 2:
            result["setup_uncertainty"] = words[1]
        elif words[:1] == ["clocks"]:
            result["clocks"] = words[1:]
        else:
            raise CheckError("%s:%d: cannot read '%s'" % (path, number, line[:100]))
    close()
    if annotation is not None:
        raise CheckError("%s: the annotation counts end early" % path)

    if result.get("mode") != mode:
        raise CheckError("%s is not of mode %s" % (path, mode))
    if result.get("link") != "1":
        raise CheckError("the design did not link")
    for name in SLICES:
        master, hierarchical = result["slices"].get(name, ("missing", "0"))
        if not re.match(r"amo_slice(_%s)?$" % name, master) or hierarchical != "1":
            raise CheckError("%s is not the slice's netlist but %s" % (name, master))
    counts = result["annotation"]
    if [entry[0] for entry in counts] != ["none", "top"] + SLICES:
        raise CheckError("%s: the parasitics were not all read" % path)
    for before, after in zip(counts, counts[1:]):
        if after[1] >= before[1]:
            raise CheckError("the parasitics of %s annotated no net" % after[0])
    if mode == "mbist" and result.get("straps", 0) < len(SLICES):
        raise CheckError("the BIST strap was found in %d slices" % result.get("straps", 0))
    if result.get("boundary", 0) == 0:
        raise CheckError("the slices have no boundary pins")
    if not result.get("clocks"):
        raise CheckError("the constraints made no clock")

    figures = {"annotation": counts[-1]}
    for check, delay in (("setup", "max"), ("hold", "min")):
        body = result["sections"].get(check)
        if body is None:
            raise CheckError("%s has no %s section" % (path, check))
        values = {}
        for number, line in body:
            match = re.match(r"(worst slack|tns) %s (%s)$" % (delay, NUMBER), line)
            if not match:
                raise CheckError("%s:%d: cannot read '%s'" % (path, number, line[:100]))
            values[match.group(1)] = float(match.group(2))
        if set(values) != {"worst slack", "tns"}:
            raise CheckError("%s: %s lacks its worst slack or total" % (path, check))
        paths = read_paths(result["sections"].get(check + "_path", []), path)
        crossing = [row for row in read_summary(result["sections"].get(check + "_crossing", []), path)
                    if crosses(row)]
        if not paths:
            raise CheckError("%s: no %s path was reported" % (path, check))
        if not crossing:
            raise CheckError("%s: no %s path crosses a slice boundary" % (path, check))
        worst = min(paths, key=lambda entry: entry["slack"])
        # the path report and the worst slack round apart by a few fs
        if abs(worst["slack"] - values["worst slack"]) > 0.01:
            raise CheckError("%s: the worst %s path (%.3f) is not the worst slack (%.3f)" % (
                path, check, worst["slack"], values["worst slack"]))
        figures[check] = {"wns": values["worst slack"], "tns": values["tns"], "worst": worst,
                          "crossing": min(crossing, key=lambda entry: entry["slack"])}
    return figures


def run(corner, mode, options, folder):
    report = os.path.join(folder, "%s_%s.rpt" % (corner, mode))
    log = os.path.join(folder, "%s_%s.log" % (corner, mode))
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_REPORT": report,
        "FLAT_TOP_NETLIST": options.top_netlist, "FLAT_SLICE_NETLIST": options.slice_netlist,
        "FLAT_TOP_SPEF": getattr(options, "top_spef_" + corner.lower()),
        "FLAT_SLICE_SPEF": getattr(options, "slice_spef_" + corner.lower()),
        "FLAT_CROSSING_PATHS": str(options.crossing_paths),
        "FLAT_SDC": sdc_file(options, mode),
    })
    environment.pop("SIGNOFF_MODE", None)
    if options.setup_uncertainty is not None:
        environment["FLAT_SETUP_UNCERTAINTY"] = "%g" % options.setup_uncertainty
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(options.pnr) + [SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                 cwd=ROOT, env=environment)
    seconds = time.time() - started
    return report, seconds, read_log(log, status)


def sdc_file(options, mode):
    """The top's hand-off constraints of the mode, or with no folder given, its source constraints."""
    if not options.sdc_dir:
        return os.path.join(ROOT, "constraints", "amo_top.sdc")
    path = os.path.join(os.path.abspath(options.sdc_dir), "amo_top_%s.sdc" % mode)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError("no hand-off constraints of mode %s (%s)" % (mode, path))
    return path


def read_log(log, status):
    """A crash, a black box or a constraint that names nothing stops the check. Parasitics of another layout are a
    fault, and the figures still count."""
    mismatched = {}
    with open(log, errors="replace") as handle:
        for line in handle:
            if SDC_MESSAGE.search(line):
                raise CheckError("the constraints were not all applied: %s" % line.strip()[:160])
            if line.startswith("[ERROR") or line.startswith("Error:"):
                raise CheckError("the layout tool stopped: %s" % line.strip()[:160])
            if "is neither a module nor a library cell" in line:
                raise CheckError("a cell is left a black box: %s" % line.strip()[:160])
            match = re.search(r"LEF master (\S+) has no liberty cell", line)
            if match and not PHYSICAL_ONLY.match(match.group(1)):
                raise CheckError("%s has no timing view" % match.group(1))
            match = SPEF_MISMATCH.match(line)
            if match:
                mismatched[match.group(2)] = mismatched.get(match.group(2), 0) + 1
    if status != 0:
        raise CheckError("the layout tool stopped with exit %d, see %s" % (status, log))
    return ["%s names %d%s nets or pins that the netlist lacks" % (
        os.path.relpath(name, ROOT), count, " or more" if count >= 1000 else "")
        for name, count in sorted(mismatched.items())]


def short(pin):
    return pin if len(pin) <= 60 else "..." + pin[-57:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_netlist")
    parser.add_argument("slice_netlist")
    for level in ("top", "slice"):
        for corner in ("ss", "ff"):
            parser.add_argument("--%s-spef-%s" % (level, corner), required=True,
                                help="the %s's own parasitics at %s" % (level, corner.upper()))
    parser.add_argument("--pnr", default=os.environ.get("PNR", ""),
                        help="layout tool command that runs a Tcl script; default $PNR")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--setup-uncertainty", type=float,
                        help="setup uncertainty in ps on every clock, in place of the SDC's")
    parser.add_argument("--crossing-paths", type=int, default=200,
                        help="paths a group searched for the worst one across a slice boundary")
    parser.add_argument("--sdc-dir",
                        help="folder of the top's hand-off constraints, amo_top_MODE.sdc, whose port budgets name "
                             "the reference registers of the top's own timing; default: the source constraints")
    parser.add_argument("--out", default="build/checks/flat_timing", help="work folder")
    options = parser.parse_args()

    rows = []
    faults = []
    try:
        if not options.pnr:
            raise CheckError("no layout tool: pass --pnr or set PNR (make sets it from tools/)")
        missing = []
        for name, label in (("top_netlist", "top netlist"), ("slice_netlist", "slice netlist"),
                            ("top_spef_ss", "top SPEF at SS"), ("top_spef_ff", "top SPEF at FF"),
                            ("slice_spef_ss", "slice SPEF at SS"), ("slice_spef_ff", "slice SPEF at FF")):
            path = os.path.abspath(getattr(options, name))
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append("no %s (%s)" % (label, getattr(options, name)))
            setattr(options, name, path)
        if missing:
            raise CheckError(", ".join(missing))
        folder = os.path.abspath(options.out)
        os.makedirs(folder, exist_ok=True)
        for corner in options.corners:
            for mode in options.modes:
                checks = [check for judged_corner, judged_mode, check in JUDGED
                          if (judged_corner, judged_mode) == (corner, mode)]
                if not checks:
                    continue
                report, seconds, mismatches = run(corner, mode, options, folder)
                for mismatch in mismatches:
                    if mismatch not in faults:
                        faults.append(mismatch)
                figures = read_report(report, mode)
                for check in checks:
                    rows.append((corner, mode, check, figures[check], seconds, figures["annotation"]))
        if not rows:
            raise CheckError("no corner and mode was timed")
    except (CheckError, OSError, ValueError) as error:
        print("FAIL flat_timing: %s" % error)
        return 1

    table = ["| corner | mode | check | WNS ps | TNS ps | worst path | crossing WNS ps | worst crossing path |",
             "|---|---|---|---|---|---|---|---|"]
    for corner, mode, check, figure, seconds, annotation in rows:
        worst, crossing = figure["worst"], figure["crossing"]
        table.append("| %s | %s | %s | %.3f | %.3f | %s -> %s | %.3f | %s -> %s |" % (
            corner, mode, check, figure["wns"], figure["tns"], worst["start"], worst["end"],
            crossing["slack"], crossing["start"], crossing["end"]))
        if figure["wns"] < 0 or crossing["slack"] < 0:
            faults.append("%s %s %s: WNS %.3f ps, TNS %.3f ps, crossing WNS %.3f ps" % (
                corner, mode, check, figure["wns"], figure["tns"], crossing["slack"]))
    table.append("")
    sessions = {(row[0], row[1]): row for row in rows}
    for (corner, mode), row in sessions.items():
        table.append("%s %s: %.0f s, %d drivers without parasitics, %d in part" % (
            corner, mode, row[4], row[5][1], row[5][2]))
    with open(os.path.join(folder, "summary.md"), "w") as handle:
        handle.write("\n".join(table) + "\n")

    worst_setup = min((row for row in rows if row[2] == "setup"), key=lambda row: row[3]["wns"], default=None)
    worst_hold = min((row for row in rows if row[2] == "hold"), key=lambda row: row[3]["wns"], default=None)
    text = []
    for label, row in (("setup", worst_setup), ("hold", worst_hold)):
        if row:
            crossing = min(entry[3]["crossing"]["slack"] for entry in rows if entry[2] == label)
            text.append("%s WNS %.3f ps, TNS %.3f ps (%s %s), crossing WNS %.3f ps" % (
                label, row[3]["wns"], row[3]["tns"], row[0], row[1], crossing))
    print("%s flat_timing: %s (limit: slack at least 0)" % ("FAIL" if faults else "PASS", "; ".join(text)))
    for fault in faults:
        print("  " + fault)
    for corner, mode, check, figure, seconds, annotation in rows:
        print("  %s %s %s worst: %s -> %s %.3f ps; crossing: %s -> %s %.3f ps" % (
            corner, mode, check, short(figure["worst"]["start"]), short(figure["worst"]["end"]),
            figure["worst"]["slack"], short(figure["crossing"]["start"]), short(figure["crossing"]["end"]),
            figure["crossing"]["slack"]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
