#!/usr/bin/env python3
"""Slice placeholder views"""

# Writes a LEF and slow and fast Liberty views of vpp_slice for the top's floorplan while the
# slice has no abstract of its own. Size comes from the slice floorplan's DEF when there is one,
# else from the specification's core estimate and the slice flow's core margin. Pins follow the
# slice pin script's plan. Timing arcs take what the slice keeps of the period after setup
# uncertainty once its neighbour has the 4.5 ns budget of the slice constraints.

import argparse
import os
import re
import sys

LANE_PITCH = 4 * 0.42
SOUTH_PITCH = 8 * 0.48
ESTIMATE_CORE = (1245.0, 2490.0)
PORT_BUDGET = 9.259 - 0.28 - 4.5


def ports_from_rtl(path):
    text = open(path).read()
    header = re.search(r"module\s+vpp_slice\b.*?\((.*?)\);", text, re.S).group(1)
    ports = []
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports.append((match.group(5), match.group(1), width))
    return ports


def ports_from_interface(path):
    text = open(path).read()
    section = text.split("Slice ports", 1)[1]
    ports = []
    for match in re.finditer(r"^``(\w+)``\s+(in|out)\s+(\d+)", section, re.M):
        ports.append((match.group(1), "input" if match.group(2) == "in" else "output", int(match.group(3))))
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def die_size(root, slice_build):
    slice_def = os.path.join(slice_build, "floorplan", "vpp_slice.def")
    if os.path.exists(slice_def):
        text = open(slice_def).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        return (x1 - x0) / units, (y1 - y0) / units, 5.0, f"slice floorplan {slice_def}"
    setup = open(os.path.join(root, "flow", "vpp_slice", "setup.tcl")).read()
    margin = float(re.search(r"set core_margin ([\d.]+)", setup).group(1))
    width = ESTIMATE_CORE[0] + 2 * margin
    height = ESTIMATE_CORE[1] + 2 * margin
    return width, height, margin, "specification estimate"


def snap(value):
    return round(value / 0.005) * 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--slice-build", required=True, help="the slice level's build folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = os.path.join(args.root, "rtl", "slice", "vpp_slice.sv")
    if os.path.exists(rtl):
        ports = ports_from_rtl(rtl)
        source = rtl
    else:
        ports = ports_from_interface(os.path.join(args.root, "doc", "interface.rst"))
        source = "interface description"
    if not ports:
        sys.exit("slice_placeholder: no slice ports found")
    width, height, margin, size_source = die_size(args.root, args.slice_build)
    print(f"slice_placeholder: {len(ports)} ports from {source}")
    print(f"slice_placeholder: die {width:.2f} x {height:.2f} um from {size_source}")
    widths = {name: width_ for name, _, width_ in ports}
    directions = {name: direction for name, direction, _ in ports}

    # Pin places, as the slice pin script puts them
    pins = {}
    lane_y = margin + 40.0
    for lane in range(4):
        for kind in ["valid", "ready"] + list(range(32)):
            if kind == "valid":
                west, east = f"ftw_valid[{lane}]", f"fte_valid[{lane}]"
            elif kind == "ready":
                west, east = f"ftw_ready[{lane}]", f"fte_ready[{lane}]"
            else:
                west, east = f"ftw_data[{32 * lane + kind}]", f"fte_data[{32 * lane + kind}]"
            if lane < 3:
                pins[west] = ("Metal3", 0.0, lane_y)
            pins[east] = ("Metal3", width, lane_y)
            lane_y += LANE_PITCH
    middle = round(width / 2 / 0.48) * 0.48
    pins["clk"] = ("Metal4", middle, 0.0)
    west_names = []
    for name in ["src_valid", "src_data", "src_credit", "line_start", "frame_start", "rst_n",
                 "test_mode", "scan_en", "scan_in", "scan_out"]:
        if name in widths:
            west_names += bits(name, widths[name])
    east_names = []
    for name, _, width_ in ports:
        if name.startswith(("cfg_", "mbist_")) or name == "status_error":
            east_names += bits(name, width_)
    x = middle - 4 * SOUTH_PITCH
    for name in reversed(west_names):
        pins[name] = ("Metal4", x, 0.0)
        x -= SOUTH_PITCH
    x = middle + 4 * SOUTH_PITCH
    for name in east_names:
        pins[name] = ("Metal4", x, 0.0)
        x += SOUTH_PITCH
    for name, _, width_ in ports:
        for bit in bits(name, width_):
            if bit not in pins:
                sys.exit(f"slice_placeholder: no place for pin {bit}")

    # LEF
    lef = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
           "MACRO vpp_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN vpp_slice 0 0 ;",
           f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for name, direction, width_ in ports:
        for bit in bits(name, width_):
            layer, x, y = pins[bit]
            if layer == "Metal3":
                x0 = x if x == 0.0 else x - 0.6
                rect = (x0, y - 0.1, x0 + 0.6, y + 0.1)
            else:
                rect = (x - 0.1, 0.0, x + 0.1, 0.6)
            lef += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;",
                    "    USE CLOCK ;" if bit == "clk" else "    USE SIGNAL ;",
                    "    PORT", f"      LAYER {layer} ;",
                    "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*map(snap, rect)),
                    "    END", f"  END {bit}"]

    # Supply pins: TopMetal1 straps as the slice grid draws them
    strap_width, strap_pitch, strap_offset = 2.2, 75.6, 13.6
    for net, use, start in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        lef += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        x = strap_offset + start * strap_pitch / 2
        while x + strap_width < width - margin:
            lef += ["      LAYER TopMetal1 ;",
                    f"        RECT {snap(x):.3f} {margin:.3f} {snap(x + strap_width):.3f} {height - margin:.3f} ;"]
            x += strap_pitch
        lef += ["    END", f"  END {net}"]
    lef += ["  OBS"]
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lef += [f"    LAYER {layer} ;", f"      RECT 1.000 1.000 {width - 1:.3f} {height - 1:.3f} ;"]
    lef += ["  END", "END vpp_slice", "", "END LIBRARY"]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "vpp_slice.lef"), "w") as handle:
        handle.write("\n".join(lef) + "\n")

    # Liberty, one a corner
    for corner, scale in (("slow", 1.0), ("fast", 0.5)):
        lib = [f"library (vpp_slice_{corner}) {{", "  delay_model : table_lookup ;",
               "  time_unit : \"1ns\" ;", "  voltage_unit : \"1V\" ;", "  current_unit : \"1mA\" ;",
               "  capacitive_load_unit (1, pf) ;", "  pulling_resistance_unit : \"1kohm\" ;",
               "  leakage_power_unit : \"1nW\" ;",
               f"  nom_voltage : {1.08 if corner == 'slow' else 1.32} ;",
               "  cell (vpp_slice) {", f"    area : {width * height:.1f} ;", "    dont_use : true ;"]
        for name, direction, width_ in ports:
            if width_ > 1:
                lib += [f"    type ({name}_bus) {{ base_type : array ; data_type : bit ; "
                        f"bit_width : {width_} ; bit_from : {width_ - 1} ; bit_to : 0 ; }}"]
        for name, direction, width_ in ports:
            group = [f"      direction : {direction} ;"]
            if name == "clk":
                group += ["      clock : true ;", "      capacitance : 0.020 ;"]
            elif direction == "input":
                group += ["      capacitance : 0.004 ;",
                          "      timing () { related_pin : \"clk\" ; timing_type : setup_rising ;",
                          f"        rise_constraint (scalar) {{ values (\"{PORT_BUDGET * scale:.3f}\") ; }}",
                          f"        fall_constraint (scalar) {{ values (\"{PORT_BUDGET * scale:.3f}\") ; }} }}",
                          "      timing () { related_pin : \"clk\" ; timing_type : hold_rising ;",
                          "        rise_constraint (scalar) { values (\"0.050\") ; }",
                          "        fall_constraint (scalar) { values (\"0.050\") ; } }"]
            else:
                group += ["      max_capacitance : 0.200 ;",
                          "      timing () { related_pin : \"clk\" ; timing_type : rising_edge ;",
                          f"        cell_rise (scalar) {{ values (\"{PORT_BUDGET * scale:.3f}\") ; }}",
                          f"        cell_fall (scalar) {{ values (\"{PORT_BUDGET * scale:.3f}\") ; }}",
                          "        rise_transition (scalar) { values (\"0.200\") ; }",
                          "        fall_transition (scalar) { values (\"0.200\") ; } }"]
            if width_ > 1:
                lib += [f"    bus ({name}) {{", f"      bus_type : {name}_bus ;"] + group + ["    }"]
            else:
                lib += [f"    pin ({name}) {{"] + group + ["    }"]
        lib += ["  }", "}"]
        with open(os.path.join(args.out, f"vpp_slice_{corner}.lib"), "w") as handle:
            handle.write("\n".join(lib) + "\n")
    print(f"slice_placeholder: wrote {args.out}/vpp_slice.lef and vpp_slice_slow.lib, vpp_slice_fast.lib")


if __name__ == "__main__":
    main()
