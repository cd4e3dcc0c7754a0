#!/usr/bin/env python3
# ============================================================================
# activity.py : a sign-off run's workload activity as timer commands
# ============================================================================
"""Writes the activity that a sign-off run's power check used (its
activity/activity.tcl: transitions per second and duty of every pin and
port of the workload simulation) as set_power_activity commands, for the
project's own power estimates. An entry that is not parsed, or a file
without entries, stops the script."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: activity.py ACTIVITY_TCL OUTPUT_TCL")
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    count = 0
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as out:
        out.write("# Written by flow/power/activity.py from %s\n" % sys.argv[1])
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = entry.match(line)
            if not match:
                sys.exit(f"activity.py: {sys.argv[1]}:{number}: unparsed entry")
            name, rate, duty = match.groups()
            name = name.replace("\\[", "[").replace("\\]", "]")
            density = float(rate) / 1e9
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            if "." in name:
                cut = escaped.rfind(".")
                out.write("set_power_activity -pins [get_pins -quiet {%s/%s}] -density %g -duty %s\n"
                          % (escaped[:cut], escaped[cut + 1:], density, duty))
            else:
                out.write("set_power_activity -input_ports [get_ports -quiet {%s}] -density %g -duty %s\n"
                          % (escaped, density, duty))
            count += 1
    if not count:
        sys.exit(f"activity.py: no activity in {sys.argv[1]}")
    print(f"{sys.argv[2]}: {count} activities")


if __name__ == "__main__":
    main()
