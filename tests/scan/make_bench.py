#!/usr/bin/env python3
"""Scan bench generator"""

import argparse
import re
import sys


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(3)
    return modules


def ports_of(body):
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        width = 1
        if match.group(2):
            width = abs(int(match.group(3)) - int(match.group(4))) + 1
        for name in match.group(5).split(","):
            ports.append((match.group(1), name.strip(), width))
    return ports


def read_chains(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "chain":
                lengths[int(fields[1])] = int(fields[3])
    return lengths


def count_instances(body, module):
    return len(re.findall(r"^\s*" + re.escape(module) + r"\s+\S+\s*\(", body, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the top")
    parser.add_argument("--through", action="append", default=[], help="MODULE=REPORT of a hardened block")
    parser.add_argument("--clocks", default="clk,pclk")
    parser.add_argument("--resets", default="rst_n,presetn")
    parser.add_argument("--only", help="comma-separated chains to shift; the others are left out")
    parser.add_argument("--own-clocks", action="store_true",
                        help="give each clock port a pin of its own, <port>_pin, which the bench enables")
    parser.add_argument("--random-inputs", action="store_true",
                        help="drive the other inputs from primary_in, which the bench draws, rather than 0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"make_bench: module {args.top} is not in the netlists")
    body = modules[args.top]
    ports = ports_of(body)
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or "scan_out" not in widths:
        sys.exit("make_bench: the top has no scan_in or scan_out")
    chains = widths["scan_in"]

    # Chain lengths: own flops plus those of each hardened block on the way
    lengths = {k: 0 for k in range(chains)}
    for index, length in read_chains(args.chains).items():
        lengths[index] += length
    for item in args.through:
        module, report = item.split("=", 1)
        if module not in modules:
            sys.exit(f"make_bench: no netlist holds {module}")
        copies = count_instances(body, module)
        for index, length in read_chains(report).items():
            lengths[index] += copies * length
        print(f"make_bench: {copies} copies of {module} on chains {sorted(read_chains(report))}")
    selected = range(chains) if not args.only else [int(item) for item in args.only.split(",")]
    for index in range(chains):
        if index not in selected:
            lengths[index] = 0
            print(f"make_bench: chain {index} NOT CHECKED")
        elif lengths[index] == 0:
            sys.exit(f"make_bench: chain {index} has no flops")
        else:
            print(f"make_bench: chain {index} expects {lengths[index]} flops")

    # Clocks and resets from the bench, every other input low or at random
    clocks = args.clocks.split(",")
    resets = args.resets.split(",")
    lines = []
    if args.own_clocks:
        for index, name in enumerate(clocks):
            if name in widths:
                lines.append(f"  wire {name}_pin = clk & clock_on[{index}];")
    random_bits = 0
    connections = []
    for direction, name, width in ports:
        if name in clocks:
            connections.append(f".{name}({name}_pin)" if args.own_clocks else f".{name}(clk)")
        elif name in resets:
            connections.append(f".{name}(rst_n)")
        elif name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input" and args.random_inputs:
            connections.append(f".{name}(primary_in[{random_bits + width - 1}:{random_bits}])")
            random_bits += width
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    if args.random_inputs:
        lines.append(f"  localparam int PRIMARY_BITS = {random_bits};")
        lines.append(f"  logic [{max(random_bits, 1) - 1}:0] primary_in = '0;")
        print(f"make_bench: {random_bits} input bits driven at random")
    lines.append(f"  {args.top} u_dut (")
    lines.append("    " + ",\n    ".join(connections))
    lines.append("  );")
    with open(f"{args.out}/dut_instance.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(f"{args.out}/plusargs", "w") as handle:
        handle.write(" ".join(f"+length{k}={lengths[k]}" for k in range(chains)) + "\n")
    with open(f"{args.out}/chains", "w") as handle:
        handle.write(f"{chains}\n")


if __name__ == "__main__":
    main()
