#!/usr/bin/env python3
import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "scan"))
from run_scan import CannotRun, SRAM_MODELS, run_logged  # noqa: E402


def sources(args, work):
    design = json.loads((ROOT / args.design).read_text())
    rtl = [ROOT / name for name in design["files"]]
    if args.patch:
        # The patch is applied to a copy of the RTL in the work folder
        copy = work / "copy"
        shutil.rmtree(copy, ignore_errors=True)
        for path in rtl:
            target = copy / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", str(copy), "-i",
                                 str(Path(args.patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun(f"{args.patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        rtl = [copy / path.relative_to(ROOT) for path in rtl]
    files = SRAM_MODELS + [ROOT / "tb" / "fdc_top_cells.sv"] + rtl + [HERE / "gating_tb.sv"]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise CannotRun(f"{' '.join(missing)} missing")
    return [str(Path(path).resolve()) for path in files]


def simulate(args, work):
    work.mkdir(parents=True, exist_ok=True)
    log = work / "sim.log"
    log.unlink(missing_ok=True)
    files = sources(args, work)
    (work / "files.f").write_text("\n".join(["+define+FUNCTIONAL", "+period_ns=7.843"] + files) + "\n")
    start = time.monotonic()
    status = run_logged(shlex.split(args.simulator) + [str(work / "files.f")], ROOT, log, args.timeout)
    lines = log.read_text(errors="replace").splitlines()
    print(f"gating: simulated in {time.monotonic() - start:.0f} s, log in {log}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if "ERROR" in line]
    for line in lines:
        if line.startswith(("core reset", "labels ", "BENCH ")):
            print(f"  {line}")
    for line in failures[:10]:
        print(f"  {line}")
    if not verdicts:
        raise CannotRun(f"the run ended with status {status} and no verdict (see {log})")
    return verdicts[-1] == "BENCH PASS" and status == 0 and not failures, failures


def main():
    parser = argparse.ArgumentParser(description="Partition clock gates through a core reset in a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/fdc_top.json", help="design JSON that lists the RTL")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list given last")
    parser.add_argument("--patch", help="simulate a copy of the RTL with this patch applied")
    parser.add_argument("--expect-fail", help="the run passes only if it fails with this text in an ERROR line")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        passed, failures = simulate(args, Path(args.work).resolve())
    except CannotRun as error:
        print(f"gating: cannot run: {error}")
        return 2
    if args.expect_fail:
        caught = not passed and any(args.expect_fail in line for line in failures)
        print(f"gating: {args.patch} " + ("fails, as it must" if caught else "was not caught"))
        return 0 if caught else 1
    print("gating: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
