#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into inner wires.

Equivalence checking compares the functional ports only, so the scan outputs
that layout adds are taken off the netlist as they are taken off the RTL.
"""

import argparse
import re
import sys


def drop_outputs(text, top, names):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"drop_outputs: no module {top}")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        raise SystemExit(f"drop_outputs: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{name};", body)
        if count != 1:
            raise SystemExit(f"drop_outputs: {name} is declared {count} times as an output of {top}")
    return text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_outputs(text, args.top, args.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
