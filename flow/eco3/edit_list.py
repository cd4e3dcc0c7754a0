#!/usr/bin/env python3
# ============================================================================
# edit_list.py : ECO 3 netlist edit of the write-back read pointer
# ============================================================================
"""Write ECO 3's edit for a netlist of release 1.1 or 1.2, and apply it.

The three flops of sent_delay are added, each with a copy of the logic
between read_taken and wb_valid's D pin, which computes the same reset
term, reading the stage before. Every pin through which read_taken reaches
the published pointer (sent_binary and read_gray) then reads sent_delay[2]
instead, and a cell that also feeds other registers is copied for it. The
synthesis and the layout name their cells differently, so each gets its
own list, from its own netlist.
"""

import argparse
import re
import sys

TAKEN_FLOP = "u_wb_engine.read_taken$_DFF_P_"
VALID_FLOP = "u_wb_engine.wb_valid$_DFF_P_"
DELAY_FLOP = "u_wb_engine.sent_delay[{}]$_DFF_P_"
DELAY_NET = "u_wb_engine.sent_delay[{}]"
MOVED = re.compile(r"^u_wb_engine\.(sent_binary|read_gray)\[\d+\]\$")
OUTPUTS = ("Y", "X", "Q", "Q_N")

STATEMENT = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(\..*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def name_of(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.loads = {}
        self.driver = {}
        start = 0
        for end in (match.start() for match in re.finditer(";", self.text)):
            statement = self.text[start:end]
            offset = start
            start = end + 1
            found = STATEMENT.search(statement)
            if not found or found.group(1) in ("module", "wire", "input", "output", "assign"):
                continue
            name = name_of(found.group(2))
            pins = {}
            for pin in PIN.finditer(found.group(3)):
                base = offset + found.start(3)
                net = name_of(pin.group(2))
                pins[pin.group(1)] = (net, base + pin.start(2), base + pin.end(2))
                if not net:
                    continue
                if pin.group(1) in OUTPUTS:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin.group(1)))
            self.cells[name] = {"master": found.group(1), "pins": pins}
        for name in (TAKEN_FLOP, VALID_FLOP):
            if name not in self.cells:
                sys.exit(f"EDIT FAIL: {name} is not in {path}")

    def is_flop(self, name):
        return "CLK" in self.cells[name]["pins"] or self.cells[name]["master"].startswith("RM_")

    def net(self, name, pin):
        return self.cells[name]["pins"][pin][0]

    def output(self, name):
        for pin, (net, _, _) in self.cells[name]["pins"].items():
            if pin in OUTPUTS:
                return net
        sys.exit(f"EDIT FAIL: {name} has no output")

    def reach(self, name, memo):
        """Registers that a cell's output reaches through logic."""
        if name not in memo:
            memo[name] = set()
            found = set()
            for load, _ in self.loads.get(self.output(name), []):
                found |= {load} if self.is_flop(load) else self.reach(load, memo)
            memo[name] = found
        return memo[name]

    def fanout(self, net):
        """Logic cells that a net reaches, up to registers."""
        seen = set()
        pending = [net]
        while pending:
            for load, _ in self.loads.get(pending.pop(), []):
                if load not in seen and not self.is_flop(load):
                    seen.add(load)
                    pending.append(self.output(load))
        return seen

    def fanin(self, net):
        """Logic cells behind a net, back to registers and ports."""
        seen = set()
        pending = [net]
        while pending:
            cell = self.driver.get(pending.pop())
            if cell is None or cell in seen or self.is_flop(cell):
                continue
            seen.add(cell)
            pending += [net for pin, (net, _, _) in self.cells[cell]["pins"].items() if pin not in OUTPUTS and net]
        return seen


def stage_cone(netlist, stage, source):
    """Copies of the cells between read_taken and wb_valid's D pin, reading
    source where they read read_taken, ending at the stage's D net."""
    taken = netlist.net(TAKEN_FLOP, "Q")
    valid_next = netlist.net(VALID_FLOP, "D")
    path = netlist.fanout(taken) & netlist.fanin(valid_next)
    if netlist.driver.get(valid_next) not in path:
        sys.exit("EDIT FAIL: wb_valid's next state does not come from read_taken through logic")
    copies = {cell: f"eco3_stage{stage}_{cell.strip('_')}" for cell in path}
    lines = []
    for cell in sorted(path):
        replaced = []
        for pin, (net, _, _) in netlist.cells[cell]["pins"].items():
            if pin in OUTPUTS:
                continue
            if net == taken:
                replaced.append(f"{pin}={source}")
            elif netlist.driver.get(net) in path:
                replaced.append(f"{pin}={copies[netlist.driver[net]]}_out")
        output = f"eco3_sent_delay_next_{stage}" if netlist.output(cell) == valid_next else f"{copies[cell]}_out"
        lines.append(f"copy {cell} {copies[cell]} {','.join(replaced)} {output}")
    return lines


def retarget(netlist, delayed):
    """Cells to copy and pins to move, so that the published pointer reads
    sent_delay[2] where it read read_taken. A cell that also feeds other
    registers is copied, with the copy reading the delayed signal."""
    memo = {}
    lines = []
    moves = 0
    pending = [(netlist.net(TAKEN_FLOP, "Q"), delayed)]
    while pending:
        net, replacement = pending.pop()
        for load, pin in sorted(netlist.loads.get(net, [])):
            reached = {load} if netlist.is_flop(load) else netlist.reach(load, memo)
            moved = {flop for flop in reached if MOVED.match(flop)}
            if not moved:
                continue
            if netlist.is_flop(load):
                sys.exit(f"EDIT FAIL: read_taken reaches {load} without logic")
            if moved == reached:
                lines.append(f"move {load} {pin} {replacement}")
                moves += 1
                continue
            copy = f"eco3_pointer_{load.strip('_')}"
            lines.append(f"copy {load} {copy} {pin}={replacement} {copy}_out")
            pending.append((netlist.output(load), copy + "_out"))
    if not moves:
        sys.exit("EDIT FAIL: read_taken reaches no pin of the published pointer")
    return lines


def edits(netlist):
    lines = [f"like {TAKEN_FLOP}"]
    source = netlist.net(TAKEN_FLOP, "Q")
    for stage in range(3):
        lines.append(f"flop {DELAY_FLOP.format(stage)} {DELAY_NET.format(stage)} eco3_sent_delay_next_{stage}")
        lines += stage_cone(netlist, stage, source)
        source = DELAY_NET.format(stage)
    return lines + retarget(netlist, DELAY_NET.format(2))


def apply(netlist, lines, path):
    """The edit on a netlist, with new flops of read_taken's kind and no scan
    connections, as in the synthesis."""
    like = netlist.cells[TAKEN_FLOP]
    changes = []
    wires = []
    cells = []
    for line in lines:
        words = line.split()
        if words[0] == "flop":
            _, name, q_net, d_net = words
            wires += [q_net, d_net]
            pins = {pin: net for pin, (net, _, _) in like["pins"].items() if pin not in ("SCD", "SCE")}
            pins.update(Q=q_net, D=d_net)
            cells.append((like["master"], name, pins))
        elif words[0] == "copy":
            _, original, name, replaced, output = words
            pins = {pin: net for pin, (net, _, _) in netlist.cells[original]["pins"].items()}
            for pair in filter(None, replaced.split(",")):
                pin, net = pair.split("=")
                pins[pin] = net
            pins[next(pin for pin in pins if pin in OUTPUTS)] = output
            if output not in wires:
                wires.append(output)
            cells.append((netlist.cells[original]["master"], name, pins))
        elif words[0] == "move":
            _, load, pin, net = words
            _, start, end = netlist.cells[load]["pins"][pin]
            changes.append((start, end, escaped(net)))
    text = netlist.text
    for start, end, replacement in sorted(changes, reverse=True):
        text = text[:start] + replacement + text[end:]
    added = []
    for master, name, pins in cells:
        connections = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in pins.items() if net)
        added.append(f"  {master} {escaped(name)} (\n{connections}\n  );\n")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    first = re.search(r"^\s*(?:wire|input|output)\b", text, re.M)
    declarations = "".join(f"  wire {escaped(wire)};\n" for wire in wires)
    text = text[:first.start()] + declarations + text[first.start():]
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to edit")
    parser.add_argument("--edits", required=True, help="edit list to write")
    parser.add_argument("--output", help="edited netlist to write")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    lines = edits(netlist)
    open(arguments.edits, "w").write("\n".join(lines) + "\n")
    if arguments.output:
        apply(netlist, lines, arguments.output)
    copies = sum(line.startswith("copy") for line in lines)
    moves = sum(line.startswith("move") for line in lines)
    print(f"EDIT PASS: 3 flops, {copies} cells copied, {moves} pins moved")


if __name__ == "__main__":
    main()
