#!/usr/bin/env python3
# ============================================================================
# scan_bad_netlist.py : netlist copies with a scan fault for the self-test
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

# The middle flop of chain 5 either takes a constant at SCD (a cut link) or
# has its reset pin held active (a reset while scan_mode is 1).
FAULTS = {"cut_link": ("SCD", "1'b0"), "reset_active": ("RESET_B", "1'b0")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    cells, drivers = scan_chains.read_netlist(arguments.netlist)
    flops, _, problem = scan_chains.trace(cells, drivers, arguments.chain)
    if problem or len(flops) < 3:
        print(f"chain {arguments.chain} is not whole in {arguments.netlist}", file=sys.stderr)
        return 1
    victim = flops[len(flops) // 2]

    with open(arguments.netlist) as handle:
        text = handle.read()
    start = text.index(f" \\{victim} ")
    end = text.index(";", start)
    pin, value = FAULTS[arguments.fault]
    statement, count = re.subn(rf"\.{pin}\((\\\S+ |[^()]*)\)", f".{pin}({value})", text[start:end])
    if count != 1:
        print(f"no pin {pin} on {victim}", file=sys.stderr)
        return 1

    with open(arguments.copy, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"{arguments.fault}: {pin} of {victim} (chain {arguments.chain}) tied to {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
