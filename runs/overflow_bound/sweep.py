#!/usr/bin/env python3
"""Smallest camera delay difference that overflows the FIFO behind a short line."""
import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def overflows(args, file_list, beats, difference):
    command = shlex.split(args.simulator) + [str(file_list), f"+period_ns={args.period_ns}",
                                             f"+trigger_period={args.trigger_period}",
                                             f"+short_beats={beats}", f"+short_delay={args.short_delay}",
                                             f"+next_delay={args.short_delay - difference}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("RESULT short_beats")]
    if result.returncode != 0 or len(lines) != 1:
        sys.exit(f"sweep: no result for {beats} beats, difference {difference}")
    return "overflow=1" in lines[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--period-ns", type=float, default=7.843)
    parser.add_argument("--trigger-period", type=int, default=658)
    parser.add_argument("--short-delay", type=int, default=190)
    parser.add_argument("--beats", type=int, nargs="+", default=[100, 200, 300, 400, 470, 500])
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "designs" / "fdc_top.json").read_text())
    files = ([str(KIT / name) for name in SRAM_MODELS] + [str(ROOT / "tb" / "fdc_top_cells.sv")]
             + [str(ROOT / name) for name in design["files"]] + [str(HERE / "overflow_bound_tb.sv")])
    file_list = work / "files.f"
    file_list.write_text("\n".join(["+define+FUNCTIONAL"] + files) + "\n")

    # Bisection between a difference that keeps the FIFO and one that overflows it
    for beats in args.beats:
        low, high = 0, min(args.short_delay, 150)
        if overflows(args, file_list, beats, low) or not overflows(args, file_list, beats, high):
            print(f"{beats} beats: no bound below {high}")
            continue
        while high - low > 1:
            middle = (low + high) // 2
            if overflows(args, file_list, beats, middle):
                high = middle
            else:
                low = middle
        print(f"{beats} beats: first overflow at a difference of {high} cycles, none at {low}")


if __name__ == "__main__":
    main()
