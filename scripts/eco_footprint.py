#!/usr/bin/env python3
"""Footprint of an ECO: the released DEF against the ECO's final DEF."""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
NET = re.compile(r"^\s*- (\S+)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def read_def(path):
    cells = {}
    nets = {}
    units = None
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}: component line not understood: {line.strip()}")
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
            elif section == "nets" and line.lstrip().startswith("- "):
                text = [line]
                while not text[-1].rstrip().endswith(";"):
                    text.append(next(lines))
                name = NET.match(line).group(1)
                nets[name] = "".join(text)
    if units is None or not cells or not nets:
        raise ValueError(f"{path}: no units, components or nets")
    return units, cells, nets


def routing(text):
    index = text.find("+ ROUTED")
    return text[index:] if index >= 0 else ""


def wire_length(text):
    """Sum of the wire segments of one net, in DEF units."""
    total = 0
    for path in re.split(r"\+ ROUTED|\bNEW\b", routing(text))[1:]:
        previous = None
        for x_text, y_text in POINT.findall(path):
            if x_text == "*" and previous is None:
                raise ValueError("routing starts with '*'")
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total


def is_fill(master):
    return master.startswith("sg13g2_fill_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="the released DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--report", required=True)
    parser.add_argument("--removed-list", help="names of removed cells, one a line")
    parser.add_argument("--check", action="store_true",
                        help="fail if a released cell other than fill moved or changed orientation")
    args = parser.parse_args()

    try:
        units, before, before_nets = read_def(args.released)
        eco_units, after, after_nets = read_def(args.eco)
    except (OSError, ValueError, StopIteration) as error:
        print(f"eco footprint: {error}", file=sys.stderr)
        return 2
    if units != eco_units:
        print("eco footprint: the two DEFs have other units", file=sys.stderr)
        return 2

    logic_before = {n: c for n, c in before.items() if not is_fill(c[0])}
    logic_after = {n: c for n, c in after.items() if not is_fill(c[0])}
    added = sorted(n for n in logic_after if n not in logic_before)
    removed = sorted(n for n in logic_before if n not in logic_after)
    moved = sorted(n for n in logic_before if n in logic_after
                   and logic_before[n][1:] != logic_after[n][1:])
    resized = sorted(n for n in logic_before if n in logic_after
                     and logic_before[n][0] != logic_after[n][0])
    fill_before = {n for n, c in before.items() if is_fill(c[0])}
    fill_after = {n for n, c in after.items() if is_fill(c[0])}
    fill_kept = sum(1 for n in fill_before & fill_after if before[n] == after[n])

    rerouted = sorted(n for n in before_nets if n in after_nets
                      and routing(before_nets[n]) != routing(after_nets[n]))
    new_nets = sorted(n for n in after_nets if n not in before_nets)
    gone_nets = sorted(n for n in before_nets if n not in after_nets)
    length_before = sum(wire_length(t) for t in before_nets.values()) / units
    length_after = sum(wire_length(t) for t in after_nets.values()) / units

    lines = [
        f"released DEF {args.released}",
        f"ECO DEF      {args.eco}",
        "",
        f"cells (fill aside): released {len(logic_before)}, after the ECO {len(logic_after)}",
        f"  added    {len(added)} ({100.0 * len(added) / len(logic_before):.2f}% of the released cells)",
        f"  removed  {len(removed)} ({100.0 * len(removed) / len(logic_before):.2f}%)",
        f"  moved    {len(moved)}",
        f"  resized  {len(resized)}",
        f"fill cells: released {len(fill_before)}, after {len(fill_after)}, "
        f"{fill_kept} of them unchanged in name, master and place",
        f"nets: released {len(before_nets)}, after {len(after_nets)}",
        f"  routed again {len(rerouted)} ({100.0 * len(rerouted) / len(before_nets):.2f}% of the released nets)",
        f"  new          {len(new_nets)}",
        f"  removed      {len(gone_nets)}",
        f"wire length: released {length_before:.0f} um, after {length_after:.0f} um "
        f"({length_after - length_before:+.0f} um, {100.0 * (length_after / length_before - 1):+.3f}%)",
        "",
    ]
    for title, names in (("removed", removed), ("moved", moved), ("resized", resized)):
        for name in names:
            old = logic_before[name]
            new = logic_after.get(name)
            detail = f"{old[0]} at {old[1] / units:.2f} {old[2] / units:.2f} {old[3]}"
            if new and title != "removed":
                detail += f" -> {new[0]} at {new[1] / units:.2f} {new[2] / units:.2f} {new[3]}"
            lines.append(f"{title}: {name} {detail}")
    for name in added:
        cell = logic_after[name]
        lines.append(f"added: {name} {cell[0]} at {cell[1] / units:.2f} {cell[2] / units:.2f}")
    for name in rerouted:
        lines.append(f"routed again: {name}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:16]))

    if args.removed_list:
        with open(args.removed_list, "w") as handle:
            handle.write("".join(name + "\n" for name in removed))
    if args.check and moved:
        print(f"FAIL: {len(moved)} released cells moved, first {moved[0]}")
        return 1
    if args.check:
        print("PASS: no released cell moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
