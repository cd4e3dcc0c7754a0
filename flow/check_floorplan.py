#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
START_UTILIZATION = (60.5, 63.5)
BAND_M_LIMIT = 5.0
REGION_LIMIT = 85.0
ASPECT = (1.98, 2.02)
CHAINS = {"core": 14, "fill": 1, "wb": 1}
FANOUT = 8
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
WEST = ("cmd_", "scan_", "core_clk", "core_rst_n")
EAST = ("disp_", "fill_", "wb_")

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "block": False}
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_netlist(path):
    count = defaultdict(int)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S", line)
            if match:
                count[match.group(1)] += 1
    return count


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": [], "units": 1000}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    units = design["units"]
    if section == "COMPONENTS" and words[0] == "-":
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        design["components"][unescape(words[1])] = {"master": words[2], "place": place}
    elif section == "PINS" and words[0] == "-":
        pin = {"layer": None, "place": None, "net": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][unescape(words[1])] = pin
    elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        box = tuple(number / units for number in numbers[-4:])
        design["blockages"].append((box, "SOFT" in words))
    elif section == "NETS" and words[0] == "-":
        text = " ".join(words[2:])
        design["nets"][unescape(words[1])] = [(unescape(inst), pin) for inst, pin
                                              in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def macros_of(design, masters):
    return {name: component for name, component in design["components"].items()
            if masters[component["master"]]["block"]}


def core_of(design):
    units = design["units"]
    return (min(row[0] for row in design["rows"]) / units, min(row[1] for row in design["rows"]) / units,
            max(row[2] for row in design["rows"]) / units,
            max(row[1] for row in design["rows"]) / units + ROW_HEIGHT)


def strips(design, masters):
    banks = sorted((box_of(component, masters), component["place"][2], name)
                   for name, component in macros_of(design, masters).items()
                   if "_1P_" in component["master"])
    rows = defaultdict(list)
    for box, orient, name in banks:
        rows[round(box[1], 1)].append((box, orient, name))
    return [rows[key] for key in sorted(rows)]


# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------
def check_outline(design, masters, settings, netlist, core):
    width, height = core[2] - core[0], core[3] - core[1]
    planned = float(settings["L2P_CORE_WIDTH"]), float(settings["L2P_CORE_HEIGHT"])
    ratio = width / height
    passed = ASPECT[0] <= ratio <= ASPECT[1] and all(
        abs(built - plan) < 1 for built, plan in zip((width, height), planned))
    check("outline", passed,
          f"core {width:.2f} x {height:.2f} um, {ratio:.3f}:1, long side east to west; settings {planned[0]} x {planned[1]}")

    area = sum(number * masters[master]["size"][0] * masters[master]["size"][1]
               for master, number in netlist.items())
    utilization = 100 * area / (planned[0] * planned[1])
    target = float(settings["L2P_START_UTILIZATION"])
    check("start utilization",
          START_UTILIZATION[0] <= utilization <= START_UTILIZATION[1]
          and START_UTILIZATION[0] <= target <= START_UTILIZATION[1],
          f"{utilization:.1f}% of the core by the synthesized netlist, target {target:.0f}%")


def check_macros(design, masters, settings, core):
    rows = strips(design, masters)
    expected = ["FS", "N", "FS", "N"]
    orients = [sorted({orient for _, orient, _ in row}) for row in rows]
    shape = [len(row) for row in rows]
    passed = shape == [3, 3, 3, 3] and all(orient == [want] for orient, want in zip(orients, expected))
    passed = passed and abs(rows[0][0][0][1] - core[1]) < 0.01 and abs(rows[-1][0][0][3] - core[3]) < 0.01
    check("strips", passed, f"banks per strip {shape}, orientations {orients}, want {expected}")

    edge, middle = float(settings["L2P_CHANNEL"]), float(settings["L2P_MID_CHANNEL"])
    wanted = [edge, middle, middle, edge]
    gaps = []
    passed = len(rows) == 4
    for row, channel in zip(rows, wanted):
        boxes = sorted(box for box, _, _ in row)
        row_gaps = [second[0] - first[2] for first, second in zip(boxes, boxes[1:])]
        passed = passed and bool(row_gaps) and all(channel <= gap <= channel + 1 for gap in row_gaps)
        gaps.append(sorted({round(gap, 2) for gap in row_gaps}))
    check("channels", passed, f"gaps S1 to S4 {gaps} um, want {wanted}")

    if len(rows) == 4:
        bands = [rows[index + 1][0][0][1] - rows[index][0][0][3] for index in range(3)]
    else:
        bands = []
    want = [float(value) for value in settings["L2P_BAND_HEIGHTS"].split()]
    check("bands", len(bands) == 3 and all(abs(band - plan) / plan < 0.1 for band, plan in zip(bands, want)),
          f"B1, M, B2 {[round(band, 1) for band in bands]} um, planned {want}")

    buffers = {name: component for name, component in macros_of(design, masters).items()
               if "_2P_" in component["master"]}
    placed = []
    passed = len(buffers) == 2
    for name, component in buffers.items():
        box = box_of(component, masters)
        east = abs(box[2] - core[2]) < 0.5
        if "fill" in name:
            passed = passed and east and abs(box[1] - core[1]) < 0.01 and component["place"][2] == "FS"
        else:
            passed = passed and east and abs(box[3] - core[3]) < 0.5 and component["place"][2] == "N"
        placed.append(f"{name.split('.')[0]} {component['place'][2]}")
    check("ring buffers", passed, f"{', '.join(sorted(placed))}; fill south-east FS, write-back north-east N")


def check_keepouts(design, masters, core):
    macros = [box_of(component, masters) for component in macros_of(design, masters).values()]
    hard = [box for box, soft in design["blockages"] if not soft]
    soft = [box for box, soft in design["blockages"] if soft]
    ringed = 0
    for box in macros:
        ring = (max(core[0], box[0] - 2), max(core[1], box[1] - 2),
                min(core[2], box[2] + 2), min(core[3], box[3] + 2))
        if any(covers(blockage, ring) for blockage in hard):
            ringed += 1
    check("macro halos", ringed == len(macros), f"{ringed} of {len(macros)} macros inside a hard blockage")

    channels = 0
    covered = 0
    for row in strips(design, masters):
        boxes = sorted(box for box, _, _ in row)
        for first, second in zip(boxes, boxes[1:]):
            channels += 1
            gap = (first[2], first[1], second[0], first[3])
            if any(covers(blockage, gap) for blockage in soft):
                covered += 1
    check("channel blockages", channels > 0 and covered == channels,
          f"{covered} of {channels} channels soft-blocked")

    intruders = 0
    for component in design["components"].values():
        if masters[component["master"]]["block"] or component["place"] is None:
            continue
        box = box_of(component, masters)
        if any(overlap(box, macro) > 0 for macro in macros):
            intruders += 1
    check("cells off macros", intruders == 0, f"{intruders} cells overlap a macro")


def check_regions(design, masters, core):
    rows = strips(design, masters)
    if len(rows) != 4:
        check("region utilization", False, "the strips are not in place")
        return
    west = min(box[0] for row in rows for box, _, _ in row)
    east = max(box[2] for row in rows for box, _, _ in row)
    regions = {
        "west": (core[0], core[1], west, core[3]),
        "east": (east, core[1], core[2], core[3]),
        "B1": (west, rows[0][0][0][3], east, rows[1][0][0][1]),
        "M": (west, rows[1][0][0][3], east, rows[2][0][0][1]),
        "B2": (west, rows[2][0][0][3], east, rows[3][0][0][1]),
    }
    macros = [box_of(component, masters) for component in macros_of(design, masters).values()]
    hard = [box for box, soft in design["blockages"] if not soft]
    obstacles = hard + [macro for macro in macros if not any(covers(box, macro) for box in hard)]
    used = defaultdict(float)
    for component in design["components"].values():
        if masters[component["master"]]["block"] or component["place"] is None:
            continue
        box = box_of(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        for region, area in regions.items():
            if area[0] <= x < area[2] and area[1] <= y < area[3]:
                used[region] += (box[2] - box[0]) * (box[3] - box[1])
                break
    figures = []
    passed = True
    for region, area in regions.items():
        free = (area[2] - area[0]) * (area[3] - area[1]) - sum(overlap(area, box) for box in obstacles)
        share = 100 * used[region] / free if free > 0 else 100.0
        passed = passed and share <= (BAND_M_LIMIT if region == "M" else REGION_LIMIT)
        figures.append(f"{region} {share:.1f}%")
    check("region utilization", passed,
          f"after global placement {', '.join(figures)}; M at most {BAND_M_LIMIT:.0f}%, others {REGION_LIMIT:.0f}%")


# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
def check_pins(design, settings):
    die = [value / design["units"] for value in design["die"]]
    middle = (die[1] + die[3]) / 2
    supplies = {name: pin["layer"] for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check("supply pins", bool(supplies) and set(supplies.values()) == {"TopMetal2"},
          f"{', '.join(f'{name} on {layer}' for name, layer in sorted(supplies.items()))}")

    wrong = []
    for name, pin in design["pins"].items():
        if name in supplies:
            continue
        if pin["place"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x = pin["place"][0]
        side = "west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else "inside"
        if name.startswith(WEST) and side != "west" or name.startswith(EAST) and side != "east":
            wrong.append(f"{name} {side}")
        if pin["layer"] not in PIN_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    check("pin sides and layers", not wrong,
          f"{len(design['pins']) - len(supplies)} signal pins; {', '.join(wrong[:5]) or 'all on their edge, Metal2 to Metal5'}")

    core_clk = design["pins"]["core_clk"]["place"]
    check("core_clk pin", core_clk is not None and abs(core_clk[1] - middle) < 10,
          f"at y {core_clk[1] if core_clk else 0:.1f} um, mid-height {middle:.1f} um")

    for clocks, bus in ((["fill_clk"], "fill_data"), (["wb_ref_clk", "wb_clk_out"], "wb_data")):
        ys = [pin["place"][1] for name, pin in design["pins"].items()
              if name.startswith(bus + "[") and pin["place"]]
        inside = bool(ys) and all(design["pins"][clock]["place"]
                                  and min(ys) < design["pins"][clock]["place"][1] < max(ys) for clock in clocks)
        check(f"{clocks[0]} pin", inside, f"{', '.join(clocks)} among the {bus} pins")

    pins = settings["IO_PLACER_H"].split() + settings["IO_PLACER_V"].split()
    layers = [settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]]
    passed = all(layer in PIN_LAYERS for layer in pins)
    passed = passed and layers[0] in SIGNAL_LAYERS and layers[1] == SIGNAL_LAYERS[-1]
    check("routing layers", passed, f"signals {layers[0]} to {layers[1]}, pins on {' '.join(pins)}")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def driver_of(design, masters, net):
    for inst, pin in design["nets"].get(net, []):
        if inst != "PIN" and masters[design["components"][inst]["master"]]["pins"].get(pin) == "OUTPUT":
            return inst
    return None


def domain_of(design, masters, pins_by_inst, inst, cache):
    net = pins_by_inst[inst].get("CLK")
    trail = []
    while net is not None and net not in cache:
        trail.append(net)
        driver = driver_of(design, masters, net)
        if driver is None:
            cache[net] = None
        elif "_clock_mux" in driver:
            cache[net] = driver.split("_clock_mux")[0].split("u_")[-1]
        else:
            pins = pins_by_inst[driver]
            net = pins.get("CLK", pins.get("A"))
    result = cache.get(net)
    for visited in trail:
        cache[visited] = result
    return result


def reached(design, pins_by_inst, net, depth=64):
    """Every (inst, pin) that the net reaches, also behind buffers, delay cells and inverters."""
    found = []
    level = [net]
    for _ in range(depth):
        following = []
        for current in level:
            for inst, pin in design["nets"].get(current, []):
                found.append((inst, pin))
                if pin == "A" and inst != "PIN" and \
                        design["components"][inst]["master"].startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                    pins = pins_by_inst[inst]
                    following.append(pins.get("X", pins.get("Y")))
        level = [current for current in following if current]
        if not level:
            break
    return found


def tree_of(design, masters, pins_by_inst, root):
    worst = 0
    depth = 0
    level = [root]
    while level:
        following = []
        for net in level:
            loads = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                     if inst != "PIN" and masters[design["components"][inst]["master"]]["pins"].get(pin) == "INPUT"]
            worst = max(worst, len(loads))
            for inst, pin in loads:
                if design["components"][inst]["master"].startswith(("sg13g2_buf", "sg13g2_inv")):
                    following.append(pins_by_inst[inst].get("X", pins_by_inst[inst].get("Y")))
        if following:
            depth += 1
        level = [net for net in following if net]
    return worst, depth


def check_scan(design, masters, settings):
    pins_by_inst = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_by_inst[inst][pin] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    flops = {name for name, component in design["components"].items()
             if component["master"].startswith("sg13g2_sdf")}

    cache = {}
    chains = []
    seen = set()
    broken = []
    for index in range(len(design["pins"])):
        if f"scan_in[{index}]" not in port_net:
            break
        net = port_net[f"scan_in[{index}]"]
        members = []
        while True:
            following = [inst for inst, pin in reached(design, pins_by_inst, net) if pin == "SCD" and inst in flops]
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            members.append(following[0])
            net = pins_by_inst[following[0]].get("Q")
        port = f"scan_out[{index}]"
        if not members or ("PIN", port) not in reached(design, pins_by_inst, net):
            broken.append(f"chain {index} does not reach {port}")
        domains = {domain_of(design, masters, pins_by_inst, inst, cache) for inst in members}
        chains.append((index, members, domains))

    count = defaultdict(int)
    mixed = []
    for index, members, domains in chains:
        if len(domains) == 1 and members:
            count[next(iter(domains))] += 1
        else:
            mixed.append(f"chain {index} in {sorted(str(domain) for domain in domains)}")
    planned = {"core": int(settings["L2P_CHAINS_CORE"]), "fill": 1, "wb": 1}
    passed = dict(count) == CHAINS and planned == CHAINS and not mixed and not broken
    check("chains", passed,
          f"built {dict(count)}, settings {planned}, want {CHAINS}; "
          f"{'; '.join((mixed + broken)[:4]) or 'one domain each, port to port'}")

    check("every flop chained", seen == flops, f"{len(seen)} of {len(flops)} scan flops in a chain")

    bad = [members[-1] for _, members, _ in chains if members and ".meta" in members[-1]]
    check("chain ends", not bad, f"{len(bad)} chains end on a synchronizer's first stage")

    for port in ("scan_en", "scan_mode"):
        worst, depth = tree_of(design, masters, pins_by_inst, port_net[port])
        check(f"{port} tree", worst <= FANOUT and depth >= 2,
              f"largest fan-out {worst}, {depth} levels of buffers")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed l2p_top")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--global", dest="global_def", required=True, help="DEF after global placement")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"),
                        os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
                        os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")])
    settings = read_settings(arguments.config)
    placed = read_def(arguments.placed)
    core = core_of(placed)

    check_outline(placed, masters, settings, read_netlist(arguments.netlist), core)
    check_macros(placed, masters, settings, core)
    check_keepouts(placed, masters, core)
    check_regions(read_def(arguments.global_def), masters, core)
    check_pins(placed, settings)
    check_scan(placed, masters, settings)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
