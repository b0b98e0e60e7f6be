#!/usr/bin/env python3
"""Memory test collar gate back on test_mode"""

# Moves the SCE pin of the chroma store's collar compare gate onto the test_mode port, which the
# capture bench holds high. That gate then stays open in capture, so its enable stuck at 0 must go
# unseen and the capture run must fail.

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from capture_gates import Netlist, set_pin  # noqa: E402


def main():
    path = sys.argv[1]
    netlist = Netlist(path)
    if "test_mode" not in netlist.inputs:
        sys.exit(f"mbist_capture_collar_gate_on_test_mode: {path} has no test_mode")
    victims = [gate for gate in netlist.gates if gate.startswith("u_chroma.u_collar.")]
    if len(victims) != 1:
        sys.exit(f"mbist_capture_collar_gate_on_test_mode: {path} has {len(victims)} gates in the chroma collar")
    victim = victims[0]

    before = netlist.instances[victim][1]["SCE"]
    with open(path) as handle:
        text = handle.read()
    text = set_pin(text, victim, "SCE", "test_mode")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"mbist_capture_collar_gate_on_test_mode: SCE of {victim} moved from {before} to test_mode")


if __name__ == "__main__":
    main()
