#!/usr/bin/env python3
"""Tables of the partition's path classes at both grades, from path_classes.sh."""
import argparse
import sys

CLASSES = [
    ("read u_buf_bf", "line buffer BF, B_DOUT to bf_word"),
    ("read u_buf_df", "line buffer DF, B_DOUT to df_word"),
    ("read u_buf_tr", "line buffer TR, B_DOUT to tr_word"),
    ("read u_gain", "gain table, A_DOUT to read_word"),
    ("input pix_valid", "input pix_valid"),
    ("input cfg_req", "input cfg_req"),
    ("input rst_n", "input rst_n (recovery, removal)"),
    ("read registers out", "read registers, outgoing"),
    ("sram inputs", "SRAM inputs"),
    ("other logic", "all other logic"),
    ("all", "whole partition"),
]


def load(path):
    rows = {"class": {}, "arrival": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            mode, corner, kind = fields[:3]
            if kind == "class":
                name, check, slack = fields[3:6]
                if slack == "none":
                    continue
                rows["class"][(mode, corner, name, check)] = float(slack)
            elif kind == "arrival":
                rows["arrival"].append((mode, corner, fields[3], fields[4], *map(float, fields[5:11])))
            else:
                sys.exit("path_classes_table: unknown row in %s: %s" % (path, line.strip()))
    if len(rows["class"]) < 4 * 2 * (len(CLASSES) - 1):
        sys.exit("path_classes_table: %s has only %d class rows" % (path, len(rows["class"])))
    return rows


def worst(rows, name, check, modes, corners):
    values = [rows["class"][key] for key in rows["class"]
              if key[2] == name and key[3] == check and key[0] in modes and key[1].split("_")[0] in corners]
    return "%+.3f" % min(values) if values else "-"


def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade2", required=True)
    parser.add_argument("--standard", required=True)
    arguments = parser.parse_args()
    grade2 = load(arguments.grade2)
    standard = load(arguments.standard)

    body = []
    for name, label in CLASSES:
        body.append([label,
                     worst(grade2, name, "setup", {"func"}, {"slow"}),
                     worst(grade2, name, "hold", {"func", "shift"}, {"slow", "fast"}),
                     worst(standard, name, "setup", {"func"}, {"slow"}),
                     worst(standard, name, "hold", {"func", "shift"}, {"slow", "fast"})])
    body.append(["into read registers, shift hold, fast",
                 "", worst(grade2, "into read registers", "hold", {"shift"}, {"fast"}),
                 "", worst(standard, "into read registers", "hold", {"shift"}, {"fast"})])
    body.append(["shift hold, fast",
                 "", worst(grade2, "all", "hold", {"shift"}, {"fast"}),
                 "", worst(standard, "all", "hold", {"shift"}, {"fast"})])
    print(table(["Class", "G2 setup", "G2 hold", "Std setup", "Std hold"], body))
    print()

    arrivals = []
    for mode, corner, sram, pin, late, early, low, mean, high, lead in grade2["arrival"]:
        if mode != "func":
            continue
        arrivals.append([sram + "/" + pin, corner.split("_")[0], "%.3f" % late,
                         "%.3f / %.3f / %.3f" % (low, mean, high), "%+.3f" % lead])
    print(table(["SRAM clock pin", "Corner", "Arrival", "Read registers min / mean / max", "Lead"], arrivals))


if __name__ == "__main__":
    main()
