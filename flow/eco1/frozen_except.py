#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : the ECO's exceptions in its sign-off configuration
# ============================================================================
import argparse
import re
import sys

BEGIN = "# ECO exceptions, written by make eco1-except"
END = "# End of the ECO exceptions"


def read_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(line.strip().replace("\\", "") for line in handle if line.strip())
    return sorted(names)


def block(removed, flops):
    def listing(names):
        return ",\n".join(f'  "{name}"' for name in names)
    return f"""{BEGIN}
# Gates, repair buffers and diodes of release 1.0 that the patched cones
# or the new flops' scan links left without loads are removed.
# The registers that the patch adds are new sinks on leaf nets of the
# existing clock trees.
except = [
{listing(removed)},
{listing(flops)},
]
reason = "release gates left without loads are removed, and the new flops join the clock trees"
{END}"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--cones", required=True)
    parser.add_argument("--check", action="store_true", help="fail if the configuration is out of date")
    parser.add_argument("--clock", action="append", default=[], help="list of leaf buffers that the ECO adds")
    parser.add_argument("removed", nargs="+")
    arguments = parser.parse_args()

    removed = read_names(arguments.removed)
    with open(arguments.cones) as handle:
        flops = sorted(line.split()[1] for line in handle if line.startswith("register "))
    flops += read_names(arguments.clock)
    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"frozen_except: {arguments.config} has no block of ECO exceptions")
    wanted = block(removed, flops)
    current = pattern.search(text).group(0)
    if arguments.check:
        if current != wanted:
            sys.exit(f"frozen_except: the exceptions in {arguments.config} are not this ECO's: run make eco1-except")
        print(f"{arguments.config}: {len(removed)} removed cells and {len(flops)} new flops listed")
        return
    with open(arguments.config, "w") as handle:
        handle.write(text.replace(current, wanted))
    print(f"{arguments.config}: {len(removed)} removed cells and {len(flops)} new flops written")


if __name__ == "__main__":
    main()
