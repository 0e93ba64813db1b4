#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import bisect
import os
import re
import sys
from dataclasses import dataclass, field

UTILIZATION = 0.53
# The placed slice leaves room for what the clock tree, hold repair and
# timing repair add up to the route, about 3 points at a 14% allowance.
PLACED_ROOM = 0.04
UTILIZATION_TOLERANCE = 0.01
TAP_REACH_UM = 30.0
CHAIN_BALANCE = 0.02
MACRO_HALO_UM = 2.0
CHANNEL_MAX_UM = 12.0
SPINE_TRACK_SHARE = 0.60
TRACK_PITCH_UM = {"M4": 0.048, "M6": 0.064}
EDGE_UM = 0.5
# the core clock enters within this distance of the notch's inner corner
CLOCK_REACH_UM = 5.0

LEVELS = {
    "amo_slice": {"chains": 8, "top_layer": "M6", "slices": []},
    "amo_top": {
        "chains": 64,
        "top_layer": "M7",
        "slices": ["u_slice_%d" % index for index in range(8)],
    },
}
ROUTING_LAYERS = ["M%d" % index for index in range(1, 10)]
SOUTH_PORTS = re.compile(r"^(reg_|scan_|test_mode$|tck$|tms$|tdi$|tdo$|tdo_en$|trst_n$)")
WEST_PORTS = re.compile(r"^(msg_|cpl_|rst_n$)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


def unescape(name):
    return name.replace("\\", "")


def layer_index(name):
    return int(name[1:])


# views

@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    block: bool = False
    pins: dict = field(default_factory=dict)


def read_lef(path, masters):
    current = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = Master(words[1])
                masters[current.name] = current
            elif current is None:
                continue
            elif words[0] == "SIZE":
                current.width, current.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                current.block = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
                current.pins[pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                current.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == current.name:
                    current = None


# placed design

@dataclass
class Design:
    name: str = ""
    units: float = 1000.0
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    supply_layers: set = field(default_factory=set)


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    box: tuple = (0, 0, 0, 0)


def read_def(text):
    design = Design()
    section = None
    statement = []
    for line in text.splitlines():
        stripped = line.strip()
        if section is None:
            words = stripped.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design.name = words[1]
            elif words[0] == "UNITS":
                design.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                design.die = tuple(value / design.units for value in numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design.rows.append((x / design.units, y / design.units, (x + count * step) / design.units))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text_of = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            read_component(design, text_of)
        elif section == "PINS":
            read_pin(design, text_of)
        elif section == "NETS":
            read_net(design, text_of)
        elif section == "BLOCKAGES":
            read_blockage(design, text_of)
        elif section == "SPECIALNETS":
            design.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)\b", text_of))
    return design


def read_component(design, text):
    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if match:
        name, master, x, y, orient = match.groups()
        design.components[name] = Component(name, master, float(x) / design.units,
                                            float(y) / design.units, orient)


def read_pin(design, text):
    match = re.match(r"- (\S+) \+ NET (\S+)", text)
    if not match:
        return
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    pin = Pin(match.group(1), match.group(2), direction.group(1) if direction else "INOUT")
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if layer and place:
        units = design.units
        pin.layer = layer.group(1)
        pin.x, pin.y = float(place.group(1)) / units, float(place.group(2)) / units
        corners = [float(layer.group(index)) / units for index in range(2, 6)]
        xs = sorted(rotate(corners[0], corners[1], place.group(3))[0:1] + rotate(corners[2], corners[3], place.group(3))[0:1])
        ys = sorted(rotate(corners[0], corners[1], place.group(3))[1:2] + rotate(corners[2], corners[3], place.group(3))[1:2])
        pin.box = (pin.x + xs[0], pin.y + ys[0], pin.x + xs[1], pin.y + ys[1])
    design.pins[pin.name] = pin


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_net(design, text):
    match = re.match(r"- (\S+)", text)
    if not match:
        return
    members = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
    design.nets[match.group(1)] = members


def read_blockage(design, text):
    for kind, rest in re.findall(r"- (LAYER \S+|PLACEMENT)([^-]*)", text):
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
            box = tuple(float(value) / design.units for value in rect)
            design.blockages.append((kind.replace("LAYER ", ""), box))


# the design as a graph of pins

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) in ("OUTPUT", "INPUT_PORT"):
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        component = self.design.components.get(inst)
        return self.masters.get(component.master) if component else None

    def master_name(self, inst):
        component = self.design.components.get(inst)
        return component.master if component else ""

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            return "INPUT_PORT" if port and port.direction == "INPUT" else "OUTPUT_PORT"
        master = self.master(inst)
        return master.pins.get(unescape(pin), "INOUT") if master else "INOUT"

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, [])
                if self.direction(inst, pin) in ("INPUT", "OUTPUT_PORT")]

    def output(self, inst, pin):
        return self.net_of.get((inst, pin))

    def outputs(self, inst):
        master = self.master(inst)
        if master is None:
            return []
        return [self.net_of.get((inst, pin)) for pin, direction in master.pins.items()
                if direction == "OUTPUT" and (inst, pin) in self.net_of]

    def first_input(self, inst):
        master = self.master(inst)
        for pin, direction in master.pins.items():
            if direction == "INPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return net
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            name = self.master_name(source)
            net = self.net_of.get((source, "CLK")) if name.startswith("ICG") else self.first_input(source)
        return net

    def source_port(self, net):
        for _ in range(32):
            if net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            if not re.match(r"^(BUF|HB)", self.master_name(source)):
                return None
            net = self.first_input(source)
        return None

    def is_register(self, inst):
        return re.match(r"^(SDF|DFF|DLL|DHL|ASYNC)", self.master_name(inst)) is not None

    def sync_first_stage(self, inst):
        net = self.net_of.get((inst, "D"))
        for _ in range(4):
            if net is None or net not in self.driver:
                return False
            source, pin = self.driver[net]
            if source == "PIN":
                return False
            if self.is_register(source):
                return self.clock_root(source) != self.clock_root(inst)
            if not PASS_THROUGH.match(self.master_name(source)):
                return False
            net = self.first_input(source)
        return False


# chains

@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    length: int = 0
    inversions: int = 0
    lockups: int = 0
    steps: list = field(default_factory=list)
    scan_out: str = ""
    gate_enable: str = ""
    error: str = ""


# Repair can string 20 and more buffers on a long scan wire, as from a
# scan_in port to a first flop that leaf order placed across the spine.
def chain_next(netlist, net, depth=0):
    if net is None or depth > 64:
        return None
    loads = netlist.loads(net)
    for inst, pin in loads:
        name = netlist.master_name(inst)
        master = netlist.master(inst)
        if name.startswith("SDF") and pin == "SI":
            return ("flop", inst, pin, 0)
        if name.startswith("DLL") and pin == "D":
            return ("lockup", inst, pin, 0)
        if name.startswith("AND2") and inst.startswith("scan_out_gate_") and pin == "A":
            return ("gate", inst, pin, 0)
        if master is not None and master.block and unescape(pin).startswith("scan_in["):
            return ("block", inst, pin, 0)
    for inst, pin in loads:
        name = netlist.master_name(inst)
        if not PASS_THROUGH.match(name):
            continue
        for output in netlist.outputs(inst):
            found = chain_next(netlist, output, depth + 1)
            if found:
                kind, target, target_pin, inversions = found
                return (kind, target, target_pin, inversions + (1 if re.match(r"^(INV|CKINV)", name) else 0))
    return None


def trace_chains(netlist, count, block_chains):
    chains = []
    for index in range(count):
        chain = Chain(index)
        port = "scan_in[%d]" % index
        if port not in netlist.design.pins:
            chain.error = "port %s is missing" % port
            chains.append(chain)
            continue
        net = netlist.design.pins[port].net
        while True:
            found = chain_next(netlist, net)
            if found is None:
                chain.error = "stops at net %s" % net
                break
            kind, inst, pin, inverted = found
            chain.inversions += inverted
            if kind == "flop":
                chain.flops.append(inst)
                chain.steps.append(("flop", inst))
                chain.length += 1
                chain.inversions += 1
                net = netlist.output(inst, "QN")
            elif kind == "lockup":
                chain.lockups += 1
                chain.steps.append(("lockup", inst))
                net = netlist.output(inst, "Q")
            elif kind == "block":
                inner = int(re.search(r"\[(\d+)\]", unescape(pin)).group(1))
                inner_chain = block_chains[inner]
                chain.length += inner_chain.length
                chain.inversions += inner_chain.inversions
                chain.steps.append(("block", inst))
                net = netlist.output(inst, pin.replace("scan_in", "scan_out"))
            else:
                out = netlist.output(inst, "Y")
                ports = [pin for source, pin in netlist.design.nets.get(out, []) if source == "PIN"]
                chain.scan_out = unescape(ports[0]) if ports else ""
                chain.gate_enable = netlist.net_of.get((inst, "B"), "")
                break
            if len(chain.steps) > 200000:
                chain.error = "does not end"
                break
        chains.append(chain)
    return chains


# checks: each returns a list of faults

def check_utilization(context):
    design, masters = context["design"], context["masters"]
    faults = []
    target = float(context["settings"].get("utilization", "nan"))
    if abs(target - UTILIZATION) > 1e-9:
        faults.append("floorplan target is %s, not %.2f" % (target, UTILIZATION))
    if not design.rows:
        return faults + ["no rows"]
    left = min(row[0] for row in design.rows)
    right = max(row[2] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    top = max(row[1] for row in design.rows) + 0.27
    core = (right - left) * (top - bottom)
    used = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            return faults + ["no view of %s" % component.master]
        if component.master.startswith(("FILLER", "DECAP")):
            continue
        used += master.width * master.height
    share = used / core
    context["figures"]["utilization_pct"] = round(100 * share, 2)
    if share < UTILIZATION - PLACED_ROOM or share > UTILIZATION + UTILIZATION_TOLERANCE:
        faults.append("utilization %.1f%% is not within %.0f%% to %.0f%%"
                      % (100 * share, 100 * (UTILIZATION - PLACED_ROOM),
                         100 * (UTILIZATION + UTILIZATION_TOLERANCE)))
    return faults


def macro_boxes(context):
    boxes = {}
    for component in context["design"].components.values():
        master = context["masters"].get(component.master)
        if master is not None and master.block:
            width, height = master.width, master.height
            if component.orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes[component.name] = (component.x, component.y, component.x + width, component.y + height)
    return boxes


def near(a, b, tolerance=0.5):
    return abs(a - b) <= tolerance


def check_slice_macros(context):
    design = context["design"]
    boxes = macro_boxes(context)
    faults = []
    by_master = {}
    for name in boxes:
        by_master.setdefault(design.components[name].master, []).append(name)
    banks = sorted(by_master.get("fakeram7_64x256", []), key=lambda name: boxes[name][0])
    small = by_master.get("fakeregfile_64x64", []) + by_master.get("fakeram_32x46", [])
    if len(banks) != 2 or len(small) != 3:
        return ["expected two banks and three small macros, found %d and %d" % (len(banks), len(small))]
    die_left, die_bottom, die_right, die_top = design.die
    core_bottom = die_bottom + float(context["settings"].get("margin", "0"))
    west, east = banks
    if design.components[west].orient != "FN" or design.components[east].orient != "N":
        faults.append("banks are %s and %s, not mirrored with their pin edges facing each other"
                      % (design.components[west].orient, design.components[east].orient))
    for name in banks + small:
        if not near(boxes[name][1], core_bottom):
            faults.append("%s is not on the far edge from the pins" % name)
    corner_west = die_left + float(context["settings"].get("margin", "0"))
    corner_east = die_right - float(context["settings"].get("margin", "0"))
    if not near(boxes[west][0], corner_west) or not near(boxes[east][2], corner_east):
        faults.append("banks are not in the far corners")
    for name in small:
        if boxes[name][0] < boxes[west][2] or boxes[name][2] > boxes[east][0]:
            faults.append("%s is not between the banks" % name)
    return faults


def check_top_macros(context):
    design, settings = context["design"], context["settings"]
    boxes = macro_boxes(context)
    faults = []
    slices = LEVELS["amo_top"]["slices"]
    missing = [name for name in slices if name not in boxes]
    if missing:
        return ["slices missing: %s" % " ".join(missing)]
    margin = float(settings.get("margin", "0"))
    long_arm = slices[:5]
    short_arm = slices[5:]
    for name in long_arm:
        if design.components[name].orient != "N" or not near(boxes[name][1], design.die[1] + margin):
            faults.append("%s is not R0 on the south edge" % name)
    for below, name in zip(long_arm, short_arm):
        if design.components[name].orient != "FS":
            faults.append("%s is not MX" % name)
        if not near(boxes[name][0], boxes[below][0]):
            faults.append("%s is not above %s" % (name, below))
        if not near(boxes[name][3], design.die[3] - margin):
            faults.append("%s is not on the north edge" % name)
    for row in (long_arm, short_arm):
        for west, east in zip(row, row[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if gap <= 0 or gap > CHANNEL_MAX_UM:
                faults.append("channel between %s and %s is %.2f um" % (west, east, gap))
    spine = boxes[short_arm[0]][1] - boxes[long_arm[0]][3]
    context["figures"]["spine_um"] = round(spine, 3)
    notch = (boxes[short_arm[-1]][2], boxes[short_arm[-1]][1], design.die[2], design.die[3])
    context["notch"] = notch
    context["spine"] = (boxes[long_arm[0]][3], boxes[short_arm[0]][1])
    covered = {kind for kind, box in design.blockages if contains(box, notch, 12.5)}
    for kind, box in design.blockages:
        if kind == "PLACEMENT" and contains(box, notch, 12.5):
            context["notch_corner"] = (box[0], box[1])
    for kind in ["PLACEMENT"] + ROUTING_LAYERS:
        if kind not in covered:
            faults.append("the notch has no %s blockage" % kind.lower())
    return faults


def contains(outer, inner, slack=0.5):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepout(context):
    design, masters = context["design"], context["masters"]
    boxes = macro_boxes(context)
    halo = MACRO_HALO_UM - 0.01
    grown = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, box in boxes.items()]
    faults = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or master.block:
            continue
        box = (component.x, component.y, component.x + master.width, component.y + master.height)
        for name, keepout in grown:
            if overlaps(box, keepout):
                faults.append("%s lies in the keep-out of %s" % (component.name, name))
                break
        if "spine" in context and not (context["spine"][0] <= box[1] and box[3] <= context["spine"][1]):
            faults.append("%s lies outside the spine" % component.name)
        if len(faults) > 20:
            break
    return faults


def edge_of(design, pin):
    left, bottom, right, top = design.die
    box = pin.box
    if near(box[3], top, EDGE_UM):
        return "north"
    if near(box[1], bottom, EDGE_UM):
        return "south"
    if near(box[0], left, EDGE_UM):
        return "west"
    if near(box[2], right, EDGE_UM):
        return "east"
    return "inside"


def signal_pins(design):
    return [pin for pin in design.pins.values() if pin.net not in ("VDD", "VSS") and pin.layer]


def check_slice_pins(context):
    design = context["design"]
    faults = []
    pins = signal_pins(design)
    if len(pins) != len([pin for pin in design.pins.values() if pin.net not in ("VDD", "VSS")]):
        faults.append("some pins are not placed")
    for pin in pins:
        if edge_of(design, pin) != "north":
            faults.append("%s is on the %s edge" % (pin.name, edge_of(design, pin)))
    clock = design.pins.get("clk")
    middle = (design.die[0] + design.die[2]) / 2
    if clock is None or abs(clock.x - middle) > 0.01 * (design.die[2] - design.die[0]):
        faults.append("clk is not at the middle of the pin edge")
    return faults[:20]


def check_top_pins(context):
    design = context["design"]
    faults = []
    spine_bottom, spine_top = context.get("spine", (None, None))
    notch = context.get("notch")
    if notch is None:
        return ["the slices' placement gives no spine"]
    boxes = macro_boxes(context)
    long_arm = LEVELS["amo_top"]["slices"][:5]
    channels = [(boxes[west][2], boxes[east][0]) for west, east in zip(long_arm, long_arm[1:])]
    for pin in signal_pins(design):
        name = unescape(pin.name)
        side = edge_of(design, pin)
        on_notch_edge = notch[1] - 1.0 <= pin.box[3] <= notch[1]
        if name == "clk":
            corner = context.get("notch_corner", (notch[2], notch[1]))
            good = on_notch_edge and corner[0] <= pin.x <= corner[0] + CLOCK_REACH_UM
            where = "the west end of the notch's south edge"
        elif name.startswith("axi_"):
            good = on_notch_edge and notch[0] <= pin.x <= notch[2]
            where = "the notch's south edge"
        elif WEST_PORTS.match(name):
            good = side == "west" and spine_bottom <= pin.y <= spine_top
            where = "the west end of the spine"
        elif SOUTH_PORTS.match(name):
            good = side == "south" and any(left <= pin.x <= right for left, right in channels)
            where = "a channel on the south edge"
        else:
            good = False
            where = "no assigned edge"
        if not good:
            faults.append("%s is not on %s" % (name, where))
    unplaced = [pin.name for pin in design.pins.values() if pin.net not in ("VDD", "VSS") and not pin.layer]
    if unplaced:
        faults.append("%d pins are not placed" % len(unplaced))
    return faults[:20]


def check_taps(context):
    design, masters = context["design"], context["masters"]
    rows = {}
    cells = []
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or master.block:
            continue
        row = round(component.y / 0.27)
        center = component.x + master.width / 2
        if component.master.startswith("TAPCELL"):
            rows.setdefault(row, []).append(center)
        elif not component.master.startswith(("FILLER", "DECAP")):
            cells.append((component.name, row, center))
    for positions in rows.values():
        positions.sort()

    def reach(row, x):
        positions = rows.get(row, [])
        index = bisect.bisect_left(positions, x)
        return min((abs(neighbour - x) for neighbour in positions[max(0, index - 1):index + 1]),
                   default=float("inf"))

    faults = []
    far = 0
    for name, row, x in cells:
        lower = min(reach(row, x), reach(row - 1, x))
        upper = min(reach(row, x), reach(row + 1, x))
        if max(lower, upper) > TAP_REACH_UM:
            far += 1
            if len(faults) < 10:
                faults.append("%s is %.1f um from a tap" % (name, max(lower, upper)))
    context["figures"]["cells_beyond_tap_reach"] = far
    return faults


def check_chains(context):
    netlist, level = context["netlist"], context["level"]
    count = LEVELS[level]["chains"]
    chains = trace_chains(netlist, count, context.get("block_chains", []))
    context["chains"] = chains
    faults = []
    on_chain = {}
    for chain in chains:
        if chain.error:
            faults.append("chain %d %s" % (chain.index, chain.error))
            continue
        if chain.scan_out != "scan_out[%d]" % chain.index:
            faults.append("chain %d ends at %s" % (chain.index, chain.scan_out or "no port"))
        if netlist.source_port(chain.gate_enable) != "test_mode":
            faults.append("chain %d: its scan_out gate is not enabled by test_mode" % chain.index)
        for flop in chain.flops:
            on_chain[flop] = on_chain.get(flop, 0) + 1
    scan_flops = [name for name, component in netlist.design.components.items()
                  if component.master.startswith("SDF")]
    missing = [name for name in scan_flops if on_chain.get(name, 0) != 1]
    if missing:
        faults.append("%d scan flops are not on exactly one chain, such as %s" % (len(missing), missing[0]))
    lengths = [chain.length for chain in chains if not chain.error]
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        context["figures"]["chain_lengths"] = [min(lengths), max(lengths)]
        if spread > CHAIN_BALANCE:
            faults.append("chains run from %d to %d flops, %.1f%% apart" % (min(lengths), max(lengths), 100 * spread))
    return faults


def check_lockups(context):
    netlist = context["netlist"]
    faults = []
    for chain in context.get("chains") or trace_chains(netlist, LEVELS[context["level"]]["chains"],
                                                        context.get("block_chains", [])):
        previous = None
        latched = False
        for kind, inst in chain.steps:
            if kind == "lockup":
                latched = True
                continue
            if kind == "flop":
                if previous is not None and not latched:
                    if netlist.clock_root(previous) != netlist.clock_root(inst):
                        faults.append("chain %d changes clock at %s without a lockup" % (chain.index, inst))
                previous = inst
            if kind == "block" and previous is not None and not latched:
                faults.append("chain %d enters %s without a lockup" % (chain.index, inst))
            latched = False
    return faults[:20]


def check_chain_ends(context):
    netlist = context["netlist"]
    faults = []
    gates = [name for name in netlist.design.components if name.startswith("scan_out_gate_")]
    if not gates:
        return ["no scan_out gates"]
    for gate in gates:
        net = netlist.net_of.get((gate, "A"))
        for _ in range(16):
            source, pin = netlist.driver.get(net, ("PIN", ""))
            if source == "PIN" or not PASS_THROUGH.match(netlist.master_name(source)):
                break
            net = netlist.first_input(source)
        if source != "PIN" and netlist.master_name(source).startswith("SDF") and netlist.sync_first_stage(source):
            faults.append("%s takes the synchronizer stage %s" % (gate, source))
    return faults


def check_scan_enable(context):
    netlist = context["netlist"]
    design = netlist.design
    port = design.pins.get("scan_en")
    if port is None:
        return ["no scan_en port"]
    faults = []
    direct = len(netlist.loads(port.net))
    context["figures"]["scan_en_port_fanout"] = direct
    if direct > 64:
        faults.append("scan_en drives %d loads without a buffer tree" % direct)
    reached = set()
    frontier = [port.net]
    while frontier:
        net = frontier.pop()
        for inst, pin in netlist.loads(net):
            if PASS_THROUGH.match(netlist.master_name(inst)):
                frontier.extend(netlist.outputs(inst))
            else:
                reached.add((inst, pin))
    for name, component in design.components.items():
        if component.master.startswith("SDF") and (name, "SE") not in reached:
            faults.append("%s/SE is not on the scan_en tree" % name)
            break
    return faults


def check_layers(context):
    design, level, settings = context["design"], context["level"], context["settings"]
    top = LEVELS[level]["top_layer"]
    faults = []
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        match = re.match(r"^(M\d)-(M\d)$", value)
        if not match:
            faults.append("%s is not set" % key)
            continue
        lowest, highest = match.groups()
        if layer_index(lowest) < 1 or highest != top:
            faults.append("%s is %s, not within M1-%s up to %s" % (key, value, top, top))
    for pin in signal_pins(design):
        if layer_index(pin.layer) > layer_index(top):
            faults.append("pin %s is on %s" % (pin.name, pin.layer))
            break
    if level == "amo_slice":
        supply = {pin.layer for pin in design.pins.values() if pin.net in ("VDD", "VSS") and pin.layer}
        if supply != {top} or any(layer_index(layer) > layer_index(top) for layer in design.supply_layers):
            faults.append("supply reaches %s, pins on %s" % (sorted(design.supply_layers), sorted(supply)))
    return faults


def check_spine(context):
    design, netlist = context["design"], context["netlist"]
    if "spine" not in context:
        return ["the slices' placement gives no spine"]
    bottom, top = context["spine"]
    height = top - bottom
    capacity = sum(height / pitch for pitch in TRACK_PITCH_UM.values())
    positions = {}
    for name, component in design.components.items():
        master = context["masters"].get(component.master)
        if master is not None and not master.block:
            positions[name] = component.x + master.width / 2
    boxes = macro_boxes(context)
    cuts = [(box[0] + box[2]) / 2 for name, box in boxes.items() if name in LEVELS["amo_top"]["slices"][:5]]
    worst = 0
    for cut in cuts:
        crossing = 0
        for net, members in design.nets.items():
            xs = []
            for inst, pin in members:
                if inst == "PIN":
                    if pin in design.pins and design.pins[pin].layer:
                        xs.append(design.pins[pin].x)
                elif inst in positions:
                    xs.append(positions[inst])
                elif inst in boxes:
                    xs.append((boxes[inst][0] + boxes[inst][2]) / 2)
            if xs and min(xs) < cut < max(xs):
                crossing += 1
        worst = max(worst, crossing)
    context["figures"]["spine_crossing_nets"] = worst
    context["figures"]["spine_track_share"] = round(worst / capacity, 3)
    if worst > SPINE_TRACK_SHARE * capacity:
        return ["%d nets cross the spine where %d M4 and M6 tracks give room for %d"
                % (worst, capacity, SPINE_TRACK_SHARE * capacity)]
    return []


CHECKS = {
    "amo_slice": [
        ("utilization", check_utilization),
        ("macros", check_slice_macros),
        ("keepout", check_keepout),
        ("pins", check_slice_pins),
        ("taps", check_taps),
        ("chains", check_chains),
        ("lockups", check_lockups),
        ("chain_ends", check_chain_ends),
        ("scan_enable", check_scan_enable),
        ("layers", check_layers),
    ],
    "amo_top": [
        ("macros", check_top_macros),
        ("keepout", check_keepout),
        ("pins", check_top_pins),
        ("taps", check_taps),
        ("chains", check_chains),
        ("lockups", check_lockups),
        ("chain_ends", check_chain_ends),
        ("scan_enable", check_scan_enable),
        ("layers", check_layers),
        ("spine", check_spine),
    ],
}


# inputs

def platform_lefs():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in ("R", "L", "SL")]
    names += ["fakeram7_64x256.lef", "fakeregfile_64x64.lef", "fakeram_32x46.lef"]
    return [os.path.join(folder, name) for name in names]


def slice_master(slice_design):
    left, bottom, right, top = slice_design.die
    master = Master("amo_slice", right - left, top - bottom, True)
    for pin in slice_design.pins.values():
        master.pins[unescape(pin.name)] = {"INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(pin.direction, "INOUT")
    return master


def build_context(level, def_text, settings_text, masters, block_chains):
    design = read_def(def_text)
    settings = {}
    for text in settings_text:
        for line in text.splitlines():
            match = re.match(r"\s*set (\w+) (.+?)\s*$", line)
            if match and match.group(1) not in settings:
                settings[match.group(1)] = match.group(2)
    context = {
        "level": level,
        "design": design,
        "masters": masters,
        "settings": settings,
        "figures": {},
        "block_chains": block_chains,
    }
    context["netlist"] = Netlist(design, masters)
    return context


def run_checks(context, only=None):
    results = {}
    for name, check in CHECKS[context["level"]]:
        if name == "keepout" and context["level"] == "amo_top" and "spine" not in context:
            check_top_macros(context)
        if only is not None and name not in only and name not in ("macros", "chains"):
            continue
        try:
            results[name] = check(context)
        except Exception as error:  # a check that cannot run fails
            results[name] = ["could not run: %r" % error]
    return results


# spoiled copies, one a check

def spoil_line(text, pattern, change):
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            lines[index] = change(line)
            return "\n".join(lines)
    raise ValueError("nothing matches %s" % pattern)


def move(line, dx, dy):
    def shift(match):
        return "( %d %d )" % (int(match.group(1)) + dx, int(match.group(2)) + dy)
    return re.sub(r"\( (-?\d+) (-?\d+) \)", shift, line, count=1)


def drop_from_net(text, inst, pin):
    token = " ( %s %s )" % (inst, pin)
    if token not in text:
        raise ValueError("no%s" % token)
    return text.replace(token, "", 1)


def add_to_net(text, net, inst, pin):
    match = re.search(r"^(\s+- %s )" % re.escape(net), text.split("\nNETS ", 1)[1], re.M)
    if match is None:
        raise ValueError("no net %s" % net)
    head, nets = text.split("\nNETS ", 1)
    nets = nets[:match.end(1)] + "( %s %s ) " % (inst, pin) + nets[match.end(1):]
    return head + "\nNETS " + nets


def reconnect(text, netlist, inst, pin, net):
    return add_to_net(drop_from_net(text, inst, pin), net, inst, pin)


def spoil_pin(text, name, dx, dy):
    head, pins = text.split("\nPINS ", 1)
    start = pins.index("- %s + NET" % name)
    match = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)").search(pins, start)
    moved = "+ PLACED ( %d %d )" % (int(match.group(1)) + dx, int(match.group(2)) + dy)
    return head + "\nPINS " + pins[:match.start()] + moved + pins[match.end():]


def place_over_macro(line, context):
    name, box = sorted(macro_boxes(context).items())[0]
    units = context["design"].units
    return re.sub(r"\( (-?\d+) (-?\d+) \)", "( %d %d )" % ((box[0] + box[2]) / 2 * units,
                                                         (box[1] + box[3]) / 2 * units), line, count=1)


def bypass_lockup(text, netlist, lockup):
    data = netlist.net_of[(lockup, "D")]
    for inst, pin in netlist.loads(netlist.output(lockup, "Q")):
        text = reconnect(text, netlist, inst, pin, data)
    return text


def spoilers(level, context):
    netlist = context["netlist"]
    chains = [chain for chain in context.get("chains") or [] if not chain.error]
    foreign_clock = netlist.design.pins["test_mode"].net
    spoiled = {}
    if level == "amo_slice":
        spoiled["utilization"] = ("def", lambda text: "\n".join(
            line for number, line in enumerate(text.splitlines())
            if not (number % 4 == 0 and re.match(r"\s+- \S+ (?!TAPCELL)\S+_ASAP7_75t_\S+ \+ PLACED", line))))
        spoiled["macros"] = ("def", lambda text: spoil_line(
            text, r" fakeram7_64x256 .* FN ;", lambda line: line.replace(" FN ;", " N ;")))
        spoiled["pins"] = ("def", lambda text: spoil_pin(text, "clk", -20000, 0))
    else:
        spoiled["macros"] = ("def", lambda text: spoil_line(
            text, r"^\s+- u_slice_4 amo_slice ", lambda line: move(line, 5000, 0)))
        spoiled["pins"] = ("def", lambda text: spoil_pin(text, "msg_valid", 100000, 0))

        def shrink_spine(text):
            for name in LEVELS["amo_top"]["slices"][5:]:
                text = spoil_line(text, r"^\s+- %s amo_slice " % name, lambda line: move(line, 0, -70000))
            return text
        spoiled["spine"] = ("def", shrink_spine)
    spoiled["keepout"] = ("def", lambda text: spoil_line(
        text, r"^\s+- \S+ (?!TAPCELL)\S+_ASAP7_75t_\S+ \+ PLACED", lambda line: place_over_macro(line, context)))
    spoiled["taps"] = ("def", lambda text: "\n".join(
        line for line in text.splitlines() if " TAPCELL_ASAP7_75t_R " not in line))
    spoiled["layers"] = ("settings", lambda text: re.sub(
        r"set signal_layers M(\d)-M(\d)", lambda m: "set signal_layers M%s-M%d" % (m.group(1), int(m.group(2)) + 1), text))
    first_scan_flop = next(name for name, component in netlist.design.components.items()
                           if component.master.startswith("SDF"))
    spoiled["scan_enable"] = ("def", lambda text: drop_from_net(text, first_scan_flop, "SE"))
    if chains:
        chain = chains[0]
        middle = chain.flops[len(chain.flops) // 2]
        spoiled["chains"] = ("def", lambda text: drop_from_net(text, middle, "SI"))
        lockup = next((inst for kind, inst in chain.steps if kind == "lockup"), None)
        if lockup:
            spoiled["lockups"] = ("def", lambda text: bypass_lockup(text, netlist, lockup))
        else:
            # the second flop of chain 0 moves to another clock
            spoiled["lockups"] = ("def", lambda text: reconnect(text, netlist, chain.flops[1], "CLK", foreign_clock))
        stage = next((name for name, component in netlist.design.components.items()
                      if component.master.startswith("SDF") and netlist.sync_first_stage(name)), None)

        def end_on_stage(text):
            target = stage
            if target is None:
                # make one: another clock, and data straight from a register
                target = chain.flops[0]
                text = reconnect(text, netlist, target, "CLK", foreign_clock)
                text = reconnect(text, netlist, target, "D", netlist.output(chain.flops[1], "QN"))
            return reconnect(text, netlist, "scan_out_gate_0", "A", netlist.output(target, "QN"))
        spoiled["chain_ends"] = ("def", end_on_stage)
    return spoiled


def self_test(level, def_text, settings_text, masters, block_chains, baseline):
    failures = []
    for name, (kind, spoil) in spoilers(level, baseline).items():
        if spoil is None:
            failures.append("%s: no spoiled input" % name)
            continue
        try:
            if kind == "def":
                context = build_context(level, spoil(def_text), settings_text, masters, block_chains)
            else:
                context = build_context(level, def_text, [spoil(text) for text in settings_text], masters, block_chains)
        except Exception as error:
            failures.append("%s: the spoiled input could not be made: %r" % (name, error))
            continue
        results = run_checks(context, only={name})
        if results.get(name):
            print("self-test %-12s fails as it must: %s" % (name, results[name][0]))
        else:
            failures.append("%s: passes a spoiled input" % name)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", help="the level's placed DEF")
    parser.add_argument("--slice-def", help="the slice's placed DEF, for the top's chains")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--self-test", action="store_true",
                        help="also run each check on a copy spoiled for it, where it must fail")
    options = parser.parse_args()

    masters = {}
    for path in platform_lefs():
        read_lef(path, masters)
    block_chains = []
    if options.level == "amo_top":
        if not options.slice_def:
            parser.error("the top needs --slice-def")
        with open(options.slice_def) as handle:
            slice_design = read_def(handle.read())
        masters["amo_slice"] = slice_master(slice_design)
        slice_context = {"netlist": Netlist(slice_design, masters), "design": slice_design}
        block_chains = trace_chains(slice_context["netlist"], LEVELS["amo_slice"]["chains"], [])
        broken = [chain.index for chain in block_chains if chain.error]
        if broken:
            print("FAIL slice chains %s do not trace" % broken)
            return 1

    with open(options.def_file) as handle:
        def_text = handle.read()
    settings_text = []
    for script in ("setup.tcl", "floorplan.tcl"):
        path = os.path.join(options.flow, options.level, script)
        with open(path) as handle:
            settings_text.append(handle.read())

    context = build_context(options.level, def_text, settings_text, masters, block_chains)
    results = run_checks(context)
    failed = 0
    for name, faults in results.items():
        if faults:
            failed += 1
            print("FAIL %-12s %s" % (name, faults[0]))
            for fault in faults[1:5]:
                print("     %-12s %s" % ("", fault))
        else:
            print("pass %s" % name)
    for key, value in sorted(context["figures"].items()):
        print("figure %s %s" % (key, value))
    for chain in context.get("chains") or []:
        if not chain.error:
            print("chain %d: %d flops, %d lockups, %s" % (
                chain.index, chain.length, chain.lockups, "inverting" if chain.inversions % 2 else "not inverting"))

    if options.self_test:
        problems = self_test(options.level, def_text, settings_text, masters, block_chains, context)
        for problem in problems:
            print("FAIL self-test %s" % problem)
        failed += len(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
