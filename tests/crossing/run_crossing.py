#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import tarfile
import time
from dataclasses import dataclass
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE.parent / "scan"))
from run_scan import CannotRun, SRAM_MODELS, run_logged  # noqa: E402


@dataclass
class Late:
    name: str
    width: str
    source: str
    delay: float


@dataclass
class Reroute:
    instance: str
    port: str
    connected: str
    replacement: str


@dataclass
class Run:
    name: str
    title: str
    nets: list
    reroutes: list
    check: str


# WIRE DELAYS
# A skew is a delay on the slower nets alone, so the other bits of the word
# keep their zero-delay arrival.

# Write bit and low address bits 2 ns behind the region bits, slave to bank
FABRIC_SKEW = (
    [Late("req_write_late", "", "req_write", 2.0),
     Late("req_addr_low_late", "[9:0]", "req_addr[9:0]", 2.0)],
    [Reroute("u_regs", "req_write", "req_write", "req_write_late"),
     Reroute("u_regs", "req_addr", "req_addr", "{req_addr[13:10], req_addr_low_late}")])

# Request and write enable 2 ns behind address and data at every partition pin
PARTITION_SKEW = (
    [Late("cfg_req_late", "[3:0]", "cfg_req", 2.0),
     Late("cfg_we_late", "", "cfg_we", 2.0)],
    [Reroute(f"u_slice{k}", "cfg_req", f"cfg_req[{k}]", f"cfg_req_late[{k}]") for k in range(4)] +
    [Reroute(f"u_slice{k}", "cfg_we", "cfg_we", "cfg_we_late") for k in range(4)])

# The camera-reset level into its core synchronizer 2 ns behind the receiver's
# reset, which clears the toggles
CAMERA_SKEW = (
    [Late("cam_rst_n_level", "", "cam_rst_n", 2.0)],
    [Reroute("u_cam_level_core", "d", "~cam_rst_n", "~cam_rst_n_level")])

RUNS = [
    Run("fabric", "fabric reset after the execute edge, no skew", [], [], "TRIG_PERIOD reads"),
    Run("fabric_skew", "fabric reset before the execute edge, write and low address late", *FABRIC_SKEW,
        "TRIG_PERIOD reads"),
    Run("partition_skew", "core reset as a gain write reaches partition 1, request late", *PARTITION_SKEW,
        "GAIN[0] of partition 1 reads"),
    Run("camera_overflow", "camera reset after an overflow, level late", *CAMERA_SKEW,
        "STATUS after the camera reset reads"),
    Run("camera_excess", "camera reset after an excess beat, level late", *CAMERA_SKEW,
        "STATUS after the camera reset reads"),
]


def delayed_top(source, target, run):
    text = source.read_text()
    for reroute in run.reroutes:
        block = re.search(rf"^[^\n;]*\b{reroute.instance}\s*\((.*?)^\s*\);", text, re.M | re.S)
        if not block:
            raise CannotRun(f"{source}: instance {reroute.instance} not found")
        pin = re.compile(rf"(\.{reroute.port}\s*\(\s*){re.escape(reroute.connected)}(\s*\))")
        body, count = pin.subn(lambda match: match.group(1) + reroute.replacement + match.group(2),
                               block.group(1))
        if count != 1:
            raise CannotRun(f"{source}: {reroute.instance}.{reroute.port} is not connected to {reroute.connected}")
        text = text[:block.start(1)] + body + text[block.end(1):]

    # The late nets are declared after the port list and driven at the end,
    # where every source net is declared
    header = re.search(r"^module fdc_top\b.*?^\);\n", text, re.M | re.S)
    if not header:
        raise CannotRun(f"{source}: the fdc_top port list was not found")
    declarations = "".join(f"  wire {(net.width + ' ') if net.width else ''}{net.name};\n" for net in run.nets)
    assigns = "".join(f"  assign #{net.delay}ns {net.name} = {net.source};\n" for net in run.nets)
    tail = text.rindex("endmodule")
    text = (text[:header.end()] + "\n  // WIRE DELAYS\n" + declarations + text[header.end():tail] +
            assigns + "\n" + text[tail:])
    target.write_text(f"// Written by tests/crossing/run_crossing.py from {source.name}, with wire delays.\n"
                      "`timescale 1ns / 1ps\n" + text)
    return target


def release_rtl(commit, work):
    # The release's RTL is read from git, so no second worktree is needed
    folder = work / f"rtl_{commit}"
    archive = work / f"rtl_{commit}.tar"
    result = subprocess.run(["git", "-C", str(ROOT), "archive", "-o", str(archive), commit, "rtl"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"git archive {commit} rtl failed: {result.stderr.strip()}")
    folder.mkdir(parents=True, exist_ok=True)
    with tarfile.open(archive) as handle:
        handle.extractall(folder, filter="data")
    return folder


def sources(args, work, run, rtl_root):
    design = json.loads((ROOT / args.design).read_text())
    rtl = [rtl_root / name for name in design["files"]]
    missing = [str(path) for path in rtl if not path.is_file()]
    if missing:
        raise CannotRun(f"{' '.join(missing)} missing")
    top = next(path for path in rtl if path.name == "fdc_top.sv")
    if run.nets:
        copy = delayed_top(top, work / "fdc_top.sv", run)
        rtl = [copy] + [path for path in rtl if path != top]
    files = SRAM_MODELS + [ROOT / "tb" / "fdc_top_cells.sv"] + rtl + [HERE / "crossing_tb.sv"]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise CannotRun(f"{' '.join(missing)} missing")
    return [str(Path(path).resolve()) for path in files]


def simulate(args, work, run, rtl_root):
    work.mkdir(parents=True, exist_ok=True)
    log = work / "sim.log"
    log.unlink(missing_ok=True)
    files = sources(args, work, run, rtl_root)
    (work / "files.f").write_text("\n".join(["+define+FUNCTIONAL", "+period_ns=7.843", f"+case={run.name}"] +
                                            files) + "\n")
    start = time.monotonic()
    status = run_logged(shlex.split(args.simulator) + [str(work / "files.f")], ROOT, log, args.timeout)
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in lines if " ERROR " in line]
    if not verdicts:
        raise CannotRun(f"{run.name} ended with status {status} and no verdict (see {log})")
    passed = verdicts[-1].startswith("BENCH PASS") and status == 0 and not failures
    return passed, failures, verdicts[-1], seconds


def main():
    parser = argparse.ArgumentParser(description="Reset crossings of the top RTL with wire delays")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/fdc_top.json", help="design JSON that lists the RTL")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list given last")
    parser.add_argument("--release", help="run on the RTL of this commit, where every run must fail on its check")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    good = 0
    try:
        rtl_root = release_rtl(args.release, work) if args.release else ROOT
        for run in RUNS:
            passed, failures, verdict, seconds = simulate(args, work / run.name, run, rtl_root)
            print(f"crossing: {run.name} ({run.title}): {verdict}, {seconds:.1f} s")
            for line in failures[:6]:
                print(f"  {line}")
            if args.release:
                caught = not passed and any(run.check in line for line in failures)
                print(f"  {'fails on' if caught else 'NOT caught by'} '{run.check}'")
                good += caught
            else:
                good += passed
    except CannotRun as error:
        print(f"crossing: cannot run: {error}")
        return 2
    print(f"crossing: {good} of {len(RUNS)} runs " + ("fail as they must" if args.release else "pass"))
    return 0 if good == len(RUNS) else 1


if __name__ == "__main__":
    sys.exit(main())
