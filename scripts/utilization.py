#!/usr/bin/env python3
"""Utilization of the slice: standard cells, taps and macros over the core."""

import argparse
import os
import re
import sys

TARGET_PERCENT = 53.0
LOWEST_PERCENT = 52.0
HIGHEST_PERCENT = 56.0
FILL = re.compile(r"^(FILLER|DECAP)")
ROW_HEIGHT_UM = 0.27


class CheckError(Exception):
    pass


def platform_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
    names += ["fakeram7_64x256.lef", "fakeregfile_64x64.lef", "fakeram_32x46.lef"]
    return [os.path.join(folder, name) for name in names]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        raise CheckError("no cell sizes in %s" % " ".join(paths))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("%s has no UNITS line" % path)
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        x, y = float(x) / scale, float(y) / scale
        width = int(count_x) * float(step_x) / scale
        height = int(count_y) * ROW_HEIGHT_UM if int(count_y) > 1 else ROW_HEIGHT_UM
        rows.append((x, y, x + width, y + height))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no COMPONENTS section" % path)
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         " ".join(words))
        if not match:
            raise CheckError("%s: unplaced or unread component '%s'" % (path, " ".join(words)[:80]))
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / scale, float(y) / scale, orient))
    if len(components) != int(section.group(1)):
        raise CheckError("%s declares %s components and lists %d" % (path, section.group(1), len(components)))
    return rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the slice's placed or final DEF")
    parser.add_argument("--lowest", type=float, default=LOWEST_PERCENT)
    parser.add_argument("--highest", type=float, default=HIGHEST_PERCENT)
    options = parser.parse_args()

    try:
        sizes = read_sizes(platform_lefs())
        rows, components = read_def(options.def_file)
    except (CheckError, OSError) as error:
        print("FAIL utilization: %s" % error)
        return 1
    if not rows:
        print("FAIL utilization: %s has no rows" % options.def_file)
        return 1

    # The core is the box of the rows and the macros, which sit on its edge.
    boxes = list(rows)
    cells = taps = macros = 0.0
    unknown = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area = width * height
        if master.startswith("fake"):
            macros += area
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
        elif master.startswith("TAPCELL"):
            taps += area
        elif not FILL.match(master):
            cells += area
    if unknown:
        print("FAIL utilization: no size for %s" % " ".join(sorted(unknown)[:5]))
        return 1
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    core = (right - left) * (top - bottom)
    percent = 100.0 * (cells + taps + macros) / core
    verdict = "PASS" if options.lowest <= percent <= options.highest else "FAIL"
    print("%s utilization amo_slice: %.2f%% (cells %.0f, taps %.0f, macros %.0f um2 over a %.3f x %.3f um core; "
          "%.0f%% to %.0f%%)" % (verdict, percent, cells, taps, macros, right - left, top - bottom,
                                 options.lowest, options.highest))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
