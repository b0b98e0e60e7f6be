#!/usr/bin/env python3
"""Clock gate back on test_mode"""

# Moves the SCE pin of the head registers' access gate onto the buffered test_mode net, as an ECO
# that missed one gate would leave it. In capture that gate stays open, so its enable stuck at 0
# must go unseen and the capture run after the ECO must fail.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from capture_gates import Netlist, set_pin  # noqa: E402


def main():
    path = sys.argv[1]
    netlist = Netlist(path)
    if not netlist.gates or "test_mode" not in netlist.inputs:
        sys.exit(f"capture_gate_on_test_mode: {path} has no gate or no test_mode")
    victims = [gate for gate in netlist.gates if gate.startswith("u_regs.u_access_gate.")]
    if len(victims) != 1:
        sys.exit(f"capture_gate_on_test_mode: {path} has {len(victims)} access gates of the head registers")
    victim = victims[0]

    # Take the deepest net of the test_mode tree that is not inverted
    chosen, depth = "test_mode", 0
    pending = [("test_mode", 0, 0)]
    while pending:
        net, level, inversions = pending.pop()
        if inversions % 2 == 0 and level > depth:
            chosen, depth = net, level
        for name, pin in netlist.loads[net]:
            if netlist.repeater(name):
                cell = netlist.instances[name][0]
                pending.append((netlist.output(name), level + 1, inversions + ("_inv_" in cell)))

    before = netlist.instances[victim][1]["SCE"]
    with open(path) as handle:
        text = handle.read()
    text = set_pin(text, victim, "SCE", chosen)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"capture_gate_on_test_mode: SCE of {victim} moved from {before} to {chosen}, "
          f"{depth} buffers behind test_mode")


if __name__ == "__main__":
    main()
