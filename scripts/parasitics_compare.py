#!/usr/bin/env python3
"""Net-by-net comparison of two SPEF files of one layout: total capacitance
and summed resistance of each net, as the ratio of the second to the first."""

import argparse
import json
import statistics
import sys


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if head == "*D_NET":
                section = "net"
                if len(words) != 3:
                    sys.exit(f"{path}:{number}: unreadable D_NET line")
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]), 0.0, 0]
                continue
            if head == "*END":
                net = None
                section = None
                continue
            if section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
                continue
            if section == "map" and head.startswith("*"):
                section = None
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if section == "*RES":
                if len(words) != 4:
                    sys.exit(f"{path}:{number}: unreadable resistor line")
                nets[net][1] += float(words[3])
                nets[net][2] += 1
    if not nets:
        sys.exit(f"{path}: no D_NET found")
    return nets


def quantiles(values):
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return {"p01": pick(0.01), "p10": pick(0.10), "median": pick(0.5), "p90": pick(0.9),
            "p99": pick(0.99), "mean": statistics.fmean(values)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF that the ratios are taken against")
    parser.add_argument("other")
    parser.add_argument("--min-cap", type=float, default=1e-3, help="pF; smaller nets are left out")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()
    first = read_spef(args.reference)
    second = read_spef(args.other)
    common = [n for n in first if n in second and first[n][0] >= args.min_cap]
    missing = len([n for n in first if n not in second])
    if not common:
        sys.exit("no common nets")
    cap = [second[n][0] / first[n][0] for n in common]
    res = [second[n][1] / first[n][1] for n in common if first[n][1] > 0]
    result = {"nets": len(common), "only_in_reference": missing,
              "cap_ratio": quantiles(cap), "res_ratio": quantiles(res) if res else None}
    classes = [(0.001, 0.005), (0.005, 0.02), (0.02, 0.05), (0.05, 1e9)]
    result["cap_ratio_by_size"] = {}
    for low, high in classes:
        chosen = [second[n][0] / first[n][0] for n in common if low <= first[n][0] < high]
        if chosen:
            result["cap_ratio_by_size"][f"{low}-{high} pF"] = dict(quantiles(chosen), nets=len(chosen))
    text = json.dumps(result, indent=1)
    print(text)
    if args.json:
        with open(args.json, "w") as out:
            out.write(text + "\n")


if __name__ == "__main__":
    main()
