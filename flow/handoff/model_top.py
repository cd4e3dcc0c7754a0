#!/usr/bin/env python3
# ============================================================================
# model_top.py : a top that holds l2p_top as one cell
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a top with the ports of l2p_top and one instance of it.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read(400000)
    start = text.find("module l2p_top")
    if start < 0:
        print(f"model_top: no module l2p_top in {arguments.netlist}", file=sys.stderr)
        return 1
    header = text[start:text.index("\n\n", start)]
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
    ports = [name for _, _, name in declarations]

    with open(arguments.top, "w") as handle:
        handle.write(f"module l2p_shell ({', '.join(ports)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in ports)
        handle.write(f"\n  l2p_top u_l2p (\n    {connections});\nendmodule\n")
    print(f"model_top: {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
