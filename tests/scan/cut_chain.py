#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan input (SCD) of one flop tied low")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--flop", required=True, help="instance name as in the chain file")
    args = parser.parse_args()

    name = args.flop.replace("\\[", "[").replace("\\]", "]")
    with open(args.netlist) as source:
        text = source.read()

    # An instance runs from its name to the closing ");" of its pin list
    start = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if not start:
        sys.exit(f"cut_chain: no instance {name} in {args.netlist}")
    end = text.index(");", start.end())
    instance = text[start.start():end]
    cut, count = re.subn(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", instance)
    if count != 1:
        sys.exit(f"cut_chain: {name} has {count} SCD pins")

    with open(args.output, "w") as target:
        target.write(text[:start.start()] + cut + text[end:])
    print(f"cut_chain: SCD of {name} tied low in {args.output}")


if __name__ == "__main__":
    main()
