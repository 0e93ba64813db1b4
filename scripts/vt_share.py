#!/usr/bin/env python3
"""SLVT share of the standard cells in the slice, the top, and the block as a whole."""

import argparse
import re
import sys

LIMIT_PERCENT = 28.0
MACROS = {"fakeram7_64x256", "fakeregfile_64x64", "fakeram_32x46"}
BLOCK = "amo_slice"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


def count_cells(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    if modules != [top]:
        raise CheckError("%s holds modules %s, not %s alone" % (path, modules or "none", top))
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    counts = {"R": 0, "L": 0, "SL": 0, "blocks": 0, "macros": 0, "physical": 0}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        master = words[0]
        if len(words) < 2 or not re.match(r"^(\\\S+|[A-Za-z_]\w*)$", words[1]):
            raise CheckError("%s: cannot read the statement '%s'" % (path, " ".join(words)[:80]))
        if master == BLOCK and top != BLOCK:
            counts["blocks"] += 1
        elif master in MACROS:
            counts["macros"] += 1
        elif CELL.match(master):
            if PHYSICAL_ONLY.match(master):
                counts["physical"] += 1
            else:
                counts[CELL.match(master).group(1)] += 1
        else:
            raise CheckError("%s: %s is neither a kit cell, a macro nor the slice" % (path, master))
    return counts


def share(counts):
    total = counts["R"] + counts["L"] + counts["SL"]
    return (100.0 * counts["SL"] / total if total else 0.0), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_netlist")
    parser.add_argument("top_netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share, in percent")
    options = parser.parse_args()

    try:
        slice_counts = count_cells(options.slice_netlist, "amo_slice")
        top_counts = count_cells(options.top_netlist, "amo_top")
    except (CheckError, OSError, ValueError) as error:
        print("FAIL vt_share: %s" % error)
        return 1
    copies = top_counts["blocks"]
    if copies == 0:
        print("FAIL vt_share: the top instantiates no %s" % BLOCK)
        return 1
    whole = {flavor: top_counts[flavor] + copies * slice_counts[flavor] for flavor in ("R", "L", "SL")}

    rows = [("amo_slice", share(slice_counts)), ("amo_top", share(top_counts)),
            ("block (%d slices)" % copies, share(whole))]
    failed = [name for name, (percent, total) in rows if total == 0 or percent > options.limit]
    text = ", ".join("%s %.1f%% of %d" % (name, percent, total) for name, (percent, total) in rows)
    verdict = "FAIL" if failed else "PASS"
    print("%s vt_share: SLVT %s cells (limit %.0f%%)" % (verdict, text, options.limit))
    for name in failed:
        print("  %s is over the limit or has no cells" % name)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
