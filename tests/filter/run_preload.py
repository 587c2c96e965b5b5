#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "scan"))
from run_scan import CannotRun, SRAM_MODELS, run_logged  # noqa: E402

PLUSARGS = ["+test=filter_preload", "+period_ns=7.843"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign",
             "unique", "-j", "4", "--top-module", "fdc_top_preload_tb", "-o", "bench"]

# The saturating update of FILTER_COUNT, and the same update wrapping, for the case
SATURATION = re.compile(r"(filter_count <= )filter_total_sum\[32\] \? 32'hFFFF_FFFF : (filter_total_sum\[31:0\]);")


def sources(args, work):
    design = json.loads(Path(args.design).read_text())
    rtl = [Path(name) for name in design["files"]]
    bench = [Path(name) for name in design["bench"]["files"]]
    if args.saturation_case:
        merge = next(path for path in rtl if path.name == "fdc_run_merge.sv")
        text, count = SATURATION.subn(r"\1\2;", merge.read_text())
        if count != 1:
            raise CannotRun(f"{merge}: the saturating FILTER_COUNT update was not found")
        copy = work / "rtl_copy" / merge.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        rtl = [copy if path == merge else path for path in rtl]
    files = SRAM_MODELS + [HERE.parent.parent / "tb" / "fdc_top_cells.sv"] + rtl + bench
    files.append(HERE / "preload_tb.sv")
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise CannotRun(f"{' '.join(missing)} missing")
    return [str(Path(path).resolve()) for path in files]


def simulate(args, work):
    work.mkdir(parents=True, exist_ok=True)
    log = work / "sim.log"
    log.unlink(missing_ok=True)
    files = sources(args, work)
    start = time.monotonic()
    if args.verilator:
        # The testbench's tasks are inlined into one long process, which takes
        # minutes to optimise, so the build is not optimised.
        build = VERILATOR + ["--Mdir", str(work / "obj"), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0"] + files
        status = run_logged(build, Path.cwd(), work / "build.log", args.timeout)
        if status != 0:
            raise CannotRun(f"the Verilator build ended with status {status} (see {work / 'build.log'})")
        status = run_logged([str(work / "obj" / "bench"), "+verilator+seed+1"] + PLUSARGS, Path.cwd(), log,
                            args.timeout)
    else:
        (work / "files.f").write_text("\n".join(["+define+FUNCTIONAL"] + PLUSARGS + files) + "\n")
        status = run_logged(shlex.split(args.simulator) + [str(work / "files.f")], Path.cwd(), log,
                            args.timeout)
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    print(f"preload: simulated in {time.monotonic() - start:.0f} s, log in {log}")
    for line in lines:
        if line.startswith(("vectors:", "BENCH ")) or " ERROR " in line:
            print(f"  {line}")
    if not verdicts:
        raise CannotRun(f"the run ended with status {status} and no verdict (see {log})")
    return verdicts[-1] == "BENCH PASS" and status == 0, lines


def main():
    parser = argparse.ArgumentParser(description="FILTER_COUNT saturation, from preloads of the counter")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/fdc_top.json", help="design JSON that lists the files")
    how = parser.add_mutually_exclusive_group(required=True)
    how.add_argument("--simulator", help="command that compiles and runs a file list given last")
    how.add_argument("--verilator", action="store_true", help="build and run with Verilator")
    parser.add_argument("--saturation-case", action="store_true",
                        help="run a copy of the RTL whose FILTER_COUNT wraps, which must fail on FILTER_COUNT")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each step")
    args = parser.parse_args()

    try:
        passed, lines = simulate(args, Path(args.work).resolve())
    except CannotRun as error:
        print(f"preload: cannot run: {error}")
        return 2
    if args.saturation_case:
        caught = any(" ERROR FILTER_COUNT" in line for line in lines)
        print("preload: the wrapping counter " + ("fails, as it must" if not passed and caught else "was not caught"))
        return 0 if not passed and caught else 1
    print("preload: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
