#!/usr/bin/env python3
"""ECO layout comparison"""

import argparse
import collections
import re
import sys


def read_sections(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            sys.exit("compare_def: FAIL: %s has no %s section" % (path, name))
        items = {}
        for statement in match.group(1).split(";\n"):
            statement = " ".join(statement.split())
            if not statement.startswith("- "):
                continue
            items[statement.split()[1]] = statement
        sections[name] = items
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    sections["DIEAREA"] = {"die": die.group(1) if die else ""}
    return sections


def lef_via_layers(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", text, re.M | re.S | re.I):
        layers[name] = sorted(set(re.findall(r"LAYER (\S+)", body)))
    return layers


def def_via_layers(statements):
    layers = {}
    for name, statement in statements.items():
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if found:
            layers[name] = sorted(found.groups())
        else:
            layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", statement)))
    return layers


def wire_elements(statement):
    routing = statement.split("+ ROUTED", 1)
    if len(routing) < 2:
        return collections.Counter()
    body = re.split(r" \+ (?!ROUTED)", routing[1])[0]
    return collections.Counter(element.strip() for element in body.split(" NEW ") if element.strip())


def element_layers(element, via_layers):
    words = element.split()
    last = words[-1]
    if last in via_layers:
        return via_layers[last]
    return [words[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="the nets the ECO may reroute")
    parser.add_argument("--new-nets", nargs="*", default=[], help="the nets the ECO adds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print("compare_def: reading %s and %s" % (args.start, args.eco))
    start = read_sections(args.start)
    eco = read_sections(args.eco)
    via_layers = lef_via_layers(args.tech_lef)
    via_layers.update(def_via_layers(start["VIAS"]))
    via_layers.update(def_via_layers(eco["VIAS"]))
    faults = []

    # Compare cells, pins, supply wires and vias
    for section in ("DIEAREA", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = start[section], eco[section]
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
        print("compare_def: %s: %d added, %d removed, %d changed" % (section, len(added), len(removed), len(changed)))
        for kind, names in (("added", added), ("removed", removed), ("changed", changed)):
            if names:
                faults.append("%s %s: %s" % (section, kind, " ".join(names[:10])))

    # Compare the signal nets wire by wire
    # A net the ECO adds counts as rerouted from no wire at all.
    before, after = start["NETS"], eco["NETS"]
    added = sorted(set(after) - set(before))
    for name in sorted(set(before) - set(after)):
        faults.append("net %s was removed" % name)
    for name in added:
        if name not in args.new_nets:
            faults.append("net %s was added, which the ECO does not plan" % name)
    for name in args.new_nets:
        if name not in after:
            faults.append("net %s was planned but is not in %s" % (name, args.eco))
    print("compare_def: NETS: %d added, %d removed" % (len(added), len(set(before) - set(after))))
    layer_changes = collections.defaultdict(lambda: [0, 0])
    rerouted = []
    lines = []
    for name in sorted(set(before) & set(after)) + added:
        old = wire_elements(before[name]) if name in before else collections.Counter()
        new = wire_elements(after[name])
        if old == new:
            continue
        rerouted.append(name)
        gone, came = old - new, new - old
        for element in gone.elements():
            for layer in element_layers(element, via_layers):
                layer_changes[layer][0] += 1
        for element in came.elements():
            for layer in element_layers(element, via_layers):
                layer_changes[layer][1] += 1
        lines.append("net %s: %d shapes removed, %d added" % (name, sum(gone.values()), sum(came.values())))
        lines.extend("  - %s" % element for element in sorted(gone.elements()))
        lines.extend("  + %s" % element for element in sorted(came.elements()))
    for name in rerouted:
        if name not in args.nets and name not in args.new_nets:
            faults.append("net %s was rerouted, which the ECO does not plan" % name)
    changed_pins = [name for name in sorted(set(before) & set(after))
                    if before[name].split(" + ")[0] != after[name].split(" + ")[0]]
    for name in changed_pins:
        if name not in args.nets:
            faults.append("net %s changed its pins, which the ECO does not plan" % name)

    # Report the masks that changed
    with open(args.report, "w") as handle:
        handle.write("nets_rerouted %d\n" % len(rerouted))
        handle.write("nets_added %d\n" % len(added))
        handle.write("nets_with_new_pins %d\n" % len(changed_pins))
        for layer in sorted(layer_changes):
            handle.write("layer %s %d removed %d added\n" % (layer, *layer_changes[layer]))
        handle.write("masks_changed %s\n" % " ".join(sorted(layer_changes)))
        for line in lines:
            handle.write(line + "\n")
    print("compare_def: %d nets rerouted (%s), masks changed: %s" %
          (len(rerouted), " ".join(rerouted), " ".join(sorted(layer_changes)) or "none"))

    for fault in faults:
        print("compare_def: FAIL: %s" % fault)
    if faults:
        return 1
    print("compare_def: PASS, only the planned nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
