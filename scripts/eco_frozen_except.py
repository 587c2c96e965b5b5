#!/usr/bin/env python3
"""Writes the removed cells of the ECO into the [frozen] except list of a sign-off configuration."""
import argparse
import sys

BEGIN = "# Removed by the netlist change: written by make eco-frozen-except from the footprint report"
END = "# End of the removed cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    with open(args.removed) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.config) as handle:
        lines = handle.read().split("\n")
    if BEGIN not in lines or END not in lines:
        print(f"{args.config}: no block for the removed cells", file=sys.stderr)
        return 2
    first = lines.index(BEGIN)
    last = lines.index(END)
    block = [BEGIN, "except = ["]
    for start in range(0, len(names), 6):
        block.append("  " + ", ".join(f'"{name}"' for name in names[start:start + 6]) + ",")
    block += ["]", END]
    lines[first:last + 1] = block
    with open(args.config, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.config}: {len(names)} removed cells listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
