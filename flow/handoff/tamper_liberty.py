#!/usr/bin/env python3
# ============================================================================
# tamper_liberty.py : a model copy with one pin's timing shifted
# ============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Add an offset to every table value of one pin.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--offset", type=float, required=True)
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        print(f"tamper_liberty: no pin {arguments.pin}", file=sys.stderr)
        return 1
    end = text.find("\n    pin(", start + 1)
    shift = lambda match: f"{float(match.group(0)) + arguments.offset:.5f}"
    block = re.sub(r'values\((.*?)\);',
                   lambda match: re.sub(r"-?\d+\.\d+", shift, match.group(0)),
                   text[start:end], flags=re.S)
    with open(arguments.target, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
