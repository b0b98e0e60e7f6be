#!/usr/bin/env python3
"""Power breakdown by unit"""

import argparse
import collections
import csv
import json
import re
import sys

PORTS = "ports and feedthroughs"
SLICES = "slices (from their own runs)"
CLOCK = "clock tree and gates"

# Units by register or macro name prefix, longest first
SLICE_UNITS = [
    ("u_input.u_classifier.", "block classifier"),
    ("u_input.u_filter.", "deblocking filter"),
    ("u_input.u_queue.", "input queue and unpacker"),
    ("u_input.u_unpacker.", "input queue and unpacker"),
    ("u_input.", "input queue and unpacker"),
    ("u_output.u_deinterlacer.", "deinterlacer"),
    ("u_output.u_luma_vertical.", "vertical scalers and column buffers"),
    ("u_output.u_chroma_vertical.", "vertical scalers and column buffers"),
    ("u_output.u_luma_columns.", "vertical scalers and column buffers"),
    ("u_output.u_blue_columns.", "vertical scalers and column buffers"),
    ("u_output.u_red_columns.", "vertical scalers and column buffers"),
    ("u_output.u_horizontal.", "horizontal scaler"),
    ("u_output.u_converter.", "colour converter and gamma"),
    ("u_output.u_gamma.", "colour converter and gamma"),
    ("u_output.u_luma_fetch.", "line stores and their access logic"),
    ("u_output.u_chroma_fetch.", "line stores and their access logic"),
    ("u_luma_a.", "line stores and their access logic"),
    ("u_luma_b.", "line stores and their access logic"),
    ("u_chroma.", "line stores and their access logic"),
    ("u_deblocked.", "line stores and their access logic"),
    ("u_output.u_timing.", "line timing and plan"),
    ("u_output.u_out_reg.", "output register, lane stations and feedthroughs"),
    ("u_lane", "output register, lane stations and feedthroughs"),
    ("u_output.", "line timing and plan"),
    ("line_start_q", "line timing and plan"),
    ("frame_start_q", "line timing and plan"),
    ("u_regs.", "head registers"),
]

TOP_UNITS = [
    ("u_slice", SLICES),
    ("u_fifo", "FIFOs and their readers"),
    ("u_reader", "FIFOs and their readers"),
    ("u_ingress.", "ingress"),
    ("u_align", "stations and repeaters"),
    ("u_port", "stations and repeaters"),
    ("u_apb_slave.", "registers and resets"),
    ("u_cfg_master.", "registers and resets"),
    ("u_line_lock.", "registers and resets"),
    ("u_core_reset.", "registers and resets"),
    ("u_apb_reset_sync.", "registers and resets"),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk", "pclk"}


def unit_of(name, units):
    for prefix, unit in units:
        if name.startswith(prefix):
            return unit
    return None


def read_netlist(path):
    """Instances with their cell and pin-to-net map"""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(
            (pin, net.strip())
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)
        )
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"power breakdown: no instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--run", required=True, help="a sign-off run's folder with report.json and power/")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run read")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened block's cell and its own sign-off run, whose power the "
                             "run counts for each instance")
    parser.add_argument("--out", help="write the table as JSON too")
    args = parser.parse_args()
    units = SLICE_UNITS if args.level == "slice" else TOP_UNITS

    figures = json.load(open(f"{args.run}/report.json"))["figures"]
    instances = read_netlist(args.netlist)

    # Read each instance's power
    power = {}
    with open(f"{args.run}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
    missing = [name for name in power if name not in instances and power[name] > 0.0]
    if missing:
        sys.exit(f"power breakdown: {len(missing)} instances with power are not in the netlist, "
                 f"such as {missing[0]}")

    # Count each hardened block at its own run's power, as the run does
    blocks = {}
    for entry in args.block:
        cell, _, run = entry.partition("=")
        blocks[cell] = json.load(open(f"{run}/report.json"))["figures"]["power_mw"]
    for name, (cell, _) in instances.items():
        if cell in blocks:
            if power.get(name, 0.0) > 0.0:
                sys.exit(f"power breakdown: {name} has power of its own in the table")
            power[name] = blocks[cell]
    total = sum(power.values())
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        sys.exit(f"power breakdown: instances add up to {total:.3f} mW, "
                 f"the run states {figures['power_mw']:.3f} mW")

    # Index the nets
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def sequential(cell):
        return "dfrbp" in cell or "dllrq" in cell or cell.startswith("RM_IHPSG13") or cell == "vpp_slice"

    # Mark the clock tree: every buffer or inverter behind a clock pin
    clock_cells = set()
    # Spare gates have no output and a tied clock, so they gate nothing
    gates = {name for name, (cell, pins) in instances.items() if cell == "sg13g2_slgcp_1" and "GCLK" in pins}
    pending = [net for name, (cell, pins) in instances.items() if sequential(cell) or name in gates
               for pin, net in pins.items() if pin in CLOCK_PINS]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            continue
        cell, pins = instances[source]
        if source in gates:
            pending.append(pins["CLK"])
        elif re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            clock_cells.add(source)
            pending.extend(net for pin, net in pins.items() if pin == "A")

    # Give each remaining cell the unit of the registers, memories or ports it feeds
    def endpoint_unit(name):
        unit = unit_of(name, units)
        return unit if unit is not None else PORTS

    cell_unit = {}
    for name, (cell, pins) in instances.items():
        if name in clock_cells or name in gates:
            cell_unit[name] = CLOCK
        elif sequential(cell) or unit_of(name, units) is not None:
            cell_unit[name] = endpoint_unit(name)
    for name, (cell, pins) in instances.items():
        if name in cell_unit or power.get(name, 0.0) == 0.0:
            continue
        votes = collections.Counter()
        frontier = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        visited = set()
        while frontier and len(visited) < 5000:
            net = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            if not loads[net] and net not in driver.values():
                votes[PORTS] += 1
            for load, pin in loads[net]:
                load_cell, load_pins = instances[load]
                if load in cell_unit:
                    # Cells that feed a slice are the top's repeaters
                    unit = cell_unit[load]
                    votes["stations and repeaters" if unit == SLICES else unit] += 1
                else:
                    frontier.extend(n for p, n in load_pins.items() if p in OUTPUT_PINS)
        cell_unit[name] = votes.most_common(1)[0][0] if votes else PORTS

    # Add up by unit
    table = collections.defaultdict(lambda: {"mw": 0.0, "cells": 0, "flops": 0})
    for name, mw in power.items():
        if name not in instances:
            continue
        unit = cell_unit.get(name, PORTS)
        table[unit]["mw"] += mw
        table[unit]["cells"] += 1
        if "dfrbp" in instances[name][0]:
            table[unit]["flops"] += 1

    # Clock gating coverage: registers behind a gate, and each gate's open share
    activity = {}
    for line in open(f"{args.run}/activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    gated_nets = {instances[g][1]["GCLK"]: g for g in gates}

    def gate_of(net, depth=0):
        if net in gated_nets:
            return gated_nets[net]
        source = driver.get(net)
        if source in clock_cells and depth < 64:
            return gate_of(instances[source][1].get("A"), depth + 1)
        return None

    flops = [name for name, (cell, _) in instances.items() if "dfrbp" in cell]
    behind = collections.Counter()
    for name in flops:
        gate = gate_of(instances[name][1].get("CLK"))
        if gate:
            behind[gate] += 1
    gated_flops = sum(behind.values())

    print(f"power breakdown of {args.run}: {figures['power_mw']:.3f} mW over "
          f"{figures['workload_ns']:.0f} ns, {figures['workload_energy_nj']:.0f} nJ")
    for key in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage"):
        print(f"  {key + '_power_mw':26s} {figures[key + '_power_mw']:9.3f}")
    print(f"  {'unit':50s} {'mW':>8s} {'share':>7s} {'cells':>7s} {'flops':>6s}")
    for unit, row in sorted(table.items(), key=lambda item: -item[1]["mw"]):
        print(f"  {unit:50s} {row['mw']:8.3f} {100 * row['mw'] / total:6.1f}% "
              f"{row['cells']:7d} {row['flops']:6d}")
    print(f"clock gating: {gated_flops} of {len(flops)} flip-flops "
          f"({100 * gated_flops / len(flops):.1f}%) behind {len(gates)} gates")
    rows = []
    for gate in sorted(gates):
        rate = activity.get(gate + ".GCLK")
        source_rate = activity.get(gate + ".CLK")
        if rate is None or not source_rate:
            sys.exit(f"power breakdown: the activity has no rate for the pins of {gate}")
        rows.append((gate, behind[gate], rate / source_rate))
    for gate, count, share in rows:
        print(f"  {gate:60s} {count:5d} flops  open on {100 * share:5.1f}% of clocks")
    if args.out:
        json.dump({"figures": figures, "units": table, "gated_flops": gated_flops,
                   "flops": len(flops), "gates": [list(row) for row in rows]},
                  open(args.out, "w"), indent=1)


if __name__ == "__main__":
    main()
