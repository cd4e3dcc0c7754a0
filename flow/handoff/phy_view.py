#!/usr/bin/env python3
# ============================================================================
# phy_view.py : flash PHY constraints and pin-timing table
# ============================================================================
import argparse
import os
import re
import sys
import textwrap

GROUPS = [(f"lane {lane}", [f"[{bit}]" for bit in range(8 * lane, 8 * lane + 8)]) for lane in range(4)]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_windows(path):
    windows = {"fill": {}, "wb": {}}
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] in windows:
                windows[words[0]][words[1]] = (float(words[2]), float(words[3]))
            else:
                settings[words[0]] = words[1]
    return settings, windows


def grouped(kind, ports):
    for name, suffixes in GROUPS:
        members = [f"{kind}_data{suffix}" for suffix in suffixes]
        yield f"{kind} {name}", [ports[member] for member in members if member in ports], len(members)
    yield f"{kind}_valid", [ports[f"{kind}_valid"]] if f"{kind}_valid" in ports else [], 1


def rows(windows, fill_window, wb_window):
    fill = []
    for group, values, expected in grouped("fill", windows["fill"]):
        if len(values) != expected:
            fill.append((group, None))
            continue
        valid_by = min(value[0] for value in values)
        change_from = max(value[1] for value in values)
        fill.append((group, (-valid_by, change_from, valid_by - fill_window, -fill_window - change_from)))
    wb = []
    for group, values, expected in grouped("wb", windows["wb"]):
        if len(values) != expected:
            wb.append((group, None))
            continue
        latest = max(value[0] for value in values)
        earliest = min(value[1] for value in values)
        wb.append((group, (earliest, latest, earliest + wb_window, wb_window - latest)))
    return fill, wb


def write_sdc(path, corner, run, settings, windows):
    half = float(settings["fill_period"]) / 2
    lines = ["# " + "=" * 76,
             f"# {os.path.basename(path)} : flash PHY view of the l2p fill and write-back pins",
             "# " + "=" * 76,
             f"# From the routed l2p_top of {run}, {corner} corner, at the block's pins.",
             "# The wires between the PHY and the block are not included. fill_clk must",
             "# already be defined on the PHY's fill_clk output when this file is read.",
             "",
             "# " + "-" * 76,
             "# fill_clk: the block captures fill_data and fill_valid on the falling edge",
             "# " + "-" * 76]
    for port, (valid_by, change_from) in sorted(windows["fill"].items(), key=lambda item: natural(item[0])):
        lines.append(f"set_output_delay -clock fill_clk -clock_fall -max {half - valid_by:8.4f} [get_ports {{{port}}}]")
        lines.append(f"set_output_delay -clock fill_clk -clock_fall -min {-half - change_from:8.4f} [get_ports {{{port}}}]")
    lines += ["",
              "# " + "-" * 76,
              "# wb_clk_out: data change against the forwarded clock at the pins",
              "# " + "-" * 76,
              f"create_clock -name wb_clk_out -period {float(settings['wb_period']):g} [get_ports wb_clk_out]"]
    for port, (latest, earliest) in sorted(windows["wb"].items(), key=lambda item: natural(item[0])):
        lines.append(f"set_input_delay -clock wb_clk_out -max {latest:8.4f} [get_ports {{{port}}}]")
        lines.append(f"set_input_delay -clock wb_clk_out -min {earliest:8.4f} [get_ports {{{port}}}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def text_table(title, header, table):
    lines = [title, "", "".join(f"{word:>14}" if index else f"{word:<22}" for index, word in enumerate(header))]
    for group, corner, values in table:
        cells = [f"{value:14.3f}" for value in values] if values else ["      unread"]
        verdict = "" if values is None else "  FAIL" if min(values[2:]) < 0 else ""
        lines.append(f"{group + ' ' + corner:<22}" + "".join(cells) + verdict)
    return lines


def rst_table(header, table):
    widths = [12, 6] + [max(len(word), 7) for word in header[2:]]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{word:<{width}}" for word, width in zip(header, widths)), rule]
    for group, corner, values in table:
        cells = [f"{value:.3f}" for value in values] if values else ["unread"] * (len(header) - 2)
        lines.append("  ".join(f"{word:<{width}}" for word, width in zip([group, corner] + cells, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the flash PHY view and its table from the pin windows.")
    parser.add_argument("--windows", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--sdc", required=True, help="file name with CORNER in place of the corner")
    parser.add_argument("--fill-window", type=float, required=True)
    parser.add_argument("--wb-window", type=float, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    fill_table = []
    wb_table = []
    for corner, path in arguments.windows:
        try:
            settings, windows = read_windows(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"phy_view: {error}", file=sys.stderr)
            return 1
        write_sdc(arguments.sdc.replace("CORNER", corner), corner, arguments.run, settings, windows)
        fill, wb = rows(windows, arguments.fill_window, arguments.wb_window)
        fill_table += [(group, corner, values) for group, values in fill]
        wb_table += [(group, corner, values) for group, values in wb]
    order = {group: index for index, (group, _) in enumerate(fill + wb)}
    fill_table.sort(key=lambda row: order[row[0]])
    wb_table.sort(key=lambda row: order[row[0]])

    fill_header = ["Group", "Corner", "Setup", "Hold", "Setup margin", "Hold margin"]
    wb_header = ["Group", "Corner", "Earliest", "Latest", "Early margin", "Late margin"]
    rows_all = fill_table + wb_table
    failed = [row for row in rows_all if row[2] is None or min(row[2][2:]) < 0]

    lines = [f"Flash PHY pin timing of {arguments.run}, in ns", ""]
    lines += text_table(f"Fill: setup and hold at the pins against the rising edge of fill_clk, "
                        f"margins inside +-{arguments.fill_window} ns", fill_header[:1] + fill_header[2:],
                        fill_table)
    lines += [""]
    lines += text_table(f"Write-back: data change at the pins against the rising edge of wb_clk_out, "
                        f"margins inside +-{arguments.wb_window} ns", wb_header[:1] + wb_header[2:], wb_table)
    lines += ["", f"PHY VIEW {'FAIL' if failed else 'PASS'}"]
    with open(arguments.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    rst = textwrap.wrap(f"The fill pins need the setup and hold below against the rising edge of fill_clk, "
                        f"as timed on the routed block of {arguments.run} (ns).", 76) + [""]
    rst += rst_table(fill_header, fill_table)
    rst += [""] + textwrap.wrap("The write-back data change at the pins as below against the rising edge of "
                                "wb_clk_out, on the same block (ns).", 76) + [""]
    rst += rst_table(wb_header, wb_table)
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(rst) + "\n")

    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
