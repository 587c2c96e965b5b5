#!/usr/bin/env python3
"""Holds runs/signoff.csv to the figures that each sign-off run recorded.

Runs that end side by side each rewrite the file, so one could drop the
other's rows. Every recorded figure of every named run must be in the file.
"""
import argparse
import csv
import json
import math
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--csv", type=Path, default=Path("runs/signoff.csv"))
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders, named as the configurations")
    args = parser.parse_args()

    rows = {}
    try:
        with open(args.csv) as stream:
            for row in csv.DictReader(stream):
                rows[(row["name"], row["figure"])] = float(row["value"])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  {args.csv}  cannot read: {error}")
        return 1

    failed = 0
    passed = 0
    for run in args.runs:
        try:
            report = json.loads((run / "report.json").read_text())
        except (OSError, ValueError) as error:
            print(f"FAIL  {run.name}  cannot read its report: {error}")
            failed += 1
            continue
        name = report.get("name", run.name)
        figures = {figure: entry["value"] for check in report.get("checks", {}).values()
                   for figure, entry in check.get("figures", {}).items() if entry.get("recorded")}
        if not figures:
            print(f"FAIL  {name}  no recorded figure in its report")
            failed += 1
            continue
        wrong = [figure for figure, value in figures.items()
                 if (name, figure) not in rows or not math.isclose(rows[(name, figure)], value, rel_tol=1e-5, abs_tol=1e-9)]
        if wrong:
            print(f"FAIL  {name}  {len(wrong)} of {len(figures)} figures missing or different: {', '.join(sorted(wrong))}")
            failed += 1
        else:
            print(f"PASS  {name}  {len(figures)} figures as recorded")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
