#!/usr/bin/env python3
# ============================================================================
# breakdown.py : power of a layout by group, clock domain and cell kind
# ============================================================================
"""Groups the power of each cell, as sign-off's power check wrote it
(power/instances.tsv of a sign-off run: internal, switching and leakage
power of every cell at sign-off's corner and workload activity), by the
structure of the final netlist:

* group: clock network (tree cells and clock gates), SRAM macros,
  registers, and combinational cells, the last split into the logic of
  the synthesized netlist and the cells that the layout added;
* clock domain: registers and macro ports by the clock at their clock
  pins, tree cells by the clock that they carry, combinational cells by
  the domains of the registers that their outputs reach;
* kind of the cells that the layout added to the synthesized netlist:
  repair buffers by size, hold cells in functional and shift mode, port
  buffers, antenna diodes, scan-enable tree, clock tree cells;
* the cells and the nets (by their driver's switching power) that take
  the most.

A cell's switching power is that of the nets that it drives. A cell of
the table that the netlist lacks, or a netlist cell that the table lacks,
stops the script, as does a total that differs from the table's sum.
"""
import argparse
import collections
import re
import sys

CLOCK_PORTS = ["core_clk", "fill_clk", "wb_ref_clk", "scan_clk"]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# Cells that pass a clock on: buffers, inverters, clock gates, muxes
REGISTER = re.compile(r"sdfrbp|dfrbp|dllrq|dlhq")
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)")


def fail(message):
    print(f"BREAKDOWN FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: [nets]})."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", ports, re.S):
            nets = nets.strip().strip("{}")
            pins[pin] = [n.strip().lstrip("\\").strip() for n in nets.split(",") if n.strip()]
        cells[name] = (cell, pins)
    if not cells:
        fail(f"no instances read from {path}")
    return cells


def instance_names(path):
    """Instance names of a synthesized netlist."""
    names = set()
    pattern = re.compile(r"^\s*(?:sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(", re.M)
    for match in pattern.finditer(open(path).read()):
        names.add(match.group(1).lstrip("\\"))
    if not names:
        fail(f"no instances read from {path}")
    return names


def is_output(cell, pin):
    if cell.startswith("RM_"):
        return "_DOUT" in pin
    return pin in OUTPUT_PINS


def kind_of(name, cell):
    """Kind of a cell that the layout added, by its name and cell."""
    size = cell.replace("sg13g2_", "")
    if "antenna" in cell:
        return "antenna diode", size
    rules = [
        (r"^(clkbuf|clkload|core_clk_|fill_clk_|wb_clk_|scan_clk_)", "clock tree"),
        (r"^scan_en_tree", "scan-enable tree"),
        (r"^scan_in_delay|^sync_delay", "test-mode delay"),
        (r"^(input|output)\d", "port buffer"),
        (r"^hold\d", "hold cell"),
        (r"^(rebuffer|max_length|fanout|load_slew|max_cap|split|wire|buffer)\d", "repair buffer"),
        (r"^remap\d", "repair, rebuilt logic"),
        (r"^eco1_(w_)?(tap|tie|inv)_", "ECO 1 taps, ties and inverters"),
        (r"^eco1_", "ECO 1 cone copies"),
        (r"^eco\d", "routed ECO cell"),
    ]
    for pattern, kind in rules:
        if re.match(pattern, name):
            return kind, size
    if "tie" in cell:
        return "tie cell", size
    return "other", size


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--synth", action="append", required=True,
                        help="synthesized netlist whose cells are not the layout's (repeatable)")
    parser.add_argument("--figure", type=float, help="sign-off's power_mw, which the sum must match")
    parser.add_argument("--title", default="Power by group")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    rows = {}
    with open(args.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {args.power}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.power}:{number}: {len(fields)} fields")
            try:
                values = [float(v) for v in fields[2:6]]
            except ValueError:
                fail(f"{args.power}:{number}: unparsed line")
            rows[fields[0]] = (fields[1], values)
    cells = read_netlist(args.netlist)
    synth = set()
    for path in args.synth:
        synth |= instance_names(path)

    # Every powered cell must be in the netlist; fill cells have no pins there
    missing = [n for n, (cell, v) in rows.items() if n not in cells and not re.search(r"fill|decap|antenna", cell)]
    if missing:
        fail(f"{len(missing)} cells of the power table are not in the netlist, e.g. {missing[:3]}")
    absent = [n for n in cells if n not in rows]
    if absent:
        fail(f"{len(absent)} netlist cells are not in the power table, e.g. {absent[:3]}")
    total = sum(v[3] for c, v in rows.values()) * 1e3
    if args.figure is not None and abs(total - args.figure) > 0.01:
        fail(f"the table sums to {total:.3f} mW, sign-off's figure is {args.figure:.3f} mW")

    # Nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if is_output(cell, pin):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def outputs(name):
        cell, pins = cells[name]
        return [net for pin, nets in pins.items() if is_output(cell, pin) for net in nets]

    def walk(start, through):
        """Loads reached from the start nets, going on through each load
        for which through(load, pin) holds."""
        todo = list(start)
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads[net]:
                yield load, pin
                if through(load, pin):
                    todo.extend(outputs(load))

    # Clock network: from each clock port through cells that pass a clock
    def passes_clock(name, pin):
        cell = cells[name][0]
        if cell.startswith("sg13g2_mux2"):
            return pin in ("A0", "A1")
        if "slgcp" in cell:
            return pin == "CLK"
        return bool(PASS_CELLS.match(cell))

    clock_cells = {}
    clock_of_pin = {}
    for port in CLOCK_PORTS:
        for name, pin in walk([port], passes_clock):
            clock_of_pin.setdefault((name, pin), set()).add(port)
            if passes_clock(name, pin):
                clock_cells.setdefault(name, set()).add(port)

    def group_of(name, cell):
        if cell.startswith("RM_"):
            return "SRAM macros"
        if REGISTER.search(cell):
            return "registers"
        if name in clock_cells:
            return "clock network and gates"
        if re.search(r"fill|decap", cell):
            return "fill"
        if "antenna" in cell:
            return "antenna diodes"
        if name in synth:
            return "combinational, synthesized"
        return "combinational, added by the layout"

    # Domains of registers and macros
    domain = {}
    for name, (cell, pins) in cells.items():
        group = group_of(name, cell)
        if group in ("registers", "SRAM macros"):
            found = set()
            for pin in pins:
                found |= clock_of_pin.get((name, pin), set())
            found.discard("scan_clk")
            domain[name] = found or {"none"}
        elif group == "clock network and gates":
            found = set(clock_cells[name])
            found.discard("scan_clk") if len(found) > 1 else None
            domain[name] = found
    # Combinational cells: domains of the registers that their outputs reach
    comb_domain = collections.defaultdict(set)
    for name, (cell, pins) in cells.items():
        if name not in domain or group_of(name, cell) not in ("registers", "SRAM macros"):
            continue
        for pin, nets in pins.items():
            if is_output(cell, pin) or (name, pin) in clock_of_pin:
                continue
            todo = list(nets)
            while todo:
                net = todo.pop()
                if net not in driver:
                    continue
                source = driver[net][0]
                if source in domain or source in clock_cells:
                    continue
                before = len(comb_domain[source])
                comb_domain[source] |= domain[name]
                if len(comb_domain[source]) == before and before:
                    continue
                for in_pin, in_nets in cells[source][1].items():
                    if not is_output(cells[source][0], in_pin):
                        todo.extend(in_nets)

    def domain_label(name):
        found = domain.get(name) or comb_domain.get(name) or {"none"}
        return " + ".join(sorted(found))

    def buffers(name, pin):
        return bool(re.match(r"sg13g2_(buf|dlygate|inv)", cells[name][0])) and name not in clock_cells

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    domains = collections.defaultdict(lambda: [0, 0.0])
    added = collections.defaultdict(lambda: [0, 0.0])
    hold_mode = {}
    for name, (cell, values) in rows.items():
        group = group_of(name, cell)
        entry = groups[group]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += values[i]
        if group not in ("fill", "antenna diodes"):
            label = domain_label(name)
            domains[label][0] += 1
            domains[label][1] += values[3]
        if name in synth or group == "fill":
            continue
        kind, size = kind_of(name, cell)
        if kind == "clock tree":
            ends = [(load, pin) for n in outputs(name) for load, pin in loads[n]]
            if name.startswith("core_clk_delay"):
                kind = "clock tree, balance delays"
            elif ends and all(pin == "CLK" and REGISTER.search(cells[load][0]) for load, pin in ends):
                kind = "clock tree, leaves"
            else:
                kind = "clock tree, upper levels"
        if kind == "hold cell" or "dlygate" in cell and kind == "other":
            # A hold cell serves shift mode when every load that it reaches
            # through buffers is a scan data pin
            ends = {pin for load, pin in walk(outputs(name), buffers) if not buffers(load, pin)}
            mode = "shift" if ends and ends <= {"SCD"} else "functional"
            kind = f"hold cell, {mode} mode"
        key = (kind, size)
        added[key][0] += 1
        added[key][1] += values[3]

    out = []
    out.append(args.title)
    out.append("=" * len(args.title))
    out.append("")
    out.append("Written by flow/power/breakdown.py from a sign-off run's power table.")
    out.append(f"Power table: {args.power}")
    out.append(f"Netlist: {args.netlist}")
    out.append(f"Sum of the table: {total:.3f} mW" +
               (f" (sign-off's power_mw {args.figure:.3f})" if args.figure is not None else ""))
    out.append("")
    out.append("Group                                  cells  internal  switching  leakage     total  share")
    order = ["clock network and gates", "SRAM macros", "registers", "combinational, synthesized",
             "combinational, added by the layout", "antenna diodes", "fill"]
    for group in order:
        entry = groups.get(group, [0, 0, 0, 0, 0])
        out.append(f"{group:36s} {entry[0]:7d} {entry[1]*1e3:9.3f} {entry[2]*1e3:10.3f} {entry[3]*1e3:8.3f} "
                   f"{entry[4]*1e3:9.3f} {100*entry[4]*1e3/total:5.1f}%")
    out.append("(mW; clock network: every cell that a clock port reaches through buffers, inverters,")
    out.append(" clock gates and mux data pins, the delay cells of the tree among them)")
    out.append("")
    out.append("Clock domain                           cells     total  share")
    for label, entry in sorted(domains.items(), key=lambda item: -item[1][1]):
        out.append(f"{label:36s} {entry[0]:7d} {entry[1]*1e3:9.3f} {100*entry[1]*1e3/total:5.1f}%")
    out.append("(registers and macros by the clock at their clock pins, scan_clk aside; tree cells by the")
    out.append(" clocks that they carry; combinational cells by the domains of the registers they reach)")
    out.append("")
    out.append("Cells added by the layout              cells     total  (mW)")
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for (kind, size), entry in added.items():
        by_kind[kind][0] += entry[0]
        by_kind[kind][1] += entry[1]
    for kind, entry in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        out.append(f"{kind:36s} {entry[0]:7d} {entry[1]*1e3:9.3f}")
        for (k, size), sub in sorted(added.items(), key=lambda item: -item[1][1]):
            if k == kind:
                out.append(f"  {size:34s} {sub[0]:7d} {sub[1]*1e3:9.3f}")
    out.append("")
    out.append(f"The {args.top} cells that take the most       cell                 total (mW)")
    for name, (cell, values) in sorted(rows.items(), key=lambda item: -item[1][1][3])[:args.top]:
        out.append(f"  {name[:60]:60s} {cell[:32]:32s} {values[3]*1e3:7.3f}")
    out.append("")
    out.append(f"The {args.top} nets that take the most (their driver's switching power)")
    nets = []
    for name, (cell, values) in rows.items():
        if name not in cells:
            continue
        outs = outputs(name)
        if len(outs) == 1:
            nets.append((values[1], outs[0], name, len(loads[outs[0]])))
    for switching, net, name, fanout in sorted(nets, reverse=True)[:args.top]:
        out.append(f"  {net[:60]:60s} fanout {fanout:4d}  {switching*1e3:7.3f}")
    print("\n".join(out))
    print("BREAKDOWN PASS")


if __name__ == "__main__":
    main()
