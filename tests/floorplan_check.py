#!/usr/bin/env python3
"""Floorplan and scan check"""

# Holds a placed DEF and the flow's settings to the floorplan and scan targets of the
# specification. Tolerances: the slice core aspect within 2% of 1:2, its utilization within
# 1 point of 52% (the tree and repair add about 0.3 points after placement), and
# distances within 1 um (half a site and rounding to the manufacturing grid).

import argparse
import collections
import importlib.util
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
PLAIN_SEQUENTIAL = re.compile(r"^sg13g2_(df|dl[hl])")
TOLERANCE_UM = 1.0
EXACT_UM = 0.005
ROW_HEIGHT_UM = 3.78

# Utilization of the placed slice in release 1.4, by build configuration
RELEASE_UTILIZATION = {"2tap": 51.7, "4tap": 51.8}

# One spare group: its gates, flops and clock gate, and at least one tie cell
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_GROUP = collections.Counter([
    "sg13g2_inv_1", "sg13g2_inv_4", "sg13g2_buf_1", "sg13g2_buf_4", "sg13g2_nand2_1", "sg13g2_nor2_1",
    "sg13g2_xor2_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_1",
    "sg13g2_slgcp_1"])
TIES = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIED_LOW = ("RESET_B", "CLK", "SCE", "GATE")
SPARE_SHARE_PCT = (1.0, 2.0)
TIE_FANOUT = 8
SAMPLE_UM = 10.0

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set (\w+) (\S+)\s*$", open(path).read(), re.M):
        try:
            settings[match.group(1)] = float(match.group(2))
        except ValueError:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            directions = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if rect:
                    pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", tuple(map(float, rect.groups())))
                if direction and not (use and use.group(1) in ("POWER", "GROUND")):
                    directions[pin.group(1)] = direction.group(1)
            macros[match.group(1)] = {"size": tuple(map(float, size.groups())), "pins": pins,
                                      "block": "CLASS BLOCK" in body, "directions": directions}
    return macros


def read_def(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    sites = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)), int(match.group(3))
        count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[4:])
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + ROW_HEIGHT_UM))
        sites.append({"x": x, "y": y, "end": x + count_x * step_x, "step": step_x, "orient": match.group(4)})
    components = {}
    section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "dbu": (int(place.group(2)), int(place.group(3))) if place else None,
            "status": place.group(1) if place else None,
            "orient": place.group(4) if place else None}
    nets = {}
    section = text[text.find("\nNETS"):text.find("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        body = match.group(2).split(" + ")[0]
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body)
    blockages = []
    section = text[text.find("\nBLOCKAGES"):text.find("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
    for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        blockages.append(tuple(int(value) / units for value in match.groups()))
    pins = {}
    section = text[text.find("\nPINS"):text.find("END PINS")]
    for block in section.split("\n    - ")[1:] if "\n    - " in section else section.split("\n - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\w+)", block)
        layers = re.findall(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers,
                      "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None}
    wires = set(re.findall(r"(?:ROUTED|NEW) (\w+)", text[text.find("\nNETS"):text.find("END NETS")]))
    return {"die": die, "rows": rows, "sites": sites, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages, "units": units, "wire_layers": wires}


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_edge(macro, names=None):
    width, height = macro["size"]
    votes = {"bottom": 0, "top": 0, "left": 0, "right": 0}
    for name, (use, (x0, y0, x1, y1)) in macro["pins"].items():
        if use not in ("SIGNAL", "CLOCK") or (names and name not in names):
            continue
        gaps = {"bottom": y0, "top": height - y1, "left": x0, "right": width - x1}
        votes[min(gaps, key=gaps.get)] += 1
    return max(votes, key=votes.get)


def facing(edge, orient):
    """Die side that a macro's pin edge faces after its orientation."""
    flips = {"N": {}, "R0": {},
             "FS": {"bottom": "top", "top": "bottom"}, "MX": {"bottom": "top", "top": "bottom"},
             "FN": {"left": "right", "right": "left"}, "MY": {"left": "right", "right": "left"},
             "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
             "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"}}
    edge = flips.get(orient, {}).get(edge, edge)
    return {"bottom": "south", "top": "north", "left": "west", "right": "east"}[edge]


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_common(design, macros, halo, chains_expected, chain_text):
    print("floorplan_check: routing layers")
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and any(layer not in SIGNAL_LAYERS for layer in pin["layers"])]
    check(not high, f"no signal pin above Metal5 ({len(high)} found{': ' + ', '.join(high[:5]) if high else ''})")
    high_wires = sorted(design["wire_layers"] - set(SIGNAL_LAYERS))
    check(not high_wires, f"no signal wire above Metal5 ({', '.join(high_wires) or 'none'})")

    print("floorplan_check: keep-outs")
    blocks = {name: box_of(component, macros) for name, component in design["components"].items()
              if component["master"] in macros and macros[component["master"]]["block"] and component["at"]}
    crowded = 0
    for name, box in blocks.items():
        keep_out = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        crowded += sum(1 for row in design["rows"] if overlaps(row, keep_out))
    check(crowded == 0, f"no row within the {halo:g} um halo of a macro ({crowded} found)")
    cells_in = 0
    for component in design["components"].values():
        if macros[component["master"]]["block"] or not component["at"]:
            continue
        x, y = component["at"]
        if any(box[0] - halo + 0.01 < x < box[2] + halo - 0.01 and box[1] - halo + 0.01 < y < box[3] + halo - 0.01
               for box in blocks.values()):
            cells_in += 1
    check(cells_in == 0, f"no cell inside a macro's halo ({cells_in} found)")

    print("floorplan_check: scan")
    masters = [component["master"] for name, component in design["components"].items() if not SPARE.match(name)]
    scan = sum(1 for master in masters if SCAN_FLOPS.match(master))
    plain = [master for master in masters if PLAIN_SEQUENTIAL.match(master) and not SCAN_FLOPS.match(master)]
    check(scan > 0 and not plain, f"every flop but the spares is a scan flop ({scan} scan flops, {len(plain)} others)")
    chains = {}
    current = None
    if chain_text is not None:
        for line in chain_text.splitlines():
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {"clock": fields[2], "length": int(fields[3]), "flops": 0}
            elif fields and current is not None:
                chains[current]["flops"] += 1
    check(sorted(chains) == sorted(chains_expected),
          f"scan chains {sorted(chains)} are the planned {sorted(chains_expected)}")
    for index, clock in chains_expected.items():
        if index in chains:
            check(chains[index]["clock"] == clock, f"chain {index} runs on {clock} ({chains[index]['clock']})")
    check(sum(chain["flops"] for chain in chains.values()) == scan,
          f"the chains hold every scan flop ({sum(chain['flops'] for chain in chains.values())} of {scan})")
    if chains_expected:
        per_clock = {}
        for chain in chains.values():
            per_clock.setdefault(chain["clock"], []).append(chain["length"])
        for clock, lengths in per_clock.items():
            check(max(lengths) - min(lengths) <= 1, f"chains on {clock} are balanced ({lengths})")


def read_chain_members(chain_text):
    members = set()
    for line in (chain_text or "").splitlines():
        fields = line.split()
        if len(fields) == 1:
            members.add(fields[0])
    return members


def free_spans(design, macros, halo, regions):
    """Row spans inside the regions, clear of macros with their halo and of placement blockages"""
    obstacles = [box_of(component, macros) for component in design["components"].values()
                 if component["at"] and macros[component["master"]]["block"]]
    obstacles = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in obstacles]
    obstacles += design["blockages"]
    spans = []
    for x0, y0, x1, y1 in design["rows"]:
        for r0, q0, r1, q1 in regions:
            if y0 < q0 - EXACT_UM or y1 > q1 + EXACT_UM:
                continue
            pieces = [(max(x0, r0), min(x1, r1))]
            for o0, p0, o1, p1 in obstacles:
                if p1 <= y0 or p0 >= y1:
                    continue
                pieces = [piece for a, b in pieces
                          for piece in ((a, min(b, o0)), (max(a, o1), b)) if piece[1] > piece[0]]
            spans += [(a, b, (y0 + y1) / 2) for a, b in pieces if b > a]
    return spans


def spare_regions(design, macros, level):
    """Where the spares must reach: the slice's rows, or the top's strip and east port-register area"""
    die = design["die"]
    if level == "slice":
        return [tuple(die)]
    slices = [box_of(component, macros) for component in design["components"].values()
              if component["master"] == "vpp_slice" and component["at"]]
    if not slices:
        return []
    strip = (die[0], die[1], die[2], min(box[1] for box in slices))
    last = max(slices, key=lambda box: box[2])
    width = macros["vpp_slice"]["size"][0]
    east_pins = [rect[3] for use, rect in macros["vpp_slice"]["pins"].values()
                 if use not in ("POWER", "GROUND") and abs(rect[2] - width) <= TOLERANCE_UM]
    if not east_pins:
        return [strip]
    return [strip, (last[2], strip[3], die[2], last[1] + max(east_pins))]


def check_spares(design, macros, settings, level, halo, chain_text):
    print("floorplan_check: spare cells")
    components = design["components"]
    groups = collections.defaultdict(dict)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][name] = component
    spares = sum(len(group) for group in groups.values())
    cells = sum(1 for component in components.values()
                if not macros[component["master"]]["block"] and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    share = 100.0 * spares / cells if cells else 0.0
    check(len(groups) > 0, f"{len(groups)} spare groups, {spares} cells, {share:.2f}% of the {cells} placed cells")
    if level == "slice":
        check(SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
              f"spares are {SPARE_SHARE_PCT[0]:g} to {SPARE_SHARE_PCT[1]:g}% of the slice's cells ({share:.2f}%)")
    if not groups:
        return

    # Every group complete
    incomplete = []
    for index, group in sorted(groups.items()):
        masters = collections.Counter(component["master"] for component in group.values())
        ties = sum(count for master, count in masters.items() if master in TIES)
        logic = collections.Counter({master: count for master, count in masters.items() if master not in TIES})
        if logic != SPARE_GROUP or ties < 1:
            missing = SPARE_GROUP - logic
            extra = logic - SPARE_GROUP
            incomplete.append(f"group {index} lacks {', '.join(sorted(missing.elements())) or 'nothing'}"
                              f"{', has ' + ', '.join(sorted(extra.elements())) if extra else ''}"
                              f"{', has no tie cell' if ties < 1 else ''}")
    check(not incomplete, f"every group complete ({'; '.join(incomplete[:3]) or 'all'})")

    # Fixed and legal on the rows
    loose = sorted(name for group in groups.values() for name, component in group.items()
                   if component["status"] != "FIXED")
    loose = [f"{name} is {components[name]['status']}" for name in loose]
    check(not loose, f"every spare FIXED ({', '.join(loose[:3]) or 'all'})")
    illegal = []
    for group in groups.values():
        for name, component in group.items():
            if not component["dbu"]:
                illegal.append(f"{name} unplaced")
                continue
            x, y = component["dbu"]
            width = round(macros[component["master"]]["size"][0] * design["units"])
            row = next((row for row in design["sites"] if row["y"] == y and row["x"] <= x and x + width <= row["end"]
                        and (x - row["x"]) % row["step"] == 0), None)
            if row is None:
                illegal.append(f"{name} off the rows' sites")
            elif component["orient"] != row["orient"]:
                illegal.append(f"{name} {component['orient']} in a {row['orient']} row")
            box = box_of(component, macros)
            if any(overlaps(box, blockage) for blockage in design["blockages"]):
                illegal.append(f"{name} in a placement blockage")
    check(not illegal, f"every spare on a row's site, in its orientation, clear of blockages ({'; '.join(illegal[:3]) or 'all'})")

    # Inputs on tie cells of their group, outputs open
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    untied, open_faults, crowded = [], [], []
    for index, group in sorted(groups.items()):
        for name, component in sorted(group.items()):
            master = component["master"]
            directions = macros[master]["directions"]
            if master in TIES:
                loads = [pin for pin in design["nets"].get(pin_net.get((name, TIES[master])), []) if pin != (name, TIES[master])]
                if len(loads) > TIE_FANOUT:
                    crowded.append(f"{name} drives {len(loads)}")
                if any(SPARE.match(inst) is None or int(SPARE.match(inst).group(1)) != index for inst, _ in loads):
                    crowded.append(f"{name} drives outside its group")
                continue
            for pin, direction in sorted(directions.items()):
                net = pin_net.get((name, pin))
                others = [item for item in design["nets"].get(net, []) if item != (name, pin)]
                if direction == "OUTPUT":
                    if others:
                        open_faults.append(f"{name}/{pin} drives {others[0][0]} {others[0][1]}")
                    continue
                drivers = [(inst, driver_pin) for inst, driver_pin in others
                           if inst in components and TIES.get(components[inst]["master"]) == driver_pin]
                wanted = ("sg13g2_tielo",) if pin in TIED_LOW else tuple(TIES)
                if len(drivers) != 1 or len(others) != len([item for item in others if item[0] in group]) \
                        or components[drivers[0][0]]["master"] not in wanted:
                    source = f"net {net}" if net else "no net"
                    untied.append(f"{name}/{pin} on {source}, not a {' or '.join(wanted)} of its group")
    check(not untied, f"every spare input on a tie cell of its group, clocks, resets and enables low ({'; '.join(untied[:3]) or 'all'})")
    check(not open_faults, f"every spare output open ({'; '.join(open_faults[:3]) or 'all'})")
    check(not crowded, f"each spare tie cell drives at most {TIE_FANOUT} pins of its group ({'; '.join(crowded[:3]) or 'all'})")

    # Flops off the chains
    members = read_chain_members(chain_text)
    chained = sorted(name for group in groups.values() for name in group if name in members)
    check(not chained, f"no spare on a scan chain ({', '.join(chained[:3]) or 'none'})")

    # Reach from every row of the regions to the nearest group
    centres = []
    for group in groups.values():
        boxes = [box_of(component, macros) for component in group.values() if component["at"]]
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    reach = settings["spare_reach"]
    worst, worst_at = 0.0, None
    for a, b, y in free_spans(design, macros, halo, spare_regions(design, macros, level)):
        steps = max(1, int((b - a) / SAMPLE_UM))
        for step in range(steps + 1):
            x = a + (b - a) * step / steps
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if distance > worst:
                worst, worst_at = distance, (x, y)
    where = f" at {worst_at[0]:.1f} {worst_at[1]:.1f}" if worst_at else ""
    check(worst_at is not None and worst <= reach + TOLERANCE_UM,
          f"every row of the spare regions within {reach:g} um of a spare group (farthest {worst:.1f} um{where})")


def check_top(design, macros, settings, slice_die):
    die = design["die"]
    components = design["components"]
    slices = sorted((component["at"][0], name) for name, component in components.items()
                    if component["master"] == "vpp_slice" and component["at"])
    check(len(slices) == 4, f"four slices placed ({len(slices)})")
    if len(slices) != 4:
        return
    boxes = [box_of(components[name], macros) for _, name in slices]
    names = [name for _, name in slices]
    check(names == ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], f"slices west to east ({', '.join(names)})")

    print("floorplan_check: margins and channels")
    orients = sorted({components[name]["orient"] for name in names})
    check(orients in (["N"], ["R0"]), f"slices unrotated ({', '.join(orients)})")
    for left, right in zip(boxes, boxes[1:]):
        channel = right[0] - left[2]
        check(channel <= settings["slice_channel"] + TOLERANCE_UM, f"channel {channel:.2f} um is at most {settings['slice_channel']:g}")

    # Measure margins and plain channels from the slices' dies, which may lie inside their abstracts
    dies = [(box[0] + slice_die[0], box[1] + slice_die[1], box[0] + slice_die[2], box[1] + slice_die[3])
            for box in boxes]
    west = dies[0][0] - die[0]
    check(abs(west - settings["west_margin"]) <= EXACT_UM,
          f"west margin to the first slice die {west:.2f} um is {settings['west_margin']:g}")
    for name, left, right in zip(names, dies, dies[1:]):
        channel = right[0] - left[2]
        check(channel <= settings["slice_channel"] + EXACT_UM,
              f"channel east of {name} between the slice dies {channel:.2f} um is at most {settings['slice_channel']:g}")
    strip_channel = min(box[1] for box in dies) - die[1] - settings["strip_height"]
    check(abs(strip_channel - settings["strip_channel"]) <= EXACT_UM,
          f"channel from the strip to the slice dies {strip_channel:.2f} um is {settings['strip_channel']:g}")
    east = die[2] - boxes[-1][2]
    check(east >= settings["east_margin"] - TOLERANCE_UM, f"east margin {east:.2f} um is at least {settings['east_margin']:g}")
    strip = min(box[1] for box in boxes) - die[1]
    check(strip >= settings["strip_height"] - TOLERANCE_UM, f"south strip {strip:.2f} um is at least {settings['strip_height']:g}")

    print("floorplan_check: macro orientation")
    for name in names:
        component = components[name]
        side = facing(pin_edge(macros["vpp_slice"], ["clk"]), component["orient"])
        check(side == "south", f"{name} pins face the strip ({component['orient']}, {side})")
    fifos = {name: component for name, component in components.items()
             if component["master"].startswith("RM_IHPSG13_2P_256x32") and component["at"]}
    check(len(fifos) == 4, f"four FIFOs placed ({len(fifos)})")
    for name, component in sorted(fifos.items()):
        box = box_of(component, macros)
        side = facing(pin_edge(macros[component["master"]]), component["orient"])
        check(side == "north", f"{name} pins face the slices ({component['orient']}, {side})")
        check(box[3] <= die[1] + settings["strip_height"], f"{name} lies in the strip")
        head = int(re.search(r"u_fifo(\d)", name).group(1))
        centre = (box[0] + box[2]) / 2
        target = (boxes[head][0] + boxes[head][2]) / 2
        check(abs(centre - target) <= TOLERANCE_UM, f"{name} centred under u_slice{head} ({centre - target:+.2f} um)")

    print("floorplan_check: pin sides")
    plan = [(r"^in_", "west"), (r"^eg\d_", "east"),
            (r"^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|irq)\b", "south"),
            (r"^(line_lock|rst_n|test_mode|scan_en|scan_in|scan_out|clk)\b", "south")]
    wrong = []
    placed = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and pin["at"]]
    check(len(placed) == sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")),
          f"every signal pin placed ({len(placed)})")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["at"]:
            continue
        for pattern, side in plan:
            if re.match(pattern, name):
                if side_of(pin["at"], die) != side:
                    wrong.append(f"{name} on {side_of(pin['at'], die)}")
                break
        else:
            wrong.append(f"{name} has no planned side")
    check(not wrong, f"every pin on its planned side ({'; '.join(wrong[:5]) or 'all'})")
    clock = design["pins"].get("clk", {}).get("at")
    check(clock is not None and clock[0] - die[0] <= settings["west_margin"],
          f"clk at the south-west corner ({clock})")

    extent = design["rows"] + [box_of(component, macros) for component in components.values()
                               if component["at"] and macros[component["master"]]["block"]]
    core = (min(box[0] for box in extent), min(box[1] for box in extent),
            max(box[2] for box in extent), max(box[3] for box in extent))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = {"all": 0.0, "spares": 0.0}
    for name, component in components.items():
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = macros[component["master"]]["size"]
        areas["all"] += width * height
        if SPARE.match(name):
            areas["spares"] += width * height
    print(f"floorplan_check: utilization {100.0 * areas['all'] / core_area:.1f}% with the slices, "
          f"of which the spares {100.0 * areas['spares'] / core_area:.2f} points")


def check_slice(design, macros, settings):
    die = design["die"]
    boxes = [box_of(component, macros) for component in design["components"].values()
             if component["master"] in macros and macros[component["master"]]["block"] and component["at"]]
    extent = design["rows"] + boxes
    core = (min(box[0] for box in extent), min(box[1] for box in extent),
            max(box[2] for box in extent), max(box[3] for box in extent))
    width, height = core[2] - core[0], core[3] - core[1]

    print("floorplan_check: core")
    aspect = height / width
    check(abs(aspect - settings["aspect_ratio"]) <= 0.02 * settings["aspect_ratio"],
          f"core {width:.1f} x {height:.1f} um is 1:{aspect:.3f}, target 1:{settings['aspect_ratio']:g}")
    margin = min(core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check(abs(margin - settings["core_margin"]) <= TOLERANCE_UM, f"core margin {margin:.2f} um is {settings['core_margin']:g}")
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master in macros:
            size = macros[master]["size"]
            area += size[0] * size[1]
    utilization = 100.0 * area / (width * height)
    target = 100.0 * settings["target_utilization"]
    check(abs(utilization - target) <= 1.0, f"utilization {utilization:.1f}% is {target:g}% within 1 point")
    spare_area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                     for name, component in design["components"].items() if SPARE.match(name))
    release = RELEASE_UTILIZATION[settings["config"]]
    print(f"floorplan_check: utilization {utilization:.1f}%, release 1.4 {release:.1f}%, "
          f"{utilization - release:+.1f} points, of which the spares {100.0 * spare_area / (width * height):.2f}")

    print("floorplan_check: macro orientation")
    srams = sorted(((component["at"][1], name, component) for name, component in design["components"].items()
                    if component["master"].startswith("RM_IHPSG13_2P_1024x32") and component["at"]), reverse=True)
    check(len(srams) == 4, f"four line stores placed ({len(srams)})")
    for index, (_, name, component) in enumerate(srams):
        side = facing(pin_edge(macros[component["master"]]), component["orient"])
        wanted = "south" if index % 2 == 0 else "north"
        check(side == wanted, f"{name} pins face the channel ({component['orient']}, {side})")
        box = box_of(component, macros)
        check(abs(box[0] - core[0]) <= TOLERANCE_UM, f"{name} stands against the west edge")

    print("floorplan_check: pin sides")
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["at"]:
            continue
        side = "west" if name.startswith("ftw_") else "east" if name.startswith("fte_") else "south"
        if side_of(pin["at"], die) != side:
            wrong.append(f"{name} on {side_of(pin['at'], die)}")
    check(not wrong, f"every pin on its planned side ({'; '.join(wrong[:5]) or 'all'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["top", "slice"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--slice-def", help="the slice's final DEF, whose die the top's channels are measured between")
    parser.add_argument("--chains", help="chain report of the scan stitching")
    parser.add_argument("--case", help="a bad case of tests/cases, applied to the DEF or settings")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.exists(path):
            sys.exit(f"floorplan_check: FAIL: {path} is missing")
    level_flow = os.path.join(ROOT, "flow", "arvensis_vpp" if args.level == "top" else "vpp_slice")
    settings = read_settings(os.path.join(level_flow, "setup.tcl"))
    settings.update({key: value for key, value in read_settings(os.path.join(level_flow, "floorplan.tcl")).items()
                     if key.startswith("spare_")})
    if "spare_reach" not in settings:
        sys.exit("floorplan_check: FAIL: the floorplan sets no spare_reach")
    settings["config"] = os.environ.get("VPP_CONFIG")
    if settings["config"] not in RELEASE_UTILIZATION:
        sys.exit(f"floorplan_check: FAIL: VPP_CONFIG is {settings['config']}, not one of {', '.join(RELEASE_UTILIZATION)}: run it through make")
    text = open(args.def_file).read()
    chain_text = open(args.chains).read() if args.chains and os.path.exists(args.chains) else None
    if args.case:
        spec = importlib.util.spec_from_file_location("case", os.path.join(ROOT, "tests", "cases", args.case + ".py"))
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        text, settings = case.apply(text, settings)
        if hasattr(case, "apply_chains"):
            chain_text = case.apply_chains(chain_text)
        print(f"floorplan_check: applied case {args.case}")

    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")
             for name in ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist")]
    macros = read_lef_macros(lefs + args.lef)
    design = read_def(text)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(macros))
    if unknown:
        sys.exit(f"floorplan_check: FAIL: no LEF for {', '.join(unknown[:5])}")
    print(f"floorplan_check: {args.level} {args.def_file}, {len(design['components'])} instances")

    if args.level == "top":
        if not args.slice_def or not os.path.exists(args.slice_def):
            sys.exit(f"floorplan_check: FAIL: the top needs the slice's final DEF (--slice-def {args.slice_def})")
        slice_die = read_def(open(args.slice_def).read())["die"]
        print(f"floorplan_check: slice die from {slice_die[0]:.2f} {slice_die[1]:.2f} to "
              f"{slice_die[2]:.2f} {slice_die[3]:.2f} um in its abstract")
        check_top(design, macros, settings, slice_die)
        check_common(design, macros, settings["fifo_halo"], {4: "clk", 5: "pclk"}, chain_text)
        check_spares(design, macros, settings, "top", settings["fifo_halo"], chain_text)
    else:
        check_slice(design, macros, settings)
        check_common(design, macros, settings["sram_halo"], {k: "clk" for k in range(4)}, chain_text)
        check_spares(design, macros, settings, "slice", settings["sram_halo"], chain_text)

    if failures:
        print(f"floorplan_check: FAIL, {len(failures)} checks")
        sys.exit(1)
    print("floorplan_check: PASS")


if __name__ == "__main__":
    main()
