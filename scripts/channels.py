#!/usr/bin/env python3
"""Widths of the channels between side-by-side slices in the top's DEF."""

import argparse
import re
import sys

LIMIT_UM = 12.0
SLICES = 8


class CheckError(Exception):
    pass


def read_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO %s\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)" % re.escape(macro), text, re.M | re.S)
    if not match:
        raise CheckError("%s gives no size for %s" % (path, macro))
    return float(match.group(1)), float(match.group(2))


def read_slices(path, master):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError("%s has no UNITS line or COMPONENTS section" % path)
    scale = float(units.group(1))
    slices = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[2] != master:
            continue
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise CheckError("%s: %s is not placed" % (path, words[1]))
        slices[words[1]] = (float(match.group(1)) / scale, float(match.group(2)) / scale, match.group(3))
    return slices


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's placed or final DEF")
    parser.add_argument("slice_lef", help="the slice's abstract, for its size")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest channel, in um")
    options = parser.parse_args()

    try:
        width, height = read_size(options.slice_lef, "amo_slice")
        slices = read_slices(options.def_file, "amo_slice")
    except (CheckError, OSError) as error:
        print("FAIL channels: %s" % error)
        return 1
    if len(slices) != SLICES:
        print("FAIL channels: %d slices in %s, not %d" % (len(slices), options.def_file, SLICES))
        return 1

    boxes = {}
    for name, (x, y, orient) in slices.items():
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[name] = (x, y, x + across, y + up)

    # Slices that share height stand in one row, and each pair of neighbours
    # in a row has a channel between them.
    channels = []
    faults = []
    for name, box in boxes.items():
        east = [other for other, other_box in boxes.items()
                if other != name and other_box[1] < box[3] and box[1] < other_box[3] and other_box[0] > box[0]]
        if not east:
            continue
        neighbour = min(east, key=lambda other: boxes[other][0])
        gap = boxes[neighbour][0] - box[2]
        channels.append((gap, name, neighbour))
        if gap <= 0:
            faults.append("%s and %s overlap by %.3f um" % (name, neighbour, -gap))
        elif gap > options.limit:
            faults.append("the channel between %s and %s is %.3f um" % (name, neighbour, gap))
    if not channels:
        faults.append("no two slices stand side by side")
    widths = [gap for gap, west, east in channels]
    figure = "%d channels of %.3f to %.3f um (limit %.0f um)" % (
        len(channels), min(widths, default=0), max(widths, default=0), options.limit)
    print("%s channels amo_top: %s" % ("FAIL" if faults else "PASS", figure))
    for fault in sorted(faults):
        print("  " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
