#!/usr/bin/env python3
"""Clock gates for the scan capture bench"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from power_breakdown import OUTPUT_PINS, read_netlist  # noqa: E402
from make_bench import ports_of, read_modules  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
TIE = re.compile(r"sg13g2_tie(lo|hi)")
MEMORY_TEST = re.compile(r"vpp_mbist\w*")


class Netlist:
    def __init__(self, path):
        modules = read_modules([path])
        if len(modules) != 1:
            sys.exit(f"capture_gates: {path} holds {len(modules)} modules, not one")
        body = next(iter(modules.values()))
        self.inputs = set()
        for direction, name, width in ports_of(body):
            if direction == "input":
                self.inputs.update([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)])
        self.instances = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))
        gates = [name for name, (cell, _) in self.instances.items() if cell == GATE_CELL]
        self.spares = [name for name in gates if self.tied_clock(name)]
        self.gates = [name for name in gates if name not in self.spares]

    def tied_clock(self, name):
        """Whether a gate's clock is tied off, as on a spare cell"""
        net = self.instances[name][1]["CLK"]
        if re.fullmatch(r"1'b[01]", net):
            return True
        kind, driver, _ = self.source(net)
        return kind == "cell" and TIE.match(self.instances[driver][0]) is not None

    def repeater(self, name):
        return REPEATER.match(self.instances[name][0]) is not None

    def output(self, name):
        pins = self.instances[name][1]
        return next(net for pin, net in pins.items() if pin in OUTPUT_PINS)

    def source(self, net):
        """First cell or input port upstream of a net, through buffers, inverters and delay cells"""
        inversions = 0
        while net in self.driver and self.repeater(self.driver[net]):
            cell, pins = self.instances[self.driver[net]]
            inversions += "_inv_" in cell
            net = pins["A"]
        if net in self.driver:
            return "cell", self.driver[net], inversions
        if net in self.inputs:
            return "port", net, inversions
        return "none", net, inversions

    def port_of(self, net):
        kind, name, inversions = self.source(net)
        return name if kind == "port" and inversions % 2 == 0 else None

    def test_enable(self, gate):
        """The cell or port that drives a gate's SCE, and the input ports it takes"""
        kind, name, inversions = self.source(self.instances[gate][1]["SCE"])
        if kind == "port" and inversions % 2 == 0:
            return name, {name: None}
        if kind != "cell" or inversions % 2:
            return name, {}
        pins = self.instances[name][1]
        ports = {}
        for pin, net in pins.items():
            port = self.port_of(net) if pin not in OUTPUT_PINS else None
            if port is not None:
                ports[port] = pin
        return name, ports

    def clock(self, gate):
        """Clock port of a gate, through the clock tree and any gate in front"""
        net = self.instances[gate][1]["CLK"]
        while True:
            kind, name, inversions = self.source(net)
            if kind == "cell" and self.instances[name][0] == GATE_CELL:
                net = self.instances[name][1]["CLK"]
                continue
            return name if kind == "port" and inversions % 2 == 0 else None

    def behind(self, gate):
        """Flops and macros clocked through a gate, and any gate behind it"""
        flops, others = [], []
        pending = [self.instances[gate][1]["GCLK"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads[net]:
                cell = self.instances[name][0]
                if self.repeater(name):
                    pending.append(self.output(name))
                elif cell == GATE_CELL and pin == "CLK":
                    others.append(name)
                    pending.append(self.instances[name][1]["GCLK"])
                elif pin == "CLK":
                    flops.append(name)
                elif "CLK" in pin:
                    others.append(name)
        return sorted(flops), sorted(others)

    def forward(self, net):
        """Nets reached from a net through buffers, inverters and delay cells"""
        nets, pending = [], [net]
        while pending:
            net = pending.pop()
            nets.append(net)
            pending.extend(self.output(name) for name, _ in self.loads[net] if self.repeater(name))
        return nets

    def memory_fed(self):
        """Flops whose data input a memory macro drives through logic alone"""
        memory_nets = set()
        for cell, pins in self.instances.values():
            if cell.startswith("RM_"):
                for pin in ("A_DOUT", "B_DOUT"):
                    bits = pins.get(pin, "").strip("{} \n").split(",")
                    memory_nets.update(bit.strip() for bit in bits if bit.strip())
        fed = set()
        for name, (cell, pins) in self.instances.items():
            if "SCD" not in pins or "D" not in pins:
                continue
            pending, seen = [pins["D"]], set()
            while pending:
                net = pending.pop()
                if net in memory_nets:
                    fed.add(name)
                    break
                if net in seen or net not in self.driver:
                    continue
                seen.add(net)
                driver_cell, driver_pins = self.instances[self.driver[net]]
                if "CLK" in driver_pins:
                    continue
                pending.extend(net for pin, net in driver_pins.items() if pin not in OUTPUT_PINS)
        return fed

    def scan_positions(self):
        """Chain and distance from scan_out of every flop on a chain of this module's own"""
        following, ends = {}, {}
        for name, (cell, pins) in self.instances.items():
            if "Q" not in pins or "SCD" not in pins:
                continue
            for net in self.forward(pins["Q"]):
                match = re.fullmatch(r"scan_out\[(\d+)\]", net)
                if match:
                    ends[name] = int(match.group(1))
                following.update((load, name) for load, pin in self.loads[net] if pin == "SCD")
        successor = {}
        for flop, previous in following.items():
            if previous in successor:
                sys.exit(f"capture_gates: {previous} feeds two scan inputs")
            successor[previous] = flop
        positions = {}
        for end, chain in ends.items():
            positions[end] = (chain, 0)
        for flop in following.values():
            path = []
            while flop not in positions:
                path.append(flop)
                if flop not in successor:
                    break
                flop = successor[flop]
            if flop not in positions:
                continue
            chain, distance = positions[flop]
            for step, name in enumerate(reversed(path), 1):
                positions[name] = (chain, distance + step)
        return positions


def escaped(name):
    return "\\" + name + " "


def set_pin(text, instance, pin, net):
    """Connect one pin of an instance to another net, in the netlist's text"""
    pattern = re.compile(r"\s(?:\\" + re.escape(instance) + r" |" + re.escape(instance) + r")\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"capture_gates: no instance {instance}")
    new = escaped(net[1:]) if net.startswith("\\") else net
    pins, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({new})", match.group(1))
    if count != 1:
        sys.exit(f"capture_gates: {instance} has no pin {pin}")
    return text[:match.start(1)] + pins + text[match.end(1):]


def memory_test_instances(rtl_dir):
    """Instance names of the memory test's modules in the RTL, with their module"""
    instances = {}
    for folder, _, files in os.walk(rtl_dir):
        for file in sorted(files):
            if not file.endswith(".sv"):
                continue
            text = re.sub(r"//.*", "", open(os.path.join(folder, file)).read())
            for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S):
                if MEMORY_TEST.fullmatch(match.group(1)):
                    instances[match.group(2)] = match.group(1)
    if not instances:
        sys.exit(f"capture_gates: no instance of a memory test module in {rtl_dir}")
    return instances


def group_of(gate, memory_test):
    """Memory test module that holds a gate, innermost first, or the function"""
    for part in reversed(gate.split(".")):
        if part in memory_test:
            return memory_test[part]
    return "function"


def write_bench(path, clocks, out, rtl_dir):
    """Gate table and the bench's fault, sample and scan position tables"""
    netlist = Netlist(path)
    if not netlist.gates:
        sys.exit(f"capture_gates: {path} has no {GATE_CELL}")
    memory_test = memory_test_instances(rtl_dir)
    if netlist.spares:
        print(f"capture_gates: {len(netlist.spares)} spare gates with their clock tied off are left out, "
              f"such as {netlist.spares[0]}")
    lengths = dict((int(key), int(value)) for key, value in
                   re.findall(r"\+length(\d+)=(\d+)", open(f"{out}/plusargs").read()))
    positions = netlist.scan_positions()

    # Check each chain that starts here against the bench's lengths
    for name, (cell, pins) in netlist.instances.items():
        if "SCD" not in pins or name not in positions:
            continue
        kind, port, _ = netlist.source(pins["SCD"])
        chain, distance = positions[name]
        if kind == "port" and port == f"scan_in[{chain}]" and distance + 1 != lengths.get(chain):
            sys.exit(f"capture_gates: chain {chain} has {distance + 1} flops in the netlist, "
                     f"the bench shifts {lengths.get(chain)}")

    # Leave out the flops that take memory read data
    # The memories are empty shells here, while a tester sees their read data as unknown, so
    # these flops are not compared, and a gate with only such flops behind it goes untested.
    unknown = netlist.memory_fed()
    rows = []
    for gate in netlist.gates:
        clock = netlist.clock(gate)
        if clock not in clocks:
            sys.exit(f"capture_gates: the clock of {gate} does not come from {' or '.join(clocks)}")
        source, ports = netlist.test_enable(gate)
        flops, others = netlist.behind(gate)
        if not flops:
            sys.exit(f"capture_gates: no flop behind {gate}")
        lost = [flop for flop in flops if flop not in positions]
        if lost:
            sys.exit(f"capture_gates: {len(lost)} flops behind {gate} are on no chain of their own "
                     f"level, such as {lost[0]}")
        seen = [flop for flop in flops if flop not in unknown]
        group = "memory read" if not seen else group_of(gate, memory_test)
        rows.append((gate, clock, source, sorted(ports), [positions[flop] for flop in seen], others,
                     len(flops) - len(seen), group))

    with open(f"{out}/gates.tsv", "w") as handle:
        for index, (gate, clock, source, ports, places, others, hidden, group) in enumerate(rows):
            handle.write(f"{index}\t{gate}\t{clocks.index(clock)}\t{clock}\t{','.join(ports) or 'none'}\t"
                         f"{source}\t{len(places)}\t{','.join(others) or '-'}\t{hidden}\t{group}\n")

    # Write the tables and tasks
    places = [place for row in rows for place in row[4]]
    firsts, first = [], 0
    for row in rows:
        firsts.append(first)
        first += len(row[4])
    masked = sorted(positions[flop] for flop in unknown if flop in positions)
    lines = [f"localparam int GATES = {len(rows)};", f"localparam int BEHIND = {max(len(places), 1)};",
             f"localparam int UNKNOWN = {max(len(masked), 1)};", ""]
    names = ",\n    ".join(f'"{row[0]}"' for row in rows)
    lines += [f"string gate_name [GATES] = '{{\n    {names}}};"]
    lines += [f"int behind_first [GATES] = '{{{', '.join(str(value) for value in firsts)}}};"]
    lines += [f"int behind_count [GATES] = '{{{', '.join(str(len(row[4])) for row in rows)}}};"]
    for table, items in (("behind", places), ("unknown", masked)):
        items = items or [(-1, -1)]
        for key, column in (("chain", 0), ("distance", 1)):
            values = ",\n    ".join(", ".join(str(place[column]) for place in items[start:start + 16])
                                    for start in range(0, len(items), 16))
            lines += [f"int {table}_{key} [{table.upper()}] = '{{\n    {values}}};"]
    lines += [""]

    lines += ["task automatic set_fault(int index, bit value);", "  case (index)"]
    for index, row in enumerate(rows):
        path_name = "u_dut." + escaped(row[0])
        lines.append(f"    {index}: begin {path_name}.stuck = 1'b1; {path_name}.stuck_value = value; end")
    lines += ["    default: $fatal(1, \"scan_capture: no gate %0d\", index);", "  endcase", "endtask", ""]

    lines += ["function automatic bit [1:0] gate_pins(int index);", "  case (index)"]
    for index, row in enumerate(rows):
        path_name = "u_dut." + escaped(row[0])
        lines.append(f"    {index}: return {{{path_name}.GATE, {path_name}.SCE}};")
    lines += ["    default: return 2'b00;", "  endcase", "endfunction"]
    with open(f"{out}/capture_gates.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Say where each test enable comes from
    counts = collections.Counter(",".join(row[3]) or "nothing" for row in rows)
    for ports, count in sorted(counts.items()):
        print(f"capture_gates: {count} gates take SCE from {ports}")
    for clock in clocks:
        gated = [row for row in rows if row[1] == clock]
        if gated:
            print(f"capture_gates: {len(gated)} gates on {clock}, "
                  f"{sum(len(row[4]) for row in gated)} flops behind them")
    groups = collections.Counter(row[7] for row in rows if row[7] not in ("function", "memory read"))
    for group, count in sorted(groups.items()):
        print(f"capture_gates: {count} gates of the memory test's {group}")
    for gate, _, _, _, _, others, hidden, _ in rows:
        if others:
            print(f"capture_gates: {gate} also clocks {', '.join(others)}")
        if hidden:
            print(f"capture_gates: {gate} clocks {hidden} flops of memory read data, which are not compared")
    print(f"capture_gates: {len(masked)} flops take memory read data and are not compared")


def select(work, clock, count, least):
    """Choose the patterns of one clock's fault runs from its pool"""
    gates = [(int(fields[0]), fields[1]) for fields in
             (line.split("\t") for line in open(f"{work}/gates.tsv")) if fields[2] == str(clock)]
    width = len(open(f"{work}/gates.tsv").readlines())
    pool = {}
    for name in sorted(os.listdir(work)):
        match = re.fullmatch(rf"pool_{clock}_(\d+)\.hex", name)
        if match:
            for offset, line in enumerate(open(f"{work}/{name}").read().split()):
                pool[int(match.group(1)) + offset] = int(line, 16)
    if not pool or not gates:
        sys.exit(f"capture_gates: no pool patterns or no gates on clock {clock} in {work}")

    # Wanted: the gate open with a flop behind it that changes, and the gate closed
    def shown(pattern, gate, wish):
        bits = pool[pattern]
        opened, moved = (bits >> gate) & 1, (bits >> (gate + width)) & 1
        return opened and moved if wish == "open" else not opened

    seen = {(gate, wish): sum(shown(pattern, gate, wish) for pattern in pool)
            for gate, _ in gates for wish in ("open", "closed")}
    need = {key: min(least, number) for key, number in seen.items()}

    # Take patterns greedily until each gate has its share, then fill up with the first
    chosen = []
    while any(need.values()):
        def gain(pattern):
            return sum(1 for (gate, wish), left in need.items() if left and shown(pattern, gate, wish))
        best = max((pattern for pattern in sorted(pool) if pattern not in chosen), key=gain, default=None)
        if best is None or gain(best) == 0:
            break
        chosen.append(best)
        for (gate, wish), left in need.items():
            if left and shown(best, gate, wish):
                need[gate, wish] -= 1
    for pattern in sorted(pool):
        if len(chosen) >= count:
            break
        if pattern not in chosen:
            chosen.append(pattern)
    chosen.sort()

    with open(f"{work}/patterns_{clock}.hex", "w") as handle:
        handle.write("".join(f"{pattern:x}\n" for pattern in chosen))
    with open(f"{work}/pool.tsv", "a") as handle:
        for gate, name in gates:
            handle.write(f"{name}\t{len(pool)}\t{seen[gate, 'open']}\t{seen[gate, 'closed']}\n")
    print(f"capture_gates: clock {clock}: {len(chosen)} patterns chosen from a pool of {len(pool)}; "
          f"each opens each gate with a flop behind it to change, and closes it, in {least} of them "
          f"where the pool has as many")
    for gate, name in gates:
        if seen[gate, "open"] < least or seen[gate, "closed"] < least:
            print(f"capture_gates: {name} opens with a flop to change in {seen[gate, 'open']} and is closed "
                  f"in {seen[gate, 'closed']} of the {len(pool)} pool patterns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write gates.tsv and capture_gates.svh")
    bench.add_argument("--netlist", required=True, help="the netlist whose gates are tested")
    bench.add_argument("--clocks", default="clk,pclk")
    bench.add_argument("--rtl", required=True, help="the RTL folder, where the memory test's instances are found")
    bench.add_argument("--out", required=True)
    chooser = commands.add_parser("select", help="write patterns_<clock>.hex from the pool runs of a clock")
    chooser.add_argument("--work", required=True)
    chooser.add_argument("--clock", type=int, required=True)
    chooser.add_argument("--patterns", type=int, default=32)
    chooser.add_argument("--least", type=int, default=4, help="patterns that open, and that close, each gate")
    args = parser.parse_args()

    if args.command == "bench":
        write_bench(args.netlist, args.clocks.split(","), args.out, args.rtl)
    else:
        select(args.work, args.clock, args.patterns, args.least)


if __name__ == "__main__":
    main()
