#!/usr/bin/env python3
"""Floorplan and scan check"""

# Holds a placed DEF and the flow's settings to the floorplan and scan targets of the
# specification. Tolerances: the slice core aspect within 2% of 1:2, its utilization within
# 1 point of 52% (the tree and repair add about 0.3 points after placement), and
# distances within 1 um (half a site and rounding to the manufacturing grid).

import argparse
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
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                use = re.search(r"USE (\w+)", pin.group(2))
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", tuple(map(float, rect.groups())))
            macros[match.group(1)] = {"size": tuple(map(float, size.groups())), "pins": pins,
                                      "block": "CLASS BLOCK" in body}
    return macros


def read_def(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + ROW_HEIGHT_UM))
    components = {}
    section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None}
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
    return {"die": die, "rows": rows, "components": components, "pins": pins, "wire_layers": wires}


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


def check_common(design, macros, halo, chains_expected, chain_report):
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
    masters = [component["master"] for component in design["components"].values()]
    scan = sum(1 for master in masters if SCAN_FLOPS.match(master))
    plain = [master for master in masters if PLAIN_SEQUENTIAL.match(master) and not SCAN_FLOPS.match(master)]
    check(scan > 0 and not plain, f"every flop is a scan flop ({scan} scan flops, {len(plain)} others)")
    chains = {}
    current = None
    if chain_report and os.path.exists(chain_report):
        for line in open(chain_report):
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
    setup = os.path.join(ROOT, "flow", "arvensis_vpp" if args.level == "top" else "vpp_slice", "setup.tcl")
    settings = read_settings(setup)
    text = open(args.def_file).read()
    if args.case:
        spec = importlib.util.spec_from_file_location("case", os.path.join(ROOT, "tests", "cases", args.case + ".py"))
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)
        text, settings = case.apply(text, settings)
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
        check_common(design, macros, settings["fifo_halo"], {4: "clk", 5: "pclk"}, args.chains)
    else:
        check_slice(design, macros, settings)
        check_common(design, macros, settings["sram_halo"], {k: "clk" for k in range(4)}, args.chains)

    if failures:
        print(f"floorplan_check: FAIL, {len(failures)} checks")
        sys.exit(1)
    print("floorplan_check: PASS")


if __name__ == "__main__":
    main()
