#!/usr/bin/env python3
"""Scan chain lengths of a level, as the flow recorded them, within 2% of each other."""

import argparse
import json
import re
import sys

LIMIT_PERCENT = 2.0


class CheckError(Exception):
    pass


def read_chains(path):
    try:
        with open(path) as handle:
            chains = json.load(handle)["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError("cannot read the chains from %s: %s" % (path, error))
    for index, chain in enumerate(chains):
        if not isinstance(chain.get("length"), int) or chain["length"] < 1:
            raise CheckError("chain %d of %s has no length" % (index, path))
        if "flops" in chain and len(chain["flops"]) != chain["length"]:
            raise CheckError("chain %d of %s lists %d flops for a length of %d" % (
                index, path, len(chain["flops"]), chain["length"]))
    return chains


# Each top chain must carry exactly one slice chain, whole, so that its
# length counts the slice segment.
def check_slice_segments(chains, slice_chains):
    by_flops = {tuple(chain["flops"]): chain["length"] for chain in slice_chains}
    faults = []
    for index, chain in enumerate(chains):
        segments = {}
        for name in chain.get("flops", []):
            match = re.match(r"^(u_slice_\d+)/(.*)$", name)
            if match:
                segments.setdefault(match.group(1), []).append(match.group(2))
        if len(segments) != 1:
            faults.append("top chain %d passes through %d slices" % (index, len(segments)))
        elif tuple(next(iter(segments.values()))) not in by_flops:
            faults.append("top chain %d holds a slice segment that is no whole slice chain" % index)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan_chains.json of a level")
    parser.add_argument("--count", type=int, required=True, help="the number of chains the level must have")
    parser.add_argument("--slice-chains", help="the slice's scan_chains.json, when the top is checked")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest spread, in percent")
    options = parser.parse_args()

    try:
        chains = read_chains(options.chains)
        slice_chains = read_chains(options.slice_chains) if options.slice_chains else None
    except CheckError as error:
        print("FAIL chain_balance: %s" % error)
        return 1

    faults = []
    if len(chains) != options.count:
        faults.append("%d chains, not %d" % (len(chains), options.count))
    if slice_chains is not None:
        faults += check_slice_segments(chains, slice_chains)
    lengths = [chain["length"] for chain in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if lengths else float("inf")
    if spread > options.limit:
        shortest = lengths.index(min(lengths))
        longest = lengths.index(max(lengths))
        faults.append("chain %d has %d flops and chain %d has %d" % (longest, max(lengths), shortest, min(lengths)))
    figure = "%d chains of %d to %d flops, %.2f%% apart (limit %.0f%%)" % (
        len(chains), min(lengths, default=0), max(lengths, default=0), spread, options.limit)
    print("%s chain_balance %s: %s" % ("FAIL" if faults else "PASS", options.chains, figure))
    for fault in faults[:10]:
        print("  " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
