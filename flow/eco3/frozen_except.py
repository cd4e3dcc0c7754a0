#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : ECO 3's exceptions in its sign-off configuration
# ============================================================================
import argparse
import re
import sys

BEGIN = "# ECO 3 exceptions, written by make eco3-except"
END = "# End of the ECO 3 exceptions"


def block(removed, flops):
    names = ",\n".join(f'  "{name}"' for name in removed + flops)
    return f"""{BEGIN}
# Cells of release 1.2 that the edit leaves without loads are removed,
# and the three new flops are new sinks on leaf nets of the wb_ref_clk tree.
except = [
{names},
]
reason = "release buffers left without loads are removed, and the new flops join the clock tree"
{END}"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--edits", required=True, help="edit list of flow/eco3/edit_list.py")
    parser.add_argument("--removed", required=True, help="cells that the edit step removed")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is out of date")
    arguments = parser.parse_args()

    with open(arguments.removed) as handle:
        removed = sorted({line.strip().replace("\\", "") for line in handle if line.strip()})
    with open(arguments.edits) as handle:
        flops = sorted(line.split()[1] for line in handle if line.startswith("flop "))
    if len(flops) != 3:
        sys.exit(f"frozen_except: {arguments.edits} adds {len(flops)} flops, not 3")
    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"frozen_except: {arguments.config} has no block of ECO 3 exceptions")
    wanted = block(removed, flops)
    if arguments.check:
        if found.group(0) != wanted:
            sys.exit(f"frozen_except: the exceptions in {arguments.config} are not this ECO's: run make eco3-except")
        print(f"{arguments.config}: {len(removed)} removed cells and {len(flops)} new flops listed")
        return
    with open(arguments.config, "w") as handle:
        handle.write(text.replace(found.group(0), wanted))
    print(f"{arguments.config}: {len(removed)} removed cells and {len(flops)} new flops written")


if __name__ == "__main__":
    main()
