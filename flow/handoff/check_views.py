#!/usr/bin/env python3
# ============================================================================
# check_views.py : checks of the hand-off views against the database
# ============================================================================
import argparse
import re
import sys

GRID_LAYERS = ["TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal2"

# Pin groups of the integration notes, first match wins
PIN_GROUPS = [
    ("core_clk", r"core_clk$"),
    ("cmd_, core_rst_n", r"cmd_|core_rst_n$"),
    ("scan_", r"scan_"),
    ("fill_", r"fill_"),
    ("disp_", r"disp_"),
    ("wb_", r"wb_"),
]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF against DEF
# ----------------------------------------------------------------------------
def write_verdict(lines, problems, check, path):
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append(f"{check} CHECK " + ("FAIL" if problems else "PASS"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for problem in problems[:20]:
        print(f"check_views: {problem}", file=sys.stderr)
    return 1 if problems else 0


def read_def_pins(path):
    pins = {}
    die = None
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    match = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    die = tuple(float(value) / units for value in match.groups())
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", port)
            if not place:
                raise Failure(f"DEF pin {name} is not placed upright")
            x0, y0 = (float(value) / units for value in place.groups())
            for layer, *box in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                left, bottom, right, top = (float(value) / units for value in box)
                shapes.append((layer, (x0 + left, y0 + bottom, x0 + right, y0 + top)))
        pins[name] = (use, shapes)
    return die, pins


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", body).group(1)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (use, shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    obstructed = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstructed


def edge_of(box, width, height):
    left, bottom, right, top = box
    touching = [name for name, hit in (("west", left <= 0.0005), ("east", right >= width - 0.0005),
                                       ("south", bottom <= 0.0005), ("north", top >= height - 0.0005)) if hit]
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def signal_summary(pins, width, height):
    places = {}
    for name, (use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        places[name] = sorted({(edge_of(box, width, height), layer, tuple(round(value, 3) for value in box))
                               for layer, box in shapes})
    return places


def group_of(name):
    for group, pattern in PIN_GROUPS:
        if re.match(pattern, name):
            return group
    return "other"


def check_lef(arguments):
    die, def_pins = read_def_pins(arguments.def_file)
    (width, height), lef_pins, obstructed = read_lef(arguments.lef)
    problems = []

    if abs(width - (die[2] - die[0])) > 0.001 or abs(height - (die[3] - die[1])) > 0.001:
        problems.append(f"LEF size {width} x {height} differs from the DEF die {die}")

    def_places = signal_summary(def_pins, width, height)
    lef_places = signal_summary(lef_pins, width, height)
    for name in sorted(set(def_places) | set(lef_places)):
        if def_places.get(name) != lef_places.get(name):
            problems.append(f"pin {name}: LEF {lef_places.get(name)} against DEF {def_places.get(name)}")

    # Counts by edge and layer
    counts = {}
    for source, places in (("lef", lef_places), ("def", def_places)):
        for name, shapes in places.items():
            for edge, layer in {(edge, layer) for edge, layer, _ in shapes}:
                counts.setdefault((edge, layer), {"lef": 0, "def": 0})[source] += 1
    for (edge, layer), count in counts.items():
        if edge in ("inside", "corner"):
            problems.append(f"{count['lef']} LEF pins on {layer} off the edges ({edge})")

    # Supply pins
    supplies = {}
    for name, (use, shapes) in lef_pins.items():
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in shapes})
        stripes = sum(1 for _, box in shapes if box[2] - box[0] >= width - 0.001)
        def_stripes = sum(1 for _, box in def_pins.get(name, ("", []))[1] if box[2] - box[0] >= width - 0.001)
        supplies[name] = (use, layers, stripes)
        if layers != [SUPPLY_LAYER]:
            problems.append(f"supply pin {name} on {layers}, not on {SUPPLY_LAYER}")
        if stripes != def_stripes or stripes == 0:
            problems.append(f"supply pin {name}: {stripes} full-width stripes in the LEF, {def_stripes} in the DEF")
    for name in ("VDD", "VSS"):
        if name not in supplies:
            problems.append(f"supply pin {name} missing from the LEF")

    missing = [layer for layer in SIGNAL_LAYERS + GRID_LAYERS if layer not in obstructed]
    if missing:
        problems.append(f"no obstruction on {', '.join(missing)}")

    # Table
    lines = [f"Abstract {arguments.lef} against {arguments.def_file}", "",
             f"{'Edge':<8}{'Layer':<10}{'LEF pins':>10}{'DEF pins':>10}"]
    for (edge, layer), count in sorted(counts.items()):
        lines.append(f"{edge:<8}{layer:<10}{count['lef']:>10}{count['def']:>10}")
    lines.append(f"{'all':<18}{sum(c['lef'] for c in counts.values()):>10}{sum(c['def'] for c in counts.values()):>10}")
    lines += ["", f"{'Group':<18}{'Edge':<8}{'Layers':<16}{'Pins':>6}{'From (um)':>12}{'To (um)':>10}"]
    groups = {}
    for name, shapes in lef_places.items():
        for edge, layer, box in shapes:
            along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
            entry = groups.setdefault((group_of(name), edge), {"layers": set(), "pins": set(), "along": []})
            entry["layers"].add(layer)
            entry["pins"].add(name)
            entry["along"].append(along)
    for (group, edge), entry in sorted(groups.items(), key=lambda item: min(item[1]["along"])):
        lines.append(f"{group:<18}{edge:<8}{'+'.join(sorted(entry['layers'])):<16}{len(entry['pins']):>6}"
                     f"{min(entry['along']):>12.2f}{max(entry['along']):>10.2f}")
    lines += ["", "Positions along the west and east edges count from the south corner.", ""]
    for name, (use, layers, stripes) in sorted(supplies.items()):
        lines.append(f"{name}: {use.lower()}, {stripes} stripes across the block on {'+'.join(layers)}")
    lines.append(f"Obstructions: {', '.join(obstructed)}")
    lines.append("")
    return write_verdict(lines, problems, "LEF", arguments.table)


# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------
# Expected arcs as (related pin, timing type) for each port pattern
EXPECTED_ARCS = [
    (r"cmd_(valid|type|lane_valid|data)", {("core_clk", "setup_rising"), ("core_clk", "hold_rising")}),
    (r"cmd_ready|disp_", {("core_clk", "rising_edge")}),
    (r"fill_(data|valid)", {("fill_clk", "setup_falling"), ("fill_clk", "hold_falling")}),
    (r"fill_rst_n", {("fill_clk", "setup_rising")}),
    (r"wb_(data|valid)", {("wb_ref_clk", "rising_edge")}),
    (r"wb_clk_out", {("wb_ref_clk", "combinational")}),
    (r"wb_rst_n", {("wb_ref_clk", "setup_rising")}),
    (r"core_clk|fill_clk|wb_ref_clk", {("", "max_clock_tree_path"), ("", "min_clock_tree_path")}),
]
CLOCKS = ["core_clk", "fill_clk", "wb_ref_clk"]


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for block in re.split(r"\n\s*pin\(\"", text)[1:]:
        name = block[:block.index('"')]
        arcs = {}
        for timing in re.split(r"\n\s*timing\(\) \{", block)[1:]:
            related = re.search(r'related_pin : "(\w+)";', timing)
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            tables = {table: [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
                      for table, values in re.findall(r"(\w+)\(\w+\) \{\s*values\((.*?)\);", timing, re.S)}
            arcs.setdefault((related.group(1) if related else "", kind), []).append(tables)
        pins[name] = arcs
    return pins


def netlist_ports(path):
    with open(path) as handle:
        head = handle.read(200000)
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;", head, re.M):
        ports += [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
    return ports


def check_liberty(arguments):
    ports = [port for port in netlist_ports(arguments.netlist) if re.match(r"cmd_|disp_|fill_|wb_|\w+_clk$", port)]
    problems = []
    summary = [f"Clock insertion delay of the timing models at an ideal clock edge (ns)", "",
               f"{'Clock':<12}{'Corner':<8}{'min':>8}{'max':>8}"]
    for corner, path in zip(("slow", "fast"), arguments.liberty):
        pins = read_liberty(path)
        for port in ports:
            expected = next((arcs for pattern, arcs in EXPECTED_ARCS if re.match(rf"(?:{pattern})(\[|$)", port)), None)
            if expected is None:
                continue
            found = set(pins.get(port, {}))
            if port not in pins:
                problems.append(f"{corner}: pin {port} missing from the model")
            elif not expected <= found:
                problems.append(f"{corner}: pin {port} lacks {sorted(expected - found)}")
        for clock in CLOCKS:
            arcs = pins.get(clock, {})
            low = [table[0] for group in arcs.get(("", "min_clock_tree_path"), []) for table in group.values()]
            high = [table[0] for group in arcs.get(("", "max_clock_tree_path"), []) for table in group.values()]
            if low and high:
                summary.append(f"{clock:<12}{corner:<8}{min(low):>8.3f}{max(high):>8.3f}")
    checked = len([port for port in ports if any(re.match(rf"(?:{p})(\[|$)", port) for p, _ in EXPECTED_ARCS)])
    summary += ["", f"{checked} pins checked for their arcs in each model"]
    return write_verdict(summary, problems, "LIBERTY", arguments.summary)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def instances(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:]
    found = []
    for statement in body.split(";"):
        match = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match:
            found.append((match.group(1), statement))
    return text, found


def check_netlist(arguments):
    problems = []
    with open(arguments.def_file) as handle:
        components = int(re.search(r"^COMPONENTS (\d+) ;", handle.read(), re.M).group(1))

    _, plain = instances(arguments.netlist)
    physical = [master for master, _ in plain if re.match(r"sg13g2_(fill|decap|antenna)", master)]
    if physical:
        problems.append(f"the plain netlist holds {len(physical)} fill or antenna cells")

    text, supplied = instances(arguments.pg_netlist)
    if len(supplied) != components:
        problems.append(f"the netlist with supplies has {len(supplied)} cells, the DEF {components}")
    for port in ("VDD", "VSS"):
        if not re.search(rf"^\s*inout {port};", text, re.M):
            problems.append(f"the netlist with supplies has no port {port}")
    unsupplied = [master for master, statement in supplied
                  if not (re.search(r"\.(VDD|\\VDD! )\s*\(VDD\)", statement) and re.search(r"\.(VSS|\\VSS! )\s*\(VSS\)", statement))]
    if unsupplied:
        problems.append(f"{len(unsupplied)} cells without VDD and VSS, such as {unsupplied[0]}")

    print(f"plain netlist: {len(plain)} cells; with supplies: {len(supplied)} cells; DEF: {components} components")
    for problem in problems:
        print(f"check_views: {problem}", file=sys.stderr)
    return 1 if problems else 0


# ----------------------------------------------------------------------------
# SPEF corners
# ----------------------------------------------------------------------------
def spef_summary(path):
    unit = None
    nets = {}
    names = {}
    with open(path) as handle:
        for line in handle:
            if unit is None and line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
            elif line.startswith("*D_NET"):
                _, net, total = line.split()
                nets[names.get(net, net)] = float(total)
            elif line.startswith("*") and not nets and len(line.split()) == 2 and line[1].isdigit():
                key, value = line.split()
                names[key] = value
    return unit, nets


def check_spef(arguments):
    problems = []
    unit, nominal = spef_summary(arguments.nominal)
    if not nominal:
        problems.append(f"{arguments.nominal} holds no nets")
    if arguments.reference:
        _, reference = spef_summary(arguments.reference)
        worst = max((abs(nominal[net] - total) / max(total, 1e-6), net) for net, total in reference.items()
                    if net in nominal) if reference else (1.0, "-")
        if set(reference) != set(nominal):
            problems.append(f"{len(set(reference) ^ set(nominal))} nets differ from {arguments.reference}")
        if worst[0] > 1e-3:
            problems.append(f"net {worst[1]} is {worst[0]:.1%} off {arguments.reference}")
        print(f"extraction against {arguments.reference}: {len(reference)} nets, worst difference {worst[0]:.2e}")
    for path, scale in arguments.scaled:
        scaled_unit, scaled = spef_summary(path)
        if set(scaled) != set(nominal):
            problems.append(f"{path} does not hold the nets of {arguments.nominal}")
        if scaled_unit is None or abs(scaled_unit / unit - float(scale)) > 1e-6:
            problems.append(f"{path} scales the capacitance by {scaled_unit and scaled_unit / unit}, not {scale}")
        print(f"{path}: {len(scaled)} nets, capacitance x {scaled_unit / unit if scaled_unit else 0:g}")
    for problem in problems:
        print(f"check_views: {problem}", file=sys.stderr)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--table", required=True)

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--summary", required=True)
    liberty.add_argument("liberty", nargs=2, metavar="SLOW_AND_FAST")

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--pg-netlist", required=True)
    netlist.add_argument("--def", dest="def_file", required=True)

    spef = commands.add_parser("spef")
    spef.add_argument("--nominal", required=True)
    spef.add_argument("--reference")
    spef.add_argument("--scaled", nargs=2, action="append", default=[], metavar=("SPEF", "SCALE"))

    arguments = parser.parse_args()
    check = {"lef": check_lef, "liberty": check_liberty, "netlist": check_netlist, "spef": check_spef}
    try:
        return check[arguments.command](arguments)
    except (OSError, ValueError, AttributeError, Failure) as error:
        print(f"check_views: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
