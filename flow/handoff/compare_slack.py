#!/usr/bin/env python3
# ============================================================================
# compare_slack.py : port slack of the block against its timing model
# ============================================================================
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            port, check, slack, credit = line.split()
            slacks[(port, check)] = (float(slack), float(credit))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare port slacks of the block and of its model.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "MODEL"))
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    lines = [f"Timing model read back against the block ({arguments.run})", "",
             f"Port slack in ns; tolerance {arguments.tolerance:.3f} ns", "",
             f"{'Corner':<8}{'Port':<16}{'Check':<7}{'Block':>9}{'Credit':>9}{'Block-cr':>10}"
             f"{'Model':>9}{'Diff':>9}  Result"]
    failures = 0
    for corner, block_file, model_file in arguments.corner:
        try:
            block = read_slacks(block_file)
            model = read_slacks(model_file)
        except (OSError, ValueError) as error:
            print(f"compare_slack: {error}", file=sys.stderr)
            return 1
        if not block or set(block) != set(model):
            lines.append(f"{corner:<8}ports of {block_file} and {model_file} differ  FAIL")
            failures += 1
            continue
        # The model cannot carry the clock reconvergence credit of a path whose
        # launch and capture clocks share the block's own tree (wb_data against
        # wb_clk_out), so the block's slack is compared without that credit.
        for (port, check), (slack, credit) in block.items():
            expected = slack - credit
            difference = model[(port, check)][0] - expected
            passed = abs(difference) <= arguments.tolerance
            failures += not passed
            lines.append(f"{corner:<8}{port:<16}{check:<7}{slack:>9.4f}{credit:>9.4f}{expected:>10.4f}"
                         f"{model[(port, check)][0]:>9.4f}{difference:>+9.4f}  {'pass' if passed else 'FAIL'}")
    lines += ["", f"READBACK {'FAIL' if failures else 'PASS'}" + (f": {failures} rows off" if failures else "")]
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
