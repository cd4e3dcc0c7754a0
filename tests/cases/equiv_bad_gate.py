#!/usr/bin/env python3
# ============================================================================
# equiv_bad_gate.py : a netlist copy with one gate changed
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

# A NAND2 in front of a flop's D pin becomes a NOR2 with the same pins, so
# the flop's next state differs whenever the two inputs differ.
OLD = "sg13g2_nand2_1"
NEW = "sg13g2_nor2_1"
FLOP = re.compile(r"sg13g2_s?df\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    cells, _ = scan_chains.read_netlist(arguments.netlist)
    data_nets = {pins.get("D") for master, pins in cells.values() if FLOP.match(master)}
    candidates = sorted(name for name, (master, pins) in cells.items()
                        if master == OLD and pins.get("Y") in data_nets)
    if not candidates:
        print(f"no {OLD} drives a flop in {arguments.netlist}", file=sys.stderr)
        return 1
    victim = candidates[0]

    with open(arguments.netlist) as handle:
        text = handle.read()
    pattern = rf"^(\s*){OLD}(\s+\\?{re.escape(victim)}\s)"
    text, count = re.subn(pattern, rf"\g<1>{NEW}\g<2>", text, count=1, flags=re.M)
    if count != 1:
        print(f"{victim} not found", file=sys.stderr)
        return 1

    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"{victim}: {OLD} changed to {NEW}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
