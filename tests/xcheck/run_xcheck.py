#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "scan"))
from run_scan import CannotRun, SRAM_MODELS, cell_models, run_logged, write_netlist  # noqa: E402

CLOCK_GATES = HERE.parent / "scan" / "clock_gate_cells.v"
OUTPUTS = {"fdc_slice": 5, "fdc_top": 7}


def simulate(args, view, sources, work):
    count = OUTPUTS[args.level]
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("files.f", "sim.log"):
        (work / stale).unlink(missing_ok=True)
    missing = [str(source) for source in sources if not Path(source).is_file()]
    if missing:
        raise CannotRun(f"{view}: {' '.join(missing)} missing")

    files = ["+define+FUNCTIONAL", str(CLOCK_GATES)] + [str(model) for model in SRAM_MODELS]
    if view != "rtl":
        files.insert(1, str(cell_models(work)))
    files += [str(Path(source).resolve()) for source in sources]
    files.append(str(HERE / f"xcheck_{args.level.removeprefix('fdc_')}_tb.sv"))
    (work / "files.f").write_text("\n".join(files) + "\n")

    log = work / "sim.log"
    start = time.monotonic()
    status = run_logged(shlex.split(args.simulator) + [str(work / "files.f")], work, log, args.timeout)
    print(f"xcheck: {args.level} {view} simulated in {time.monotonic() - start:.0f} s, log in {log}")

    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"(PASS|FAIL) (\w+):", line)
        if match:
            results[match.group(2)] = match.group(1) == "PASS"
        if match or line.startswith(("NOTE ", "xcheck: resets", "xcheck: rst_n")) \
                or re.match(r"xcheck: \d+ ", line):
            print(f"  {line}")
    outputs = [name for name in results if name != "transfers"]
    if status != 0 or len(outputs) != count:
        raise CannotRun(f"{view}: the simulation ended with status {status} and {len(outputs)} of {count}"
                        f" output results (see {log})")
    return results


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the outputs after reset")
    parser.add_argument("--level", choices=sorted(OUTPUTS), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list last")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", help="synthesized netlists of the level and its partition")
    parser.add_argument("--layout-db", help="layout database of the level")
    parser.add_argument("--partition-db", help="layout database of fdc_slice, for the top")
    parser.add_argument("--write-netlist", help="command that writes DB_IN to VERILOG_OUT")
    parser.add_argument("--drop-reset", nargs=2, metavar=("FILE", "REGISTER"),
                        help="simulate a copy of the RTL in which REGISTER of FILE has no reset value")
    parser.add_argument("--expect-fail", help="the run passes only if this output alone fails")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    views = ["rtl"] + (["netlist"] if args.netlist else []) + (["layout"] if args.layout_db else [])
    count = 1 if args.expect_fail else OUTPUTS[args.level] * len(views)
    results = {}
    try:
        for view in views:
            if view == "rtl":
                sources = args.rtl
                if args.drop_reset:
                    sources = rtl_copy(args, work / "rtl_copy")
            elif view == "netlist":
                sources = args.netlist
            else:
                sources = layout_netlists(args, work / view)
            for name, passed in simulate(args, view, sources, work / view).items():
                results[f"{view} {name}"] = passed
    except (CannotRun, OSError) as reason:
        print(f"xcheck: {args.level} not checked: {reason}")
        print(f"0 passed, {count} failed")
        return 2

    # A bad input is one check: the named output must fail and nothing else
    if args.expect_fail:
        failing = sorted(name for name, passed in results.items() if not passed)
        found = failing == [f"rtl {args.expect_fail}"]
        print(f"xcheck: failing {', '.join(failing) or 'nothing'}, expected rtl {args.expect_fail} alone")
        print(f"{int(found)} passed, {int(not found)} failed")
        return 0 if found else 1
    passed = sum(results.values())
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


def rtl_copy(args, copy):
    folder = Path(args.rtl[0]).parent
    status = subprocess.run([sys.executable, str(HERE / "drop_reset.py"), "--rtl", str(folder), "--out", str(copy),
                             "--file", args.drop_reset[0], "--register", args.drop_reset[1]]).returncode
    if status != 0:
        raise CannotRun("the RTL copy without the reset was not made")
    return [copy / Path(source).relative_to(folder) for source in args.rtl]


def layout_netlists(args, work):
    if not args.write_netlist:
        raise CannotRun("layout: no --write-netlist command")
    work.mkdir(parents=True, exist_ok=True)
    databases = [(args.level, args.layout_db)]
    if args.level == "fdc_top":
        databases.append(("fdc_slice", args.partition_db))
    netlists = []
    for level, database in databases:
        netlist = work / f"{level}.v"
        write_netlist(args.write_netlist, database, netlist, work / f"write_{level}.log")
        print(f"xcheck: {level} layout netlist from {database}")
        netlists.append(netlist)
    return netlists


if __name__ == "__main__":
    sys.exit(main())
