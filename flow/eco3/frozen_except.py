#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : ECO 3's exceptions in its sign-off configuration
# ============================================================================
import argparse
import re
import sys

BEGIN = "# ECO 3 exceptions, written by make eco3-except"
END = "# End of the ECO 3 exceptions"


def block(removed):
    if not removed:
        return f"""{BEGIN}
# The edit leaves no cell of release 1.2 without loads, so none is removed.
{END}"""
    names = ",\n".join(f'  "{name}"' for name in removed)
    return f"""{BEGIN}
# Cells of release 1.2 that the edit leaves without loads are removed.
except = [
{names},
]
reason = "release cells left without loads are removed"
{END}"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True, help="cells that the edit step removed")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is out of date")
    arguments = parser.parse_args()

    with open(arguments.removed) as handle:
        removed = sorted({line.strip().replace("\\", "") for line in handle if line.strip()})
    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"frozen_except: {arguments.config} has no block of ECO 3 exceptions")
    wanted = block(removed)
    if arguments.check:
        if found.group(0) != wanted:
            sys.exit(f"frozen_except: the exceptions in {arguments.config} are not this ECO's: run make eco3-except")
        print(f"{arguments.config}: {len(removed)} removed cells listed")
        return
    with open(arguments.config, "w") as handle:
        handle.write(text.replace(found.group(0), wanted))
    print(f"{arguments.config}: {len(removed)} removed cells written")


if __name__ == "__main__":
    main()
