#!/usr/bin/env python3
import argparse
import re
import sys


def top_module(text, name):
    match = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule\b", text, re.S | re.M)
    if not match:
        sys.exit(f"edit_netlist: module {name} not found")
    return match.start(), match.end()


def rename_in_body(body, old, new):
    # Escaped identifiers are skipped whole, so a hierarchical name that
    # contains the port name is never touched.
    pattern = re.compile(r"(\\\S+)|(?<![\w$])" + re.escape(old) + r"(?![\w$])")
    return pattern.sub(lambda m: m.group(1) or new, body)


def split_header(module):
    header_end = module.index(";") + 1
    return module[:header_end], module[header_end:]


def drop_from_header(header, port):
    names = re.search(r"\((.*)\)\s*;\s*$", header, re.S)
    if not names:
        sys.exit("edit_netlist: port list not found")
    kept = [n.strip() for n in names.group(1).split(",") if n.strip() != port]
    return header[:names.start()] + "(" + ",\n    ".join(kept) + ");"


def output_declaration(body, port):
    pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    match = pattern.search(body)
    if not match:
        sys.exit(f"edit_netlist: output {port} not found")
    return pattern, match


def drop_output(module, port):
    header, body = split_header(module)
    pattern, _ = output_declaration(body, port)
    body = pattern.sub(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body, count=1)
    return drop_from_header(header, port) + body


def invert_output(module, port, cell):
    header, body = split_header(module)
    pattern, match = output_declaration(body, port)
    if "[" in match.group(2):
        sys.exit(f"edit_netlist: {port} is a bus, give a single-bit output")
    raw = port + "_uninverted"
    declaration_end = match.end()
    rest = rename_in_body(body[declaration_end:], port, raw)
    inverter = f"\n wire {raw};\n {cell} inverted_{port} (.A({raw}),\n    .Y({port}));"
    return header + body[:declaration_end] + inverter + rest


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some top-level outputs changed.")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT",
                        help="turn a top-level output into an inner wire")
    parser.add_argument("--invert-output", action="append", default=[], metavar="PORT",
                        help="put an inverter in front of a single-bit output")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    start, end = top_module(text, args.top)
    module = text[start:end]
    for port in args.drop_output:
        module = drop_output(module, port)
    for port in args.invert_output:
        module = invert_output(module, port, args.inverter)
    with open(args.output, "w") as target:
        target.write(text[:start] + module + text[end:])


if __name__ == "__main__":
    main()
