#!/usr/bin/env python3
# Hold-buffer area

import argparse
import importlib.util
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                       "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SLICES = 4

# Names that hold repair gives its buffers: the router's repair and the slice's hand pads
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_\d+)$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|tap|welltap)")


def fail(message):
    print(f"hold_area: FAIL {message}")
    sys.exit(1)


def read_cell_areas(path):
    areas = {}
    classes = {}
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        kind = re.search(r"CLASS ([A-Z ]+?)\s*;", match.group(2))
        areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
        classes[match.group(1)] = kind.group(1) if kind else ""
    if not areas:
        fail(f"no cell sizes in {path}")
    return areas, classes


def read_components(text, where):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {where}")
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:]).group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)
    if len(components) != declared:
        fail(f"{where} declares {declared} components and lists {len(components)}")
    return components


def tally(components, areas, classes, where):
    figures = {"cell_area": 0.0, "cells": 0, "hold_area": 0.0, "hold_cells": 0,
               "kinds": Counter(), "kind_area": Counter(), "macros": Counter(), "skipped": Counter()}
    for name, master in components:
        if master not in areas:
            if master.startswith("sg13g2_"):
                fail(f"{where}: {master} of {name} is not in the kit LEF")
            figures["macros"][master] += 1
            continue
        if PHYSICAL_ONLY.match(master) or classes[master].startswith("CORE SPACER"):
            figures["skipped"][master] += 1
            continue
        area = areas[master]
        figures["cell_area"] += area
        figures["cells"] += 1
        named = HOLD_NAME.match(name.replace("\\", ""))
        delay = DELAY_CELL.match(master)
        if named or delay:
            kind = ("hold repair " if named else "other ") + ("delay cell" if delay else "buffer")
            figures["hold_area"] += area
            figures["hold_cells"] += 1
            figures["kinds"][kind] += 1
            figures["kind_area"][kind] += area
    return figures


def share(figures):
    return 100.0 * figures["hold_area"] / figures["cell_area"] if figures["cell_area"] else float("inf")


def describe(label, figures, limit):
    print(f"hold_area: {label}")
    print(f"  cells {figures['cells']}, cell area {figures['cell_area']:.1f} um2")
    macros = ", ".join(f"{count} {master}" for master, count in sorted(figures["macros"].items()))
    print(f"  left out: macros ({macros or 'none'}), "
          f"{sum(figures['skipped'].values())} fill and decap cells")
    for kind in sorted(figures["kinds"]):
        print(f"  {kind:26s} {figures['kinds'][kind]:6d} cells {figures['kind_area'][kind]:10.1f} um2")
    verdict = "ok" if share(figures) < limit else "FAIL"
    print(f"  {verdict:4s} hold cells {figures['hold_cells']}, {figures['hold_area']:.1f} um2, "
          f"{share(figures):.2f}% of cell area (limit {limit:g}%)")
    return verdict == "ok"


def flow_figures(def_path):
    """The flow's own hold figures beside the DEF, for reference."""
    path = os.path.join(os.path.dirname(def_path), "summary.txt")
    if not os.path.exists(path):
        return
    found = dict(re.findall(r"^(hold_cells|hold_area_pct) (\S+)$", open(path).read(), re.M))
    if found:
        print(f"  --   flow summary: {found.get('hold_cells', '?')} cells named hold*, "
              f"{found.get('hold_area_pct', '?')}%")


def load_case(name):
    path = os.path.join(ROOT, "tests", "cases", name + ".py")
    if not os.path.exists(path):
        fail(f"no case {path}")
    spec = importlib.util.spec_from_file_location("case", path)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True, help="final DEF of vpp_slice")
    parser.add_argument("--top-def", help="final DEF of arvensis_vpp")
    parser.add_argument("--lef", default=KIT_LEF, help="standard-cell LEF of the kit")
    parser.add_argument("--limit", type=float, default=10.0, help="percent of cell area")
    parser.add_argument("--case", help="bad case of tests/cases, applied to the slice DEF")
    args = parser.parse_args()

    for path in [args.lef, args.slice_def] + ([args.top_def] if args.top_def else []):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    areas, classes = read_cell_areas(args.lef)
    print(f"hold_area: {len(areas)} cell sizes from {args.lef}")

    # Slice
    print(f"hold_area: reading {args.slice_def}")
    text = open(args.slice_def).read()
    if args.case:
        text = load_case(args.case).apply(text, areas)
        print(f"hold_area: applied case {args.case}")
    slice_figures = tally(read_components(text, args.slice_def), areas, classes, args.slice_def)
    if "vpp_slice" in slice_figures["macros"]:
        fail(f"{args.slice_def} holds vpp_slice instances, it is not the slice")
    passed = describe("vpp_slice", slice_figures, args.limit)
    if not args.case:
        flow_figures(args.slice_def)

    # Top and its sum with the four slices
    if args.top_def:
        print(f"hold_area: reading {args.top_def}")
        top_text = open(args.top_def).read()
        top_figures = tally(read_components(top_text, args.top_def), areas, classes, args.top_def)
        placed = top_figures["macros"].get("vpp_slice", 0)
        if placed != SLICES:
            fail(f"{args.top_def} places {placed} vpp_slice instances, not {SLICES}")
        passed &= describe("arvensis_vpp, its own cells", top_figures, args.limit)
        flow_figures(args.top_def)

        whole = {key: top_figures[key] + SLICES * slice_figures[key]
                 for key in ("cell_area", "cells", "hold_area", "hold_cells")}
        verdict = "ok" if share(whole) < args.limit else "FAIL"
        passed &= verdict == "ok"
        print(f"hold_area: arvensis_vpp with {SLICES} slices")
        print(f"  cells {whole['cells']}, cell area {whole['cell_area']:.1f} um2")
        print(f"  {verdict:4s} hold cells {whole['hold_cells']}, {whole['hold_area']:.1f} um2, "
              f"{share(whole):.2f}% of cell area (limit {args.limit:g}%)")

    if not passed:
        fail(f"hold buffers over {args.limit:g}% of cell area")
    print(f"hold_area: PASS hold buffers under {args.limit:g}% of cell area at every level")


if __name__ == "__main__":
    main()
