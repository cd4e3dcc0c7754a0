#!/usr/bin/env python3
"""Cells added, removed, resized and moved, and nets routed anew, between
release 1.0's final database and the ECO's, from the tables that
flow/eco1/changes.tcl writes of each. Fails on a line it cannot read or an
empty table."""
import argparse
import shlex
import sys


def read(path):
    cells, nets, units = {}, {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            try:
                fields = shlex.split(line.replace("\\", "\\\\"))
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable line")
            if fields and fields[0] == "units" and len(fields) == 2:
                units = int(fields[1])
            elif fields and fields[0] == "cell" and len(fields) == 6:
                cells[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), fields[5])
            elif fields and fields[0] == "net" and len(fields) in (3, 7):
                nets[fields[1]] = tuple(int(value) for value in fields[2:])
            else:
                sys.exit(f"{path}:{number}: unreadable line")
    if not cells or not nets or not units:
        sys.exit(f"{path}: no units, cells or nets")
    return cells, nets, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release")
    parser.add_argument("eco")
    args = parser.parse_args()
    release_cells, release_nets, units = read(args.release)
    eco_cells, eco_nets, eco_units = read(args.eco)
    if eco_units != units:
        sys.exit("the two databases have different units")
    def is_fill(cells, name):
        return cells[name][0].startswith(("sg13g2_fill_", "sg13g2_decap_"))

    fill_added = sum(1 for name in set(eco_cells) - set(release_cells) if is_fill(eco_cells, name))
    fill_removed = sum(1 for name in set(release_cells) - set(eco_cells) if is_fill(release_cells, name))
    fill_changed = sum(1 for name in set(eco_cells) & set(release_cells)
                       if is_fill(release_cells, name) and eco_cells[name] != release_cells[name])
    release_cells = {name: cell for name, cell in release_cells.items() if not is_fill(release_cells, name)}
    eco_cells = {name: cell for name, cell in eco_cells.items() if not is_fill(eco_cells, name)}
    added = sorted(set(eco_cells) - set(release_cells))
    removed = sorted(set(release_cells) - set(eco_cells))
    kept = set(eco_cells) & set(release_cells)
    resized = sorted(name for name in kept if eco_cells[name][0] != release_cells[name][0])
    moved = sorted(name for name in kept if eco_cells[name][1:] != release_cells[name][1:])
    new_nets = sorted(set(eco_nets) - set(release_nets))
    gone_nets = sorted(set(release_nets) - set(eco_nets))
    rerouted = sorted(name for name in set(eco_nets) & set(release_nets)
                      if eco_nets[name] != release_nets[name])
    length = sum(value[0] for value in eco_nets.values()) - sum(value[0] for value in release_nets.values())
    print(f"fill cells                  {fill_added} added, {fill_removed} removed, {fill_changed} changed")
    print(f"cells of release 1.0        {len(release_cells)} without fill")
    print(f"cells of the ECO            {len(eco_cells)} without fill")
    print(f"cells added                 {len(added)}")
    print(f"cells removed               {len(removed)}")
    print(f"cells resized               {len(resized)}")
    print(f"cells moved                 {len(moved)}")
    print(f"nets routed anew            {len(rerouted)} kept, {len(new_nets)} new, {len(gone_nets)} gone")
    print(f"routed length added         {length / units:.0f} um")
    for name in removed:
        print(f"removed  {name}")
    for name in resized:
        print(f"resized  {name} {release_cells[name][0]} -> {eco_cells[name][0]}")
    for name in moved:
        print(f"moved    {name}")


if __name__ == "__main__":
    main()
