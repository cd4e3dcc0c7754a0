#!/usr/bin/env python3
# ============================================================================
# paths.py : worst paths of two databases side by side
# ============================================================================
import argparse
import sys


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            slack, start, end = line.split()
            rows.append((float(slack), start, end))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="setup or hold")
    parser.add_argument("--names", default="release 1.0,ECO 1", help="the two databases, comma-separated")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = read_table(arguments.before)
    after = read_table(arguments.after)
    if len(before) < 10 or len(after) < 10:
        sys.exit(f"paths: {arguments.check} tables hold {len(before)} and {len(after)} paths, 10 expected")

    first, second = arguments.names.split(",")
    print(f"{arguments.check}: ten worst endpoints, {first} and {second} (slack in ns)")
    print(f"{'#':>2}  {first[:8]:>8}  {'endpoint':<58}  {second[:8]:>8}  {'endpoint':<58}")
    for number, (old, new) in enumerate(zip(before, after), 1):
        print(f"{number:>2}  {old[0]:8.3f}  {old[2]:<58.58}  {new[0]:8.3f}  {new[2]:<58.58}")
    print(f"worst {arguments.check} slack: {before[0][0]:.3f} ns in {first}, {after[0][0]:.3f} ns in {second}")


if __name__ == "__main__":
    main()
