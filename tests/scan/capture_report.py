#!/usr/bin/env python3
"""Scan capture verdict"""

import argparse
import os
import re
import sys


def read_result(work, name):
    """The result line of one run, or the reason it has none"""
    log = f"{work}/runs/{name}.log"
    status = f"{work}/runs/{name}.status"
    if not os.path.exists(log) or not os.path.exists(status):
        return None, f"run {name} did not start"
    code = open(status).read().strip()
    if code != "0":
        return None, f"run {name} ended with exit {code} (124 is the time limit), see {log}"
    for line in open(log):
        if line.startswith("scan_capture: result "):
            return dict(item.split("=", 1) for item in line.split()[2:]), None
    return None, f"run {name} printed no result, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    gates = []
    for line in open(f"{args.work}/gates.tsv"):
        index, name, clock, clock_name, ports, source, flops, others, hidden, group = line.rstrip("\n").split("\t")
        gates.append({"index": int(index), "name": name, "clock": int(clock), "clock_name": clock_name,
                      "ports": ports, "flops": int(flops), "hidden": int(hidden), "group": group})
    if not gates:
        sys.exit("scan_capture: FAIL: no gates to test")
    memory_test = [gate for gate in gates if gate["group"] not in ("function", "memory read")]
    if not memory_test:
        sys.exit("scan_capture: FAIL: no gate of the memory test in the netlist")

    # Every run must have ended with its result
    errors = []
    results = {}
    result, error = read_result(args.work, "idle")
    if error:
        errors.append(error)
    elif result["captured"] != "0":
        errors.append(f"without a capture pulse {result['captured']} unloaded bits differ from their load, "
                      f"so the bench has the chains' order wrong")
    else:
        print(f"scan_capture: without a capture pulse every unloaded bit of {result['patterns']} patterns "
              f"equals its load")
    for name in sorted(os.listdir(f"{args.work}/runs")):
        if re.fullmatch(r"pool_\d+_\d+\.log", name):
            error = read_result(args.work, name[:-4])[1]
            if error:
                errors.append(error)
    pool = {}
    for line in open(f"{args.work}/pool.tsv"):
        name, size, opened, closed = line.split()
        pool[name] = (int(size), int(opened), int(closed))
    if sorted(pool) != sorted(gate["name"] for gate in gates):
        errors.append("the pool table does not list every gate")
    for clock in sorted({gate["clock"] for gate in gates}):
        result, error = read_result(args.work, f"free_{clock}")
        if error:
            errors.append(error)
        elif result["captured"] == "0":
            errors.append(f"the capture on clock {clock} changed no flop in {result['patterns']} patterns")
        else:
            print(f"scan_capture: without a fault, the capture on clock {clock} changed {result['captured']} "
                  f"flops in {result['patterns']} patterns")
        result, error = read_result(args.work, f"checked_{clock}")
        if error:
            errors.append(error)
        elif result["compared"] != "1" or result["detected"] != "0":
            errors.append(f"the delayed cells unload {result['detected']} of {result['patterns']} patterns "
                          f"on clock {clock} otherwise than the zero-delay cells")
        else:
            print(f"scan_capture: delayed and zero-delay cells unload the same {result['patterns']} patterns "
                  f"on clock {clock}")
    for gate in gates:
        for stuck in (0, 1):
            result, error = read_result(args.work, f"fault_{gate['index']}_{stuck}")
            if error:
                errors.append(error)
                continue
            if result["gate"] != gate["name"] or result["stuck"] != str(stuck) or result["compared"] != "1":
                errors.append(f"run fault_{gate['index']}_{stuck} tested {result['gate']} stuck at {result['stuck']}")
                continue
            results[gate["name"], stuck] = {key: int(value) for key, value in result.items() if key != "gate"}
    if errors:
        for error in errors[:10]:
            print(f"scan_capture: FAIL: {error}")
        if len(errors) > 10:
            print(f"scan_capture: FAIL: {len(errors) - 10} more runs failed")
        sys.exit(1)

    # Classify each fault
    def cause(gate, stuck, result):
        patterns = result["patterns"]
        if result["detected"]:
            return "detected", f"in {result['detected']} of {patterns} patterns, first {result['first']}"
        if not gate["flops"]:
            return "untestable", (f"its {gate['hidden']} flops take only memory read data, which a tester "
                                  f"sees as unknown")
        if stuck == 1 and result["opened"] and not result["changed"]:
            return "power only", (f"forced open with the enable at 0 in {result['opened']} captures, "
                                  f"its {gate['flops']} flops kept their values")
        if result["sce"] == patterns:
            return "not detected", "SCE was 1 in every capture, so the gate was open anyway"
        size, opened, closed = pool[gate["name"]]
        if stuck == 0 and not opened:
            return "not detected", (f"none of the {size} pool patterns opens it with a flop behind it "
                                    f"to change; the enable was 1 in {result['enable']} of {patterns} captures")
        if stuck == 1 and not closed:
            return "not detected", f"none of the {size} pool patterns closes it"
        return "not detected", (f"enable 1 in {result['enable']} of {patterns} captures, "
                                f"flops changed in {result['changed']} of {result['opened']} forced open")

    print(f"scan_capture: {'gate':58s} {'clock':5s} {'SCE from':18s} {'part':16s} {'enable 1':9s} "
          f"stuck-at-0 / stuck-at-1")
    verdicts = {}
    for gate in gates:
        row = []
        for stuck in (0, 1):
            verdicts[gate["name"], stuck] = cause(gate, stuck, results[gate["name"], stuck])
            row.append(verdicts[gate["name"], stuck][0])
        enable = f"{results[gate['name'], 0]['enable']}/{results[gate['name'], 0]['patterns']}"
        print(f"scan_capture: {gate['name']:58s} {gate['clock_name']:5s} {gate['ports']:18s} {gate['group']:16s} "
              f"{enable:9s} {row[0]} / {row[1]}")

    # Count, and name what was missed
    untestable = [gate["name"] for gate in gates if verdicts[gate["name"], 0][0] == "untestable"]
    total = len(gates)
    for stuck in (0, 1):
        found = [name for (name, value), (verdict, _) in verdicts.items() if value == stuck and verdict == "detected"]
        power = [name for (name, value), (verdict, _) in verdicts.items() if value == stuck and verdict == "power only"]
        line = f"scan_capture: stuck-at-{stuck}: {len(found)} of {total} detected"
        if untestable:
            line += f", {len(untestable)} untestable"
        if stuck == 1:
            line += (f", {len(power)} power only: the flops behind keep their own load condition, "
                     f"which no pattern can see")
        print(line)
        for gate in gates:
            verdict, reason = verdicts[gate["name"], stuck]
            if verdict != "detected":
                print(f"scan_capture:   stuck-at-{stuck} {verdict}: {gate['name']}: {reason}")

    # Report the memory test's own gates by module
    for group in sorted({gate["group"] for gate in memory_test}):
        members = [gate["name"] for gate in memory_test if gate["group"] == group]
        counts = []
        for stuck in (0, 1):
            found = sum(verdicts[name, stuck][0] == "detected" for name in members)
            counts.append(f"stuck-at-{stuck} {found} of {len(members)} detected")
        power = sum(verdicts[name, 1][0] == "power only" for name in members)
        print(f"scan_capture: memory test, {group}: {len(members)} gates, {', '.join(counts)}, {power} power only")

    # Name the gates that scan cannot reach, and the run that covers them
    missed = [gate["name"] for gate in gates if verdicts[gate["name"], 0][0] not in ("detected", "untestable")]
    if untestable:
        print(f"scan_capture: {len(untestable)} gates clock only memory read data, so no scan pattern can "
              f"test their enables: {', '.join(untestable)}")
        print("scan_capture: the memory test's read gate run (make mbist-gates) covers them: it holds each "
              "one's enable at 0 in the synthesized netlist and sees the memory test fail that macro alone")
    for name in missed:
        print(f"scan_capture: FAIL: stuck-at-0 of {name} is not detected ({verdicts[name, 0][1]})")
    if missed:
        sys.exit(1)
    print(f"scan_capture: PASS, every stuck-at-0 enable fault of the {total - len(untestable)} gates "
          f"with flops a tester sees is detected, the memory test's {len(memory_test)} among them")


if __name__ == "__main__":
    main()
