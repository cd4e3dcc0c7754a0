#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : a netlist copy with some output ports made wires
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    header_end = text.index(");", text.index("module")) + 2
    header, body = text[:header_end], text[header_end:]

    for port in arguments.port:
        header, listed = re.subn(rf"\s*\b{port}\b\s*,", "", header, count=1)
        if not listed:
            header, listed = re.subn(rf",\s*\b{port}\b(\s*\))", r"\1", header, count=1)
        body, declared = re.subn(rf"^(\s*)output(\s+(\[[^]]*\]\s*)?{port}\s*;)", r"\1wire\2", body,
                                 count=1, flags=re.M)
        if not listed or not declared:
            print(f"output port {port} not found in {arguments.netlist}", file=sys.stderr)
            return 1

    with open(arguments.copy, "w") as handle:
        handle.write(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
