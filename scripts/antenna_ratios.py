#!/usr/bin/env python3
"""Worst antenna ratios from a report of the strict antenna deck."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

SUM_NAMES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}


def read_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna ratios: cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        sys.exit(f"antenna ratios: {path} has no items section")
    for item in items:
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").strip("'")
        values = {}
        polygon = ""
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
        yield category, cell, values, polygon


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="lyrdb written by the strict deck")
    parser.add_argument("--limit", type=float, default=200.0, help="cumulative metal ratio allowed")
    parser.add_argument("--listed-from", type=float, required=True,
                        help="the ratio from which the deck was told to list nets")
    parser.add_argument("--worst", type=int, default=10, help="ratios to print")
    args = parser.parse_args()

    worst = []
    other = 0
    for category, cell, values, polygon in read_items(args.report):
        match = re.match(r"Ant\.b_(\w+)$", category)
        if not match:
            other += 1
            print(f"FAIL  {category} in {cell} at {polygon}")
            continue
        layer = match.group(1)
        name = SUM_NAMES.get(layer)
        if name is None or name not in values:
            sys.exit(f"antenna ratios: item of {category} without its ratio {name}")
        worst.append((values[name], layer, cell, polygon))

    worst.sort(reverse=True)
    failing = [entry for entry in worst if entry[0] >= args.limit]
    for ratio, layer, cell, polygon in worst[:args.worst]:
        mark = "FAIL" if ratio >= args.limit else "ok  "
        print(f"{mark}  {ratio:8.2f}  {layer:<10}  {cell}, gate at {polygon}")
    for cell in sorted({entry[2] for entry in worst}):
        ratio, layer, _, polygon = max(entry for entry in worst if entry[2] == cell)
        print(f"worst in {cell}: {ratio:.2f} on {layer}, gate at {polygon}")
    top = worst[0][0] if worst else None
    print(f"items listed from a ratio of {args.listed_from:g}: {len(worst)}; "
          f"worst {'none' if top is None else f'{top:.2f}'}; at or over {args.limit:g}: {len(failing)}; "
          f"other rules: {other}")
    return 1 if failing or other else 0


if __name__ == "__main__":
    sys.exit(main())
