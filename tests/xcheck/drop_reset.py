#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Copy the RTL with the reset value of one register taken out of its reset branch")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--file", required=True, help="file name inside the RTL folder")
    parser.add_argument("--register", required=True)
    args = parser.parse_args()

    source = Path(args.rtl)
    target = Path(args.out)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    # The reset branch runs from "if (!rst_n)" to its "end else"
    lines = (source / args.file).read_text().splitlines(keepends=True)
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
    in_reset = False
    dropped = []
    kept = []
    for number, line in enumerate(lines, 1):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\bend\s+else\b", line):
            in_reset = False
        if in_reset and assignment.match(line):
            dropped.append(number)
            continue
        kept.append(line)
    if len(dropped) != 1:
        sys.exit(f"drop_reset: {len(dropped)} reset assignments of {args.register} in {args.file}, expected one")

    (target / args.file).write_text("".join(kept))
    print(f"drop_reset: reset of {args.register} dropped from {target / args.file}, line {dropped[0]}")


if __name__ == "__main__":
    main()
