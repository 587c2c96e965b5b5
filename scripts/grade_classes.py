#!/usr/bin/env python3
"""Tabulate the path classes written by flow/fdc_top/grade_classes.tcl."""
import argparse
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Endpoints of the named classes, left out of "other"
CLASS_ENDPOINTS = re.compile(
    r"u_record_fifo\.read_data|u_record_fifo\.rec_tdata|^rec_t|u_regs\.rdata|"
    r"u_slicer\.label_invalid|u_slice[0-3]/(pix_valid|cfg_req)$")


def read_classes(path):
    classes, arrivals = {}, {}
    text = path.read_text()
    if "Error:" in text:
        sys.exit(f"FAILED: {path}: {text[text.index('Error:'):].splitlines()[0]}")
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "class":
            classes[(fields[1], fields[2])] = (float(fields[3]), fields[4], fields[5])
        elif fields[0] == "arrival":
            arrivals[fields[1]] = "\t".join(fields[2:])
    if not classes or len(arrivals) != 2:
        sys.exit(f"FAILED: {path}: no class or arrival rows")
    return classes, arrivals


def read_signoff(path):
    """Worst setup and hold outside the classes, and the core clock sinks."""
    other = {}
    sinks = []
    output_sinks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[2] in ("setup", "hold", "output setup", "output hold"):
            delay = "max" if fields[1] == "max" else "min"
            if CLASS_ENDPOINTS.search(fields[5]):
                continue
            slack = float(fields[4])
            if delay not in other or slack < other[delay][0]:
                other[delay] = (slack, fields[6], fields[5])
        elif fields[0] == "sink" and fields[1] == "clk_core":
            sinks.append(float(fields[3]))
            if fields[2].startswith("u_record_fifo.rec_tdata"):
                output_sinks.append(float(fields[3]))
    return other, sinks, output_sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--signoff", type=Path, help="sign-off run folder, for the other paths")
    args = parser.parse_args()

    for mode in MODES:
        for corner in CORNERS:
            report = args.folder / f"{mode}_{corner}.txt"
            if not report.exists():
                sys.exit(f"FAILED: missing {report}")
            classes, arrivals = read_classes(report)
            print(f"== {mode} {corner}")
            for (name, delay), (slack, start, end) in classes.items():
                print(f"{name:32s} {delay}  {slack:+.3f}  {start} -> {end}")
            if args.signoff:
                tsv = args.signoff / "timing" / mode / corner / "sta.tsv"
                other, sinks, output_sinks = read_signoff(tsv)
                for delay, (slack, start, end) in sorted(other.items()):
                    print(f"{'other':32s} {delay}  {slack:+.3f}  {start} -> {end}")
                if sinks:
                    print(f"core registers: {len(sinks)} sinks, arrival min / mean / max "
                          f"{min(sinks):.3f} / {statistics.mean(sinks):.3f} / {max(sinks):.3f}, "
                          f"skew {max(sinks) - min(sinks):.3f}")
                if output_sinks:
                    print(f"rec_tdata registers: {len(output_sinks)} sinks, arrival min / mean / max "
                          f"{min(output_sinks):.3f} / {statistics.mean(output_sinks):.3f} / "
                          f"{max(output_sinks):.3f}")
            for sram, text in arrivals.items():
                print(f"arrival {sram}: {text}")


if __name__ == "__main__":
    main()
