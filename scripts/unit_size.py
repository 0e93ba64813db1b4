#!/usr/bin/env python3
"""Cells and registers of a flat synthesized netlist by RTL unit, as reStructuredText tables."""

import argparse
import hashlib
import json
import re
import sys
import textwrap

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.])
""", re.X)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
OWN = "own registers"
NO_UNIT = "no unit"


class NetlistError(Exception):
    pass


# netlist reading

class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        self.text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group()), text)
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail(position, "cannot read '%s'" % self.text[position:position + 40].split("\n")[0])
            if match.lastgroup != "space":
                self.tokens.append((match.lastgroup, match.group(), position))
            position = match.end()
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail(len(self.text), "the netlist ends inside a statement")
        return self.tokens[self.index]

    def take(self, *expected):
        kind, value, position = self.peek()
        if expected and value not in expected and kind not in expected:
            self.fail(position, "expected %s, found '%s'" % (" or ".join(expected), value))
        self.index += 1
        return value

    def identifier(self):
        kind, value, position = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(position, "expected a name, found '%s'" % value)
        self.index += 1
        return value[1:] if kind == "escaped" else value


def read_range(reader):
    reader.take("[")
    high = int(reader.take("number"))
    low = high
    if reader.peek()[1] == ":":
        reader.take(":")
        low = int(reader.take("number"))
    reader.take("]")
    return high, low


def read_expression(reader, widths):
    kind, value, position = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_expression(reader, widths))
            if reader.take(",", "}") == "}":
                return bits
    if kind == "constant":
        reader.take()
        return [None]
    name = reader.identifier()
    if name not in widths:
        reader.fail(position, "net %s is not declared" % name)
    if reader.peek()[1] == "[":
        high, low = read_range(reader)
    elif widths[name] is None:
        return [name]
    else:
        high, low = widths[name]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def read_netlist(path):
    reader = Reader(path)
    if not reader.tokens:
        raise NetlistError("%s is empty" % path)
    reader.take("module")
    top = reader.identifier()
    reader.take("(")
    while reader.take("name", "escaped", ",", ")") != ")":
        pass
    reader.take(";")

    widths = {}
    directions = {}
    instances = []
    while True:
        if reader.index == len(reader.tokens):
            reader.fail(len(reader.text), "the netlist ends before endmodule")
        kind, value, position = reader.peek()
        if value == "endmodule":
            reader.take()
            break
        if value in DECLARATIONS:
            reader.take()
            bounds = read_range(reader) if reader.peek()[1] == "[" else None
            while True:
                name = reader.identifier()
                widths[name] = bounds
                if value != "wire":
                    directions[name] = value
                if reader.take(",", ";") == ";":
                    break
            continue
        if kind not in ("name", "escaped"):
            reader.fail(position, "cannot read a statement that starts with '%s'" % value)
        master = reader.identifier()
        if reader.peek()[0] not in ("name", "escaped"):
            reader.fail(position, "cannot read the statement '%s %s'" % (master, reader.peek()[1]))
        name = reader.identifier()
        reader.take("(")
        pins = {}
        if reader.peek()[1] != ")":
            while True:
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                pins[pin] = read_expression(reader, widths) if reader.peek()[1] != ")" else []
                reader.take(")")
                if reader.take(",", ")") == ")":
                    break
        else:
            reader.take(")")
        reader.take(";")
        instances.append((master, name, pins))
    if reader.index != len(reader.tokens):
        reader.fail(reader.tokens[reader.index][2], "more follows the end of module %s" % top)
    ports = {}
    for name, direction in directions.items():
        bounds = widths[name]
        if bounds is None:
            ports[name] = direction
        else:
            step = -1 if bounds[0] >= bounds[1] else 1
            for bit in range(bounds[0], bounds[1] + step, step):
                ports["%s[%d]" % (name, bit)] = direction
    return top, ports, instances


def read_lef(paths):
    pins = {}
    macros = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    pins[cell] = {}
                elif words[0] == "CLASS" and cell and pin is None and words[1] in ("BLOCK", "RING", "PAD"):
                    macros.add(cell)
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    bus = re.sub(r"\[\d+\]$", "", pin)
                    direction = words[1].lower()
                    if pins[cell].setdefault(bus, direction) != direction:
                        raise NetlistError("%s: bus %s of %s has pins of both directions" % (path, bus, cell))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell:
                        cell = None
    return pins, macros


def block_pins(path):
    top, ports, _ = read_netlist(path)
    return top, {re.sub(r"\[\d+\]$", "", bit): direction for bit, direction in ports.items()}


# cell kinds and units

def kind_of(master, lef_pins, macros, blocks):
    if master in blocks:
        return "block"
    if master in macros:
        return "memory"
    if master not in lef_pins:
        raise NetlistError("cell %s is in no LEF given and is no block netlist given" % master)
    if FLOP.match(master):
        return "flop"
    if LATCH.match(master):
        return "latch"
    if CLOCK_GATE.match(master):
        return "gate"
    return "logic"


def count_units(path, lef_pins, macros, blocks):
    top, ports, instances = read_netlist(path)
    names = []
    kinds = []
    units = []
    inputs = []
    outputs = []
    driver = {}
    loads = {}
    for bit, direction in ports.items():
        if direction == "input":
            driver[bit] = -1
        else:
            loads.setdefault(bit, []).append(-1)

    for index, (master, name, pins) in enumerate(instances):
        kind = kind_of(master, lef_pins, macros, blocks)
        directions = blocks[master] if kind == "block" else lef_pins[master]
        cell_inputs = []
        cell_outputs = []
        for pin, bits in pins.items():
            if pin not in directions:
                raise NetlistError("%s: %s %s has no pin %s" % (path, master, name, pin))
            for bit in bits:
                if bit is None:
                    continue
                if directions[pin] == "output":
                    if bit in driver:
                        raise NetlistError("%s: net %s has two drivers, the second %s" % (path, bit, name))
                    driver[bit] = index
                    cell_outputs.append(bit)
                elif directions[pin] == "input":
                    loads.setdefault(bit, []).append(index)
                    cell_inputs.append(bit)
                else:
                    raise NetlistError("%s: pin %s of %s is %s" % (path, pin, master, directions[pin]))
        names.append(name)
        kinds.append(kind)
        units.append(name.split(".")[0] if "." in name else (OWN if kind in ("flop", "latch", "gate", "memory") else None))
        inputs.append(cell_inputs)
        outputs.append(cell_outputs)

    for bit, readers in loads.items():
        if bit not in driver:
            raise NetlistError("%s: net %s has loads but no driver" % (path, bit))

    unit_names = sorted({unit for unit in units if unit})
    unit_bit = {unit: 1 << (number + 1) for number, unit in enumerate(unit_names)}
    boundary = 1

    def endpoint(index):
        if index < 0 or kinds[index] == "block":
            return boundary
        return unit_bit[units[index]]

    def cone(start, neighbours):
        masks = {}
        for origin in start:
            if origin in masks:
                continue
            stack = [(origin, False)]
            while stack:
                index, expanded = stack.pop()
                if expanded:
                    mask = 0
                    for other in neighbours(index):
                        mask |= endpoint(other) if other < 0 or kinds[other] != "logic" else masks[other]
                    masks[index] = mask
                    continue
                if index in masks:
                    continue
                masks[index] = None
                stack.append((index, True))
                for other in neighbours(index):
                    if other >= 0 and kinds[other] == "logic":
                        if other not in masks:
                            stack.append((other, False))
                        elif masks[other] is None:
                            raise NetlistError("%s: combinational loop through %s" % (path, names[other]))
        return masks

    logic = [index for index, kind in enumerate(kinds) if kind == "logic"]
    forward = cone(logic, lambda index: [other for bit in outputs[index] for other in loads.get(bit, [])])
    backward = cone(logic, lambda index: [driver[bit] for bit in inputs[index]])

    registers = {unit: 0 for unit in unit_names}
    for unit, kind in zip(units, kinds):
        if unit and kind in ("flop", "latch"):
            registers[unit] += 1

    # A cell that loads several units goes to one that also feeds it, and
    # among several to the one with the most registers, so that a wide
    # compare of one unit's state is not split by the units that wait on it.
    def pick(mask):
        choices = [unit for unit in unit_names if mask & unit_bit[unit]]
        return max(choices, key=lambda unit: (registers[unit], unit)) if choices else None

    for index in logic:
        if units[index]:
            continue
        loaded = forward[index] & ~boundary
        feeding = backward[index] & ~boundary
        units[index] = pick(loaded & feeding) or pick(loaded) or pick(feeding) or NO_UNIT

    unread = []
    for index, kind in enumerate(kinds):
        if kind not in ("flop", "latch"):
            continue
        reach = 0
        for bit in outputs[index]:
            for other in loads.get(bit, []):
                reach |= endpoint(other) if other < 0 or kinds[other] != "logic" else forward[other]
        if not reach:
            unread.append(names[index])

    rows = {}
    for unit, kind in zip(units, kinds):
        if kind == "block":
            continue
        row = rows.setdefault(unit, {"logic": 0, "flop": 0, "latch": 0, "gate": 0, "memory": 0})
        row[kind] += 1
    blocks_used = {}
    for master, _, _ in instances:
        if master in blocks:
            blocks_used[master] = blocks_used.get(master, 0) + 1
    return {"top": top, "path": path, "rows": rows, "blocks": blocks_used, "unread": unread}


# tables

def list_table(caption, header, rows):
    lines = [".. list-table:: %s" % caption, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines


def number(value):
    return "{:,}".format(value) if isinstance(value, int) else value


def unit_table(level):
    rows = level["rows"]
    cells = {unit: row["logic"] + row["flop"] + row["latch"] + row["gate"] for unit, row in rows.items()}
    order = sorted((unit for unit in rows if unit not in (OWN, NO_UNIT)), key=lambda unit: (-cells[unit], unit))
    order += [unit for unit in (OWN, NO_UNIT) if unit in rows]
    latches = any(row["latch"] for row in rows.values())
    header = ["Unit", "Cells", "Logic", "Flops"] + (["Latches"] if latches else []) + ["Clock gates", "Memories"]
    body = []
    for unit in order + ["total"]:
        if unit == "total":
            row = {kind: sum(item[kind] for item in rows.values()) for kind in ("logic", "flop", "latch", "gate", "memory")}
            total = sum(cells.values())
        else:
            row = rows[unit]
            total = cells[unit]
        name = unit if unit in (OWN, NO_UNIT, "total") else "``%s``" % unit
        body.append([name, number(total), number(row["logic"]), number(row["flop"])]
                    + ([number(row["latch"])] if latches else [])
                    + [number(row["gate"]), number(row["memory"])])
    caption = "Cells of ``%s`` by unit" % level["top"]
    text = ["Generated by ``scripts/unit_size.py`` from ``%s``." % level["path"], ""]
    return text + list_table(caption, header, body)


def level_cells(level):
    return sum(row["logic"] + row["flop"] + row["latch"] + row["gate"] for row in level["rows"].values())


def total_table(levels, reports, paths):
    names = [level["top"] for level in levels]
    copies = {name: 1 for name in names}
    for level in levels:
        for block, count in level["blocks"].items():
            if block in copies:
                copies[block] = count * copies[level["top"]] if level["top"] in copies else count
    top = [name for name in names if all(name not in level["blocks"] for level in levels)]

    def figure(name, key):
        report = reports.get(name)
        if report is None or report["figures"].get(key) is None:
            return "not yet measured"
        return number(report["figures"][key])

    header = ["Level", "Copies", "Synthesized cells", "Flops", "Placed cells", "Cells over all levels"]
    body = []
    for level in levels:
        name = level["top"]
        flops = sum(row["flop"] for row in level["rows"].values())
        body.append(["``%s``" % name, str(copies[name]), number(level_cells(level)), number(flops),
                     figure(name, "placed_cells"), figure(name, "all_levels_cells")])
    whole = sum(copies[level["top"]] * level_cells(level) for level in levels)
    whole_flops = sum(copies[level["top"]] * sum(row["flop"] for row in level["rows"].values()) for level in levels)
    placed = [reports.get(level["top"], {}).get("figures", {}).get("placed_cells") for level in levels]
    whole_placed = "not yet measured"
    if None not in placed:
        whole_placed = number(sum(copies[level["top"]] * count for level, count in zip(levels, placed)))
    body.append(["block", "", number(whole), number(whole_flops), whole_placed,
                 figure(top[0], "all_levels_cells") if len(top) == 1 else "not yet measured"])
    sources = ", ".join("``%s``" % path for path in paths)
    text = ["Generated by ``scripts/unit_size.py`` from %s" % sources]
    if reports:
        text[0] += " and the sign-off report%s %s" % ("s" if len(reports) > 1 else "",
                                                    ", ".join("``%s``" % report["path"] for report in reports.values()))
    text[0] += "."
    return textwrap.wrap(text[0], 76) + [""] + list_table("Cells of the block", header, body)


# sign-off reports

def read_report(path, netlists):
    with open(path) as handle:
        report = json.load(handle)
    for key in ("name", "figures", "inputs"):
        if key not in report:
            raise NetlistError("%s has no '%s'" % (path, key))
    report["path"] = path
    netlist = netlists.get(report["name"])
    if netlist:
        recorded = [digest for input_path, digest in report["inputs"].items() if input_path.endswith("/synth.v")]
        with open(netlist, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if digest not in recorded:
            raise NetlistError("%s was made from another synthesized netlist than %s" % (path, netlist))
    return report


def update(path, sections):
    with open(path) as handle:
        text = handle.read()
    for name, lines in sections.items():
        pattern = re.compile(r"(^\.\. unit_size: %s\n)(.*?)(^\.\. unit_size: end\n)" % re.escape(name), re.S | re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\n" + "\n".join(lines) + "\n\n" + match.group(3),
                                  text)
        if count != 1:
            raise NetlistError("%s has %d places marked for the table %s, not one" % (path, count, name))
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="flat synthesized netlists, blocks before the levels above them")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and memory")
    parser.add_argument("--report", action="append", default=[], help="sign-off report.json of a level")
    parser.add_argument("--update", help="document whose marked tables are replaced")
    options = parser.parse_args()

    try:
        lef_pins, macros = read_lef(options.lef)
        blocks = {}
        levels = []
        for path in options.netlists:
            level = count_units(path, lef_pins, macros, blocks)
            levels.append(level)
            blocks[level["top"]] = block_pins(path)[1]
        netlists = {level["top"]: level["path"] for level in levels}
        reports = {}
        for path in options.report:
            report = read_report(path, netlists)
            reports[report["name"]] = report
    except (NetlistError, OSError, ValueError) as error:
        print("FAIL unit_size: %s" % error)
        return 1

    sections = {level["top"]: unit_table(level) for level in levels}
    sections["total"] = total_table(levels, reports, options.netlists)
    for level in levels:
        if level["unread"]:
            print("%s: %d registers drive nothing, such as %s" % (level["top"], len(level["unread"]), level["unread"][0]),
                  file=sys.stderr)
    if options.update:
        try:
            update(options.update, sections)
        except (NetlistError, OSError) as error:
            print("FAIL unit_size: %s" % error)
            return 1
        print("unit_size: tables %s written into %s" % (", ".join(sections), options.update))
    else:
        print("\n\n".join("\n".join(lines) for lines in sections.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
