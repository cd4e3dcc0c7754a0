#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : text map of a global route's congestion report
# ============================================================================
import argparse
import re
import sys

SHADES = " .:-=+*#%@"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("--width", type=float, default=3500.16, help="die width, um")
    parser.add_argument("--height", type=float, default=1780.38, help="die height, um")
    parser.add_argument("--cell", type=float, default=100.0, help="map cell, um")
    args = parser.parse_args()

    columns = int(args.width // args.cell) + 1
    rows = int(args.height // args.cell) + 1
    grid = {kind: [[0] * columns for _ in range(rows)] for kind in ("H", "V")}
    kind = None
    excess = None
    edges = 0
    with open(args.report) as reader:
        for line in reader:
            match = re.match(r"violation type: (Horizontal|Vertical) congestion", line)
            if match:
                kind = match.group(1)[0]
                excess = None
                continue
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                excess = int(match.group(2)) - int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if kind is None or excess is None:
                    sys.exit(f"{args.report}: an edge without its type or usage: {line.strip()}")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                grid[kind][min(rows - 1, int(y // args.cell))][min(columns - 1, int(x // args.cell))] += excess
                edges += 1

    totals = {kind: sum(map(sum, grid[kind])) for kind in grid}
    print(f"{edges} edges over, {totals['H']} tracks on horizontal layers, {totals['V']} on vertical ones")
    print(f"one character a {args.cell:.0f} um square: blank none, then 1-2 . 3-4 : 5-6 - and so on")
    for kind, title in (("H", "horizontal (Metal3, Metal5)"), ("V", "vertical (Metal2, Metal4)")):
        print(f"\n{title}, north at the top")
        for row in reversed(range(rows)):
            line = "".join(SHADES[min(9, (value + 1) // 2)] if value else " " for value in grid[kind][row])
            print(f"{row * args.cell:6.0f} |{line}|")
        print("       " + "".join(str(int(column * args.cell // 1000)) if column % 10 == 0 else " "
                               for column in range(columns)) + "  (x in mm)")


if __name__ == "__main__":
    main()
