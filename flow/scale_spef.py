#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : a SPEF with every capacitance scaled by one factor
# ============================================================================
# Sign-off times its slow and fast corners at the extracted capacitance
# times 1.12 and 0.88. This writes such a copy of an extracted SPEF by
# scaling its capacitance unit (*C_UNIT), which every ground and coupling
# capacitance and every net total is counted in; resistances are unchanged.
import argparse
import re
import sys


def scale_file(factor, source, target):
    scaled = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if not scaled:
                match = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)\s*$", line)
                if match:
                    line = f"*C_UNIT {float(match.group(1)) * factor:.6g} {match.group(2)}\n"
                    scaled = True
                elif line.startswith("*D_NET"):
                    raise ValueError(f"{source} has no *C_UNIT line ahead of its nets")
            writer.write(line)
    if not scaled:
        raise ValueError(f"{source} has no *C_UNIT line")


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF by one factor.")
    parser.add_argument("factor", type=float)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.factor <= 0:
        print("scale_spef: the factor must be positive", file=sys.stderr)
        return 1
    try:
        scale_file(args.factor, args.source, args.target)
    except (OSError, ValueError) as error:
        print(f"scale_spef: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
