#!/usr/bin/env python3
# Bus-plan check of the routed top

import argparse
import heapq
import os
import re
import sys
from collections import defaultdict, deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
FIFOS = ["u_fifo0.u_macro", "u_fifo1.u_macro", "u_fifo2.u_macro", "u_fifo3.u_macro"]
HORIZONTAL = {"Metal1", "Metal3", "Metal5", "TopMetal2"}
VERTICAL = {"Metal2", "Metal4", "TopMetal1"}

# Judgement
# The plan names layers by direction (Metal2 and Metal4 run vertically, Metal3 and Metal5
# horizontally). In a direction for which a bus has planned layers, every run of its nets on
# another layer must be a jog of at most JOG_UM; vias are not counted. A direction the plan names
# no layer for carries only the turns and pin drops of the route and is reported, not judged.
# A lane crosses a channel straight when the wired path between its two pins stays within
# STRAIGHT_UM of one height, about five Metal3 tracks.
JOG_UM = 10.0
STRAIGHT_UM = 2.0
EDGE_UM = 1.0
MAX_FLOPS = 6

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")

failures = []
unjudged = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)
    return condition


def not_judged(message):
    print("  --    not judged: " + message)
    unjudged.append(message)


def stop(message):
    print(f"bus_plan_check: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# Plan
def read_plan(path):
    text = open(path).read()
    table = re.search(r"Buses\n-+\n\s*(\.\. list-table::.*?)\n\n(?=[^\s.])", text, re.S)
    if not table:
        stop(f"no Buses table in {path}")
    rows = re.split(r"\n\s*\* - ", "\n" + table.group(1))[1:]
    buses = {}
    for row in rows:
        cells = [re.sub(r"\s+", " ", cell).strip() for cell in re.split(r"\n\s+- ", row)]
        if len(cells) != 6 or cells[0] == "bus":
            continue
        name, width, route, layers, stations, cycles = cells
        buses[name] = {"width": width, "layers": layers, "stations": stations, "cycles": cycles}
    wanted = ["ingress", "FIFO to slice", "egress lanes", "egress ports", "configuration", "memory test",
              "line lock"]
    missing = [name for name in wanted if name not in buses]
    if missing:
        stop(f"the plan has no row for {', '.join(missing)}")
    for name, bus in buses.items():
        bus["planned"] = planned_layers(bus["layers"])
        if not (bus["planned"]["vertical"] or bus["planned"]["horizontal"]):
            stop(f"no layers in the plan's row for {name}: {bus['layers']!r}")

    heads = {}
    for match in re.finditer(r"^(\d)\s+``(u_slice\d)``\s+(\d+)\s+(\d+)\s+(\d+) \+ (\d+)\s+(\d+)\s*$", text, re.M):
        head, slice_name, crossed, lane, aligners, port, total = match.groups()
        heads[int(head)] = {"slice": slice_name, "crossed": int(crossed), "lane": int(lane),
                            "aligners": int(aligners), "port": int(port), "total": int(total)}
    if sorted(heads) != [0, 1, 2, 3]:
        stop("the plan's egress lane table does not list heads 0 to 3")

    margin = re.search(r"(\d+) um (?:east )?margin", text)
    channel = re.search(r"(\d+) um channels", text)
    margin_nets = re.search(r"(\d+) x (\d+) = (\d+) nets down", text)
    channel_nets = re.search(r"\((\d+) x (\d+) = (\d+) nets\)", text)
    if not (margin and channel and margin_nets and channel_nets):
        stop("the plan's channel and margin figures are missing")
    return {"buses": buses, "heads": heads, "margin_um": float(margin.group(1)),
            "channel_um": float(channel.group(1)), "margin_nets": int(margin_nets.group(3)),
            "channel_nets": int(channel_nets.group(3))}


def planned_layers(text):
    """Layers by direction: 'Metal2, Metal4 down, Metal3 across' names both."""
    layers = {"vertical": set(), "horizontal": set()}
    for part in text.split(","):
        for name in re.findall(r"(?:Top)?Metal\d", part):
            if "down" in part or "up" in part:
                layers["vertical"].add(name)
            elif "across" in part or "along" in part:
                layers["horizontal"].add(name)
            else:
                layers["vertical" if name in VERTICAL else "horizontal"].add(name)
    return layers


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            stop(f"{path} is missing")
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if found and layer:
                        rects.append((layer, *map(float, found.groups())))
                pins[pin.group(1)] = {"dir": direction.group(1) if direction else "INOUT", "rects": rects}
            blocked = [tuple(map(float, rect)) for rect in re.findall(
                r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body.split("OBS", 1)[1])] if "\n  OBS" in body else []
            masters[match.group(1)] = {"size": tuple(map(float, size.groups())) if size else (0, 0),
                                       "pins": pins, "blocked": blocked}
    return masters


# Verilog netlist
class Netlist:
    def __init__(self, path, masters):
        if not os.path.exists(path):
            stop(f"{path} is missing")
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.ranges = {}
        self.loads = defaultdict(list)
        self.driver = {}
        token = r"(\\\S+\s|[A-Za-z_][\w$]*)"
        for kind, rng, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in re.findall(token, names):
                name = plain(name)
                bits = [name]
                if rng:
                    high, low = map(int, rng[1:-1].split(":"))
                    self.ranges[name] = (high, low)
                    bits = [f"{name}[{k}]" for k in range(min(high, low), max(high, low) + 1)]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
        body = text[text.index(");") + 2:]
        for master, name, connections in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", body, re.S | re.M):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", connections.strip(), re.S):
                nets = self.expand(value.strip())
                if len(nets) == 1 and (master not in masters or pin in masters[master]["pins"]):
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for k, net in enumerate(nets):
                        pins[f"{pin}[{width - 1 - k}]"] = net
            self.cells[name] = (master, pins)
            lef = masters.get(master)
            if lef is None:
                stop(f"{path}: no LEF for {master} of {name}")
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = lef["pins"].get(pin, {}).get("dir")
                if direction is None:
                    stop(f"{path}: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)
        for port in self.outputs:
            self.loads[port].append(("", port))

    def expand(self, value):
        if value.startswith("{"):
            nets = []
            for part in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1]):
                nets.extend(self.expand(part.strip()))
            return nets
        if value == "" or re.match(r"^\d+'[bhd]", value):
            return [None]
        name = plain(value)
        if name in self.ranges and not name.endswith("]"):
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        return [name]

    def net_of(self, cell, pin):
        return self.cells[cell][1].get(pin)

    def outputs_of(self, cell, masters):
        master, pins = self.cells[cell]
        return [net for pin, net in pins.items()
                if net is not None and masters[master]["pins"][pin]["dir"] == "OUTPUT"]


# Flop counts
class Tracer:
    """Fewest flops on any path between nets, through cells, flops (D only) and slices."""

    def __init__(self, netlist, masters, slice_tracer=None):
        self.netlist = netlist
        self.masters = masters
        self.slice = slice_tracer
        self.cache = {}

    def reach(self, start_nets, limit=MAX_FLOPS):
        """Net -> fewest flops from the start; pin (cell, pin) -> fewest flops at that load."""
        nets = {}
        pins = {}
        roots = set()
        for net in start_nets:
            roots |= repeater_tree(self.netlist, net, forward=False)
        queue = deque((net, 0) for net in roots)
        while queue:
            net, flops = queue.popleft()
            if net in nets and nets[net] <= flops:
                continue
            nets[net] = flops
            for cell, pin in self.netlist.loads.get(net, []):
                key = (cell, pin)
                if key not in pins or pins[key] > flops:
                    pins[key] = flops
                if cell == "":
                    continue
                master = self.netlist.cells[cell][0]
                if master == "vpp_slice" and self.slice:
                    for port, more in self.slice.port_to_ports(pin).items():
                        out = self.netlist.net_of(cell, port)
                        if out and flops + more <= limit:
                            queue.append((out, flops + more))
                    continue
                if master not in self.masters or not master.startswith("sg13g2_") or CLOCK_GATE.match(master):
                    continue
                if FLOP.match(master):
                    if pin == "D" and flops < limit:
                        for out in self.netlist.outputs_of(cell, self.masters):
                            queue.append((out, flops + 1))
                    continue
                for out in self.netlist.outputs_of(cell, self.masters):
                    queue.appendleft((out, flops))
        return nets, pins

    def port_to_ports(self, port):
        if port not in self.cache:
            nets, pins = self.reach([port], limit=3)
            self.cache[port] = {pin: flops for (cell, pin), flops in pins.items() if cell == ""}
        return self.cache[port]

    def first_stage(self, start_nets):
        """Loads met before any flop: flop data pins, and anything else (ports, macro pins)."""
        flops, other = set(), set()
        nets, pins = self.reach(start_nets, limit=0)
        for (cell, pin), count in pins.items():
            if count:
                continue
            master = self.netlist.cells[cell][0] if cell else ""
            if master and (FLOP.match(master) and pin == "D" or CLOCK_GATE.match(master) and pin == "GATE"):
                flops.add(cell)
            elif master and FLOP.match(master) and pin in ("SCD", "SCE", "RESET_B", "CLK"):
                continue
            elif master and master.startswith("sg13g2_") and not CLOCK_GATE.match(master):
                continue
            else:
                other.add(f"{cell or 'port'}/{pin}")
        return flops, other

    def driven_by_flop(self, net):
        """The flop that drives a net through repeaters only, or None."""
        for _ in range(64):
            cell, pin = self.netlist.driver.get(net, ("", ""))
            if not cell:
                return None
            master = self.netlist.cells[cell][0]
            if FLOP.match(master):
                return cell
            if not REPEATER.match(master):
                return None
            net = self.netlist.net_of(cell, "A")
        return None


# DEF
def read_def(path):
    if not os.path.exists(path):
        stop(f"{path} is missing")
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "vias": {}}
    design["unit"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["unit"] for value in die.groups())

    section = lambda name: text[text.find(f"\n{name} "):text.find(f"\nEND {name}")]
    for match in re.finditer(r"- (\S+) \+ VIARULE \S+.*?\+ LAYERS (\S+) \S+ (\S+)", section("VIAS")):
        design["vias"][match.group(1)] = (match.group(2), match.group(3))
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                             section("COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        design["components"][plain(name)] = (master, int(x) / design["unit"], int(y) / design["unit"], orient)
    for block in section("PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and at:
            x, y = (int(value) / design["unit"] for value in at.groups())
            dx1, dy1, dx2, dy2 = (int(value) / design["unit"] for value in layer.groups()[1:])
            design["pins"][name] = (layer.group(1), x + dx1, y + dy1, x + dx2, y + dy2)
    nets = section("NETS")
    for block in re.split(r"\n    - ", nets)[1:]:
        head, _, rest = block.partition("+")
        name = plain(head.split()[0])
        connections = [(plain(cell), plain(pin)) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        design["nets"][name] = {"connections": connections, "wires": parse_routing(block, design)}
    return design


def parse_routing(block, design):
    wires = []
    for statement in re.findall(r"(?:\+ ROUTED|NEW) (\S+)([^\n]*)", block):
        layer, rest = statement
        rest = re.sub(r"RECT \( [^)]* \)", "", rest)
        points = []
        for item in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)|(\b[A-Za-z]\w*\b)", rest):
            x, y, via = item
            if x:
                last = points[-1] if points else (None, None)
                px = last[0] if x == "*" else int(x) / design["unit"]
                py = last[1] if y == "*" else int(y) / design["unit"]
                points.append((px, py))
            elif via and via not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE", "VIRTUAL") and points:
                wires.append(("via", layer, via, points[-1]))
        for a, b in zip(points, points[1:]):
            if a != b:
                wires.append(("wire", layer, a, b))
    return wires


def via_layers(name, layer, design):
    if name in design["vias"]:
        return design["vias"][name]
    found = re.match(r"Via(\d)", name)
    if found:
        return f"Metal{found.group(1)}", f"Metal{int(found.group(1)) + 1}"
    if name.startswith("TopVia1"):
        return "Metal5", "TopMetal1"
    return layer, layer


# Geometry
def slice_boxes(design, masters):
    boxes = {}
    for name in SLICES:
        if name not in design["components"]:
            stop(f"no {name} in the DEF")
        master, x, y, orient = design["components"][name]
        if orient != "N":
            stop(f"{name} is placed {orient}; the check reads pins of slices placed N only")
        width, height = masters[master]["size"]
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def pin_point(design, masters, cell, pin):
    if cell == "":
        layer, x1, y1, x2, y2 = design["pins"][pin]
        return layer, (x1 + x2) / 2, (y1 + y2) / 2
    master, x, y, orient = design["components"][cell]
    layer, x1, y1, x2, y2 = masters[master]["pins"][pin]["rects"][0]
    return layer, x + (x1 + x2) / 2, y + (y1 + y2) / 2


def trunk(wires, start, end, design):
    """Shortest wired path between two points, as (layer, a, b) runs, or None."""
    points = defaultdict(set)
    for wire in wires:
        if wire[0] == "wire":
            points[wire[1]].update([wire[2], wire[3]])
        else:
            low, high = via_layers(wire[2], wire[1], design)
            points[low].add(wire[3])
            points[high].add(wire[3])
    graph = defaultdict(list)
    for wire in wires:
        if wire[0] == "wire":
            _, layer, a, b = wire
            on = sorted(p for p in points[layer] if on_segment(p, a, b))
            for p, q in zip(on, on[1:]):
                length = abs(q[0] - p[0]) + abs(q[1] - p[1])
                graph[(layer, p)].append(((layer, q), length))
                graph[(layer, q)].append(((layer, p), length))
        else:
            low, high = via_layers(wire[2], wire[1], design)
            graph[(low, wire[3])].append(((high, wire[3]), 0.0))
            graph[(high, wire[3])].append(((low, wire[3]), 0.0))

    def nearest(target):
        layer, x, y = target
        best = None
        for node in graph:
            if node[0] != layer:
                continue
            distance = abs(node[1][0] - x) + abs(node[1][1] - y)
            if best is None or distance < best[0]:
                best = (distance, node)
        return best[1] if best and best[0] <= 2.0 else None

    source, sink = nearest(start), nearest(end)
    if source is None or sink is None:
        return None
    distance = {source: 0.0}
    previous = {}
    heap = [(0.0, source)]
    while heap:
        length, node = heapq.heappop(heap)
        if node == sink:
            break
        if length > distance.get(node, float("inf")):
            continue
        for neighbour, step in graph[node]:
            if length + step < distance.get(neighbour, float("inf")):
                distance[neighbour] = length + step
                previous[neighbour] = node
                heapq.heappush(heap, (length + step, neighbour))
    if sink not in distance:
        return None
    runs = []
    node = sink
    while node != source:
        before = previous[node]
        if before[0] == node[0] and before[1] != node[1]:
            runs.append((node[0], before[1], node[1]))
        node = before
    return runs


def on_segment(p, a, b):
    return (min(a[0], b[0]) <= p[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= p[1] <= max(a[1], b[1])
            and (a[0] == b[0] == p[0] or a[1] == b[1] == p[1]))


# Nets of each bus
def repeater_tree(netlist, net, forward=True):
    """A net with the nets joined to it through repeaters, back to the driver and on to the loads."""
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        cell, _ = netlist.driver.get(current, ("", ""))
        if cell and REPEATER.match(netlist.cells[cell][0]):
            todo.append(netlist.net_of(cell, "A"))
        for cell, pin in netlist.loads.get(current, []) if forward else []:
            if cell and REPEATER.match(netlist.cells[cell][0]) and pin == "A":
                todo.append(netlist.net_of(cell, "X") or netlist.net_of(cell, "Y"))
    return seen


def bus_nets(netlist, masters):
    classes = defaultdict(set)
    fifo_write = ("A_DIN", "A_WEN", "A_MEN", "A_ADDR")
    for cell, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            kind = None
            if master == "vpp_slice":
                index = SLICES.index(cell)
                if base in ("src_valid", "src_data", "src_credit"):
                    kind = "FIFO to slice"
                elif base.startswith("cfg_") or base == "status_error":
                    kind = "configuration"
                elif base.startswith("mbist_"):
                    kind = "memory test"
                elif base in ("line_start", "frame_start"):
                    kind = "line lock"
                elif base.startswith("fte_") and index == 3:
                    kind = "egress ports"
                elif base.startswith("fte_") or (base.startswith("ftw_") and index > 0):
                    kind = "egress lanes"
            elif master.startswith("RM_") and base in fifo_write:
                kind = "ingress"
            if kind:
                classes[kind].add(net)
    for port in netlist.inputs | netlist.outputs:
        base = port.split("[")[0]
        if base in ("in_valid", "in_head", "in_data", "in_ready"):
            classes["ingress"].add(port)
        elif re.match(r"eg\d_", base):
            classes["egress ports"].add(port)
        elif base == "line_lock":
            classes["line lock"].add(port)
    trees = {}
    for kind, nets in classes.items():
        trees[kind] = set()
        for net in nets:
            tree = repeater_tree(netlist, net)
            if not any(constant(netlist, member) for member in tree):
                trees[kind] |= tree
    return trees


def fanin_cone(netlist, net):
    """A net with the nets of its logic cone, back to flops, macros and ports"""
    cone = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current is None or current in cone:
            continue
        cone.add(current)
        cell, _ = netlist.driver.get(current, ("", ""))
        if not cell:
            continue
        master, pins = netlist.cells[cell]
        if not master.startswith("sg13g2_") or FLOP.match(master) or CLOCK_GATE.match(master):
            continue
        todo.extend(other for pin, other in pins.items() if other != current and netlist.driver.get(other, ("", ""))[0] != cell)
    return cone


def constant(netlist, net):
    """A net driven by a tie cell: the top's ties of unused lanes, not a bus."""
    cell, _ = netlist.driver.get(net, ("", ""))
    return bool(cell) and netlist.cells[cell][0] in ("sg13g2_tiehi", "sg13g2_tielo")


# Checks
def check_layers(plan, design, trees):
    print("bus_plan_check: layers, from the routed wires of each bus")
    routed = sum(1 for net in design["nets"].values() if any(w[0] == "wire" for w in net["wires"]))
    if routed < 0.5 * len(design["nets"]):
        not_judged(f"unrouted ({routed} of {len(design['nets'])} nets carry wires)")
        return
    for kind, bus in plan["buses"].items():
        planned = bus["planned"]
        lengths = {"vertical": defaultdict(float), "horizontal": defaultdict(float)}
        strays = []
        nets = sorted(trees.get(kind, ()))
        missing = [net for net in nets if net not in design["nets"]]
        for net in nets:
            if net in missing:
                continue
            longest = {"vertical": (0.0, ""), "horizontal": (0.0, "")}
            for wire in design["nets"][net]["wires"]:
                if wire[0] != "wire":
                    continue
                _, layer, (x1, y1), (x2, y2) = wire
                direction = "vertical" if x1 == x2 else "horizontal"
                length = abs(x2 - x1) + abs(y2 - y1)
                lengths[direction][layer] += length
                if planned[direction] and layer not in planned[direction] and length > longest[direction][0]:
                    longest[direction] = (length, layer)
            for direction, (length, layer) in longest.items():
                if length > JOG_UM:
                    strays.append((length, net, layer, direction))
        total = sum(sum(by_layer.values()) for by_layer in lengths.values())
        print(f"  {kind}: {len(nets)} nets, {total:.0f} um of wire")
        if missing:
            check(False, f"{kind}: {len(missing)} nets of the netlist not in the DEF, e.g. {missing[0]}")
        for direction in ("vertical", "horizontal"):
            by_layer = lengths[direction]
            run = sum(by_layer.values())
            spread = ", ".join(f"{layer} {by_layer[layer]:.0f}" for layer in sorted(by_layer)) or "none"
            if not planned[direction]:
                print(f"  --    {kind}: {direction} runs not planned, not judged ({spread})")
                continue
            on_plan = sum(length for layer, length in by_layer.items() if layer in planned[direction])
            share = on_plan / run if run else 0.0
            off = sorted((item for item in strays if item[3] == direction), reverse=True)
            example = "; ".join(f"{net} {length:.0f} um on {layer}" for length, net, layer, _ in off[:3])
            check(run > 0 and not off,
                  f"{kind}: {direction} wire {100 * share:.1f}% on {'/'.join(sorted(planned[direction]))}, "
                  f"{len(off)} nets with a run over {JOG_UM:g} um elsewhere ({spread})"
                  + (f"; e.g. {example}" if off else ""))


def describe_layers(planned):
    parts = []
    for direction in ("vertical", "horizontal"):
        if planned[direction]:
            parts.append(f"{'/'.join(sorted(planned[direction]))} {direction}")
    return ", ".join(parts)


def bit_list(ports):
    """cfg_wdata[10], ..., cfg_wdata[31] as cfg_wdata[10..31]"""
    groups = defaultdict(list)
    for port in ports:
        found = re.match(r"(\w+)\[(\d+)\]$", port)
        if found:
            groups[found.group(1)].append(int(found.group(2)))
        else:
            groups[port] = []
    parts = []
    for base, bits in groups.items():
        if not bits:
            parts.append(base)
            continue
        bits.sort()
        run = [bits[0]]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == run[-1] + 1:
                run.append(bit)
                continue
            parts.append(f"{base}[{run[0]}]" if len(run) == 1 else f"{base}[{run[0]}..{run[-1]}]")
            if bit is not None:
                run = [bit]
    return ", ".join(parts)


def plan_cycles(bus):
    found = re.match(r"(\d+)", bus["cycles"])
    return int(found.group(1)) if found else None


def check_stations(plan, netlist, tracer, slice_netlist, slice_tracer):
    print("bus_plan_check: stations and cycles, traced through the netlists")
    buses = plan["buses"]

    # Slice ends: input registers and output registers
    def input_stage(port):
        flops, other = slice_tracer.first_stage([port])
        if other:
            return "logic"
        return "register" if flops else "unused"

    def registered_input(port):
        return input_stage(port) == "register"

    def registered_output(port):
        return slice_tracer.driven_by_flop(port) is not None

    # Ingress
    want = plan_cycles(buses["ingress"])
    counts = set()
    for port in ["in_valid", "in_head[0]", "in_head[1]"] + [f"in_data[{bit}]" for bit in range(32)]:
        nets, pins = tracer.reach([port])
        target = "A_WEN" if port.startswith(("in_valid", "in_head")) else port.replace("in_data", "A_DIN")
        counts |= {pins.get((fifo, target), -1) + 1 for fifo in FIFOS}
    ready = [tracer.driven_by_flop(f"in_ready[{h}]") for h in range(4)]
    check(counts == {want}, f"ingress: pin to FIFO write, flops plus the write clock = {sorted(counts)} "
          f"cycles (plan {want})")
    check(all(ready), f"ingress: every in_ready bit from a flop ({', '.join(str(r) for r in ready)})")

    # FIFO to slice
    want = plan_cycles(buses["FIFO to slice"])
    counts = set()
    for fifo, name in zip(FIFOS, SLICES):
        for bit in range(32):
            nets, pins = tracer.reach([netlist.net_of(fifo, f"B_DOUT[{bit}]")])
            counts.add(1 + pins.get((name, f"src_data[{bit}]"), -99) + 1)
        strobes = [pins.get((name, "src_valid")) for pins in
                   (tracer.reach([net])[1] for net in fanin_cone(netlist, netlist.net_of(fifo, "B_REN")))]
        counts.add(min((count for count in strobes if count is not None), default=-99) + 1)
    inputs = all(registered_input(port) for port in ["src_valid"] + [f"src_data[{k}]" for k in range(32)])
    check(inputs, "FIFO to slice: src_valid and src_data registered at the slice's input")
    check(counts == {want}, f"FIFO to slice: read clock, top flops and slice input register = "
          f"{sorted(counts)} cycles (plan {want}; src_valid counted from the read strobe ahead of the memory test collar)")
    check(registered_output("src_credit"), "FIFO to slice: src_credit leaves the slice from a flop")

    # Egress lanes through each slice
    want = plan_cycles(buses["egress lanes"])
    stations = set()
    for lane in range(3):
        pairs = [(f"ftw_valid[{lane}]", f"fte_valid[{lane + 1}]")]
        pairs += [(f"ftw_data[{32 * lane + k}]", f"fte_data[{32 * lane + 32 + k}]") for k in range(32)]
        for west, east in pairs:
            stations.add(slice_tracer.port_to_ports(west).get(east, -1))
    check(stations == {want}, f"egress lanes: flops from west lane j to east lane j + 1 in a slice = "
          f"{sorted(stations)} (plan {buses['egress lanes']['cycles']})")
    readies = all(registered_output(f"ftw_ready[{lane}]") for lane in range(3))
    check(readies, "egress lanes: every west lane ready leaves the slice from a flop")
    direct = set()
    for lower, upper in zip(SLICES, SLICES[1:]):
        for lane in range(3):
            for bit in range(32):
                nets, pins = tracer.reach([netlist.net_of(lower, f"fte_data[{32 * lane + bit}]")], limit=0)
                direct.add(pins.get((upper, f"ftw_data[{32 * lane + bit}]"), -1))
    check(direct == {0}, f"egress lanes: flops on the top's nets between slices = {sorted(direct)} (plan 0)")

    # Egress ports, head by head
    outputs = all(registered_output(f"fte_data[{k}]") for k in range(32)) and registered_output("fte_valid[0]")
    check(outputs, "egress: lane 0 leaves the slice from its output register")
    for head, row in sorted(plan["heads"].items()):
        nets, pins = tracer.reach([netlist.net_of(row["slice"], "fte_valid[0]")])
        total = pins.get(("", f"eg{head}_valid"), -1)
        lane = row["lane"]
        nets, pins = tracer.reach([netlist.net_of("u_slice3", f"fte_valid[{lane}]")])
        top = pins.get(("", f"eg{head}_valid"), -1)
        data = set()
        for bit in range(32):
            nets, pins = tracer.reach([netlist.net_of(row["slice"], f"fte_data[{bit}]")])
            data.add(pins.get(("", f"eg{head}_data[{bit}]"), -1))
        check(total - top == row["crossed"] and top == row["aligners"] + row["port"] and total == row["total"]
              and data == {row["total"]},
              f"egress head {head}: from {row['slice']}, stations {total - top}, flops at the top {top} on lane {lane}, "
              f"{total} cycles for valid and {sorted(data)} for data (plan {row['crossed']}, "
              f"{row['aligners']} + {row['port']}, {row['total']})")

    # Buses registered at the top and in the slice
    # A bit counts one cycle for its register at the top and one for its register in the slice.
    def registered_both_ends(kind, forward, back, unused_allowed):
        want = plan_cycles(buses[kind])
        missing = [port for port in forward + back if port not in slice_netlist.inputs | slice_netlist.outputs]
        if missing:
            check(False, f"{kind}: the slice has no port {bit_list(missing)}")
            return
        unused = [port for port in forward if input_stage(port) == "unused"]
        late = [port for port in forward if input_stage(port) == "logic"]
        loose = sorted({port for name in SLICES for port in forward
                        if not tracer.driven_by_flop(netlist.net_of(name, port))})
        cycles = (0 if loose else 1) + (0 if late else 1)
        check(cycles == want and (unused_allowed or not unused),
              f"{kind} in: {len(forward) - len(unused)} bits registered at the top and in the slice, "
              f"{cycles} cycles (plan {want})" + (f"; not registered at the top: {bit_list(loose)}" if loose else "")
              + (f"; not registered in the slice: {bit_list(late)}" if late else "")
              + (f"; no load in the slice: {bit_list(unused)}" if unused and not unused_allowed else ""))
        if unused and unused_allowed:
            print(f"        {bit_list(unused)} have no load in the slice")
        unregistered = [port for port in back if not registered_output(port)]
        open_ends = sorted({port for name in SLICES for port in back
                            if tracer.first_stage([netlist.net_of(name, port)])[1]})
        cycles = (0 if unregistered else 1) + (0 if open_ends else 1)
        check(cycles == want,
              f"{kind} back: {len(back) - len(unregistered)} of {len(back)} bits leave the slice from a flop "
              f"and meet a register at the top, {cycles} cycles (plan {want})"
              + (f"; from logic in the slice: {bit_list(unregistered)}" if unregistered else "")
              + (f"; not registered at the top: {bit_list(open_ends)}" if open_ends else ""))

    # Configuration
    # Head registers hold at most 10 bits, so the upper write data bits may have no load.
    forward = ["cfg_valid", "cfg_write"] + [f"cfg_addr[{k}]" for k in range(7)] + \
        [f"cfg_wdata[{k}]" for k in range(32)]
    back = ["cfg_rvalid"] + [f"cfg_rdata[{k}]" for k in range(32)] + ["status_error"]
    registered_both_ends("configuration", forward, back, unused_allowed=True)

    # Memory test
    forward = ["mbist_start"]
    back = ["mbist_busy", "mbist_done"] + [f"mbist_fail[{k}]" for k in range(4)] + \
        [f"mbist_fail_addr[{k}]" for k in range(10)]
    registered_both_ends("memory test", forward, back, unused_allowed=False)

    # Line lock
    want = plan_cycles(buses["line lock"])
    counts = set()
    for name in SLICES:
        nets, pins = tracer.reach(["line_lock"])
        counts.add(pins.get((name, "line_start"), -1))
        counts.add(pins.get((name, "frame_start"), -1))
    inputs = registered_input("line_start") and registered_input("frame_start")
    check(counts == {want} and inputs,
          f"line lock: flops from the pin to each slice = {sorted(counts)} (plan {want}), "
          f"{'registered' if inputs else 'not registered'} at the slice's input")


def check_channels(plan, design, masters, netlist, boxes):
    print("bus_plan_check: lanes across the channels")
    routed = any(w[0] == "wire" for net in design["nets"].values() for w in net["wires"])
    for lower, upper in zip(SLICES, SLICES[1:]):
        gap = boxes[upper][0] - boxes[lower][2]
        check(abs(gap - plan["channel_um"]) <= EDGE_UM, f"channel {lower} to {upper}: {gap:.2f} um "
              f"(plan {plan['channel_um']:g})")
        pairs = []
        for lane in range(3):
            pairs.append((f"fte_valid[{lane}]", f"ftw_valid[{lane}]"))
            pairs.append((f"ftw_ready[{lane}]", f"fte_ready[{lane}]"))
            pairs += [(f"fte_data[{32 * lane + k}]", f"ftw_data[{32 * lane + k}]") for k in range(32)]
        uneven, bent, unfound, off_plan = [], [], [], []
        worst = 0.0
        branches = 0.0
        branched = 0
        for east_pin, west_pin in pairs:
            if east_pin.startswith("ftw"):
                west_side = (upper, east_pin)
                east_side = (lower, west_pin)
            else:
                west_side = (lower, east_pin)
                east_side = (upper, west_pin)
            start = pin_point(design, masters, *west_side)
            end = pin_point(design, masters, *east_side)
            if abs(start[2] - end[2]) > 0.005:
                uneven.append(f"{west_side[1]} {start[2]:.3f}/{end[2]:.3f}")
            if not routed:
                continue
            net = netlist.net_of(*west_side)
            if net not in design["nets"]:
                unfound.append(net)
                continue
            runs = trunk(design["nets"][net]["wires"], start, end, design)
            if runs is None:
                unfound.append(net)
                continue
            heights = [y for _, a, b in runs for y in (a[1], b[1])]
            worst = max(worst, max(heights) - min(heights))
            wired = sum(abs(w[3][0] - w[2][0]) + abs(w[3][1] - w[2][1])
                        for w in design["nets"][net]["wires"] if w[0] == "wire")
            path = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for _, a, b in runs)
            if wired - path > JOG_UM:
                branched += 1
                branches += wired - path
            if max(heights) - min(heights) > STRAIGHT_UM:
                bent.append(f"{net} {max(heights) - min(heights):.2f} um")
            planned = plan["buses"]["egress lanes"]["planned"]
            allowed = planned["horizontal"] or planned["vertical"]
            stray = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for layer, a, b in runs if layer not in allowed)
            if stray > JOG_UM:
                off_plan.append(f"{net} {stray:.1f} um")
        count = len(pairs)
        check(count == plan["channel_nets"], f"channel {lower} to {upper}: {count} lane nets "
              f"(plan {plan['channel_nets']})")
        check(not uneven, f"channel {lower} to {upper}: west and east pin heights equal"
              + (f" ({len(uneven)} differ, e.g. {uneven[0]})" if uneven else ""))
        if not routed:
            not_judged(f"channel {lower} to {upper}: straight crossing (unrouted)")
            continue
        check(not unfound, f"channel {lower} to {upper}: a wired path between the pins of every lane net"
              + (f" ({len(unfound)} without, e.g. {unfound[0]})" if unfound else ""))
        check(not bent, f"channel {lower} to {upper}: every path between the pins within "
              f"{STRAIGHT_UM:g} um of one height, worst {worst:.2f} um"
              + (f" ({len(bent)} bend, e.g. {bent[0]})" if bent else ""))
        if branched:
            print(f"        {branched} lane nets branch off the path between the pins to their other loads, {branches:.0f} um in all")
        check(not off_plan, f"channel {lower} to {upper}: paths between the pins on "
              f"{'/'.join(sorted(allowed))}" + (f" ({len(off_plan)} leave them, e.g. {off_plan[0]})" if off_plan else ""))


def check_margin(plan, design, masters, netlist, boxes):
    print("bus_plan_check: egress nets in the east margin")
    die = design["die"]
    east_edge = boxes["u_slice3"][2]
    margin = die[2] - east_edge
    # Accept a wider margin, which only adds tracks
    # Release 1.0's slice dies start inside their abstracts, and its margin is 121.60 um.
    check(margin >= plan["margin_um"] - EDGE_UM, f"east margin {margin:.2f} um (plan at least {plan['margin_um']:g})")
    pins = [pin for pin, net in netlist.cells["u_slice3"][1].items() if pin.startswith("fte_") and net is not None]
    nets = [netlist.cells["u_slice3"][1][pin] for pin in pins]
    check(len(nets) == plan["margin_nets"], f"{len(nets)} egress nets leave u_slice3 east (plan {plan['margin_nets']})")
    if not any(w[0] == "wire" for net in design["nets"].values() for w in net["wires"]):
        not_judged("egress nets inside the margin (unrouted)")
        return
    # The slice's abstract leaves a band along its south edge open to the top, which counts as strip.
    blocked = masters["vpp_slice"]["blocked"]
    south = min(box[1] for box in boxes.values()) + (min(rect[1] for rect in blocked) if blocked else 0.0)
    outside = []
    for net in nets:
        for wire in design["nets"].get(net, {"wires": []})["wires"]:
            if wire[0] != "wire":
                continue
            _, layer, a, b = wire
            if max(a[1], b[1]) > south and min(a[0], b[0]) < east_edge - EDGE_UM:
                outside.append(f"{net} on {layer} at x {min(a[0], b[0]):.1f}")
                break
    check(not outside, f"every egress net north of the strip (y {south:.2f} um, the slices' blocked edge) "
          f"stays east of x {east_edge:.2f}"
          + (f" ({len(outside)} stray, e.g. {outside[0]})" if outside else ""))


def check_widths(plan, netlist):
    print("bus_plan_check: widths a slice, for reference")
    per_slice = {
        "FIFO to slice": ["src_valid", "src_data", "src_credit"],
        "configuration": ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_rvalid", "cfg_rdata",
                          "status_error"],
        "memory test": ["mbist_start", "mbist_busy", "mbist_done", "mbist_fail", "mbist_fail_addr"],
        "line lock": ["line_start", "frame_start"],
    }
    for kind, bases in per_slice.items():
        count = sum(1 for pin in netlist.cells["u_slice1"][1] if pin.split("[")[0] in bases)
        width = plan["buses"][kind]["width"]
        planned = sum(int(number) for number in re.findall(r"\d+", width))
        note = "" if planned == count else ", differs (not judged)"
        print(f"  --    {kind}: {count} slice pins, plan {width!r}{note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/arvensis_vpp/final/arvensis_vpp.def")
    parser.add_argument("--netlist", default="build/arvensis_vpp/final/arvensis_vpp.v")
    parser.add_argument("--slice-netlist", default="build/vpp_slice/final/vpp_slice.v")
    parser.add_argument("--slice-lef", default="build/vpp_slice/abstract/vpp_slice.lef")
    parser.add_argument("--plan", default=os.path.join(ROOT, "doc", "bus_plan.rst"))
    args = parser.parse_args()

    plan = read_plan(args.plan)
    print(f"bus_plan_check: plan {args.plan}, {len(plan['buses'])} buses")
    for name, bus in plan["buses"].items():
        print(f"  {name}: {describe_layers(bus['planned'])}, {bus['cycles']} cycles")

    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
            os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_1024x32_c2_bm_bist.lef"),
            args.slice_lef]
    masters = read_lef(lefs)
    print(f"bus_plan_check: reading {args.slice_netlist}")
    slice_netlist = Netlist(args.slice_netlist, masters)
    slice_tracer = Tracer(slice_netlist, masters)
    print(f"bus_plan_check: reading {args.netlist}")
    netlist = Netlist(args.netlist, masters)
    tracer = Tracer(netlist, masters, slice_tracer)
    print(f"bus_plan_check: reading {args.def_file}")
    design = read_def(args.def_file)
    boxes = slice_boxes(design, masters)
    trees = bus_nets(netlist, masters)

    check_stations(plan, netlist, tracer, slice_netlist, slice_tracer)
    check_layers(plan, design, trees)
    check_channels(plan, design, masters, netlist, boxes)
    check_margin(plan, design, masters, netlist, boxes)
    check_widths(plan, netlist)

    if failures or unjudged:
        print(f"bus_plan_check: FAIL, {len(failures)} checks failed, {len(unjudged)} not judged")
        for message in failures:
            print(f"  failed: {message[:160]}")
        for message in unjudged:
            print(f"  not judged: {message}")
        sys.exit(1)
    print("bus_plan_check: PASS, the routed top keeps to the bus plan")


if __name__ == "__main__":
    main()
