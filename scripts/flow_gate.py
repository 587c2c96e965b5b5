#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLACEMENT_ITEMS = ["macros_in_die", "macro_overlap", "placement", "setup_slack", "hold_slack"]
KEY = re.compile(r"^[\w*./-]+(?::[\w*./-]+){0,2}$")


class Gate:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def record(self, ok, item, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {self.level}:{item}  {detail}")

    def note(self, item, detail):
        print(f"----  {self.level}:{item}  {detail}")


def read_pending(path, gate):
    """Rows of the open-items file as (key, reason); None if a row is malformed."""
    if not path.exists():
        gate.note("pending", f"{path} does not exist, so no item is open")
        return []
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2 or not KEY.match(fields[0]):
            gate.record(False, "pending", f"{path}:{number} is not a 'KEY  reason' row: {line.strip()}")
            return None
        rows.append((fields[0], fields[1].strip()))
    return rows


def covering_row(rows, level, side):
    for key, reason in rows:
        # The gate's own estimate can be open on its own, under gate-LEVEL-SIDE
        if key == f"gate-{level}-{side}":
            return key, reason
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(level, parts[0]) or parts[1] != "slack":
            continue
        if len(parts) == 2 or parts[2] == "*" or parts[2].startswith(side):
            return key, reason
    return None


def count_drc(path):
    """Violations in the router's DRC report, or None if it does not read as one."""
    text = path.read_text()
    violations = len(re.findall(r"^\s*violation type:", text, re.M | re.I))
    if text.strip() and not violations:
        return None
    return violations


def run_router(args, gate):
    environment = dict(os.environ)
    environment.update({
        "DEF_IN": str(args.deff),
        "SDC_IN": str(args.sdc),
        "LEF_FILES": " ".join(args.lef),
        "SLOW_LIB_FILES": " ".join(args.slow_lib),
        "FAST_LIB_FILES": " ".join(args.fast_lib),
        "TREE_BUILT": "1" if args.tree_built else "0",
        "ROUTED": "1" if args.routed else "0",
    })
    command = [args.router, "-no_init", "-exit", "-threads", str(args.threads), str(HERE / "flow_gate.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        gate.record(False, "router", f"no result within {args.timeout} s")
        return None
    log = result.stdout + result.stderr
    if args.log:
        Path(args.log).write_text(log)
    if result.returncode != 0:
        last = [line for line in log.splitlines() if line.strip()][-1:] or ["no output"]
        gate.record(False, "router", f"exit {result.returncode}: {last[0]}")
    findings = {}
    for line in result.stdout.splitlines():
        if line.startswith("GATE "):
            fields = line.split(None, 3)
            if len(fields) < 3:
                gate.record(False, "router", f"unparsed line: {line}")
                continue
            findings[fields[1]] = (fields[2], fields[3] if len(fields) > 3 else "")
    return findings


def judge_slack(gate, findings, rows, item, side):
    verdict, detail = findings.pop(item)
    try:
        slack = float(verdict)
    except ValueError:
        gate.record(False, item, f"unparsed slack '{verdict}'")
        return
    if slack >= 0:
        gate.record(True, item, f"{slack:.3f} {detail}")
        return
    row = covering_row(rows, gate.level, side)
    if row:
        gate.record(True, item, f"{slack:.3f} {detail}, open under {row[0]} ({row[1]})")
    else:
        gate.record(False, item, f"{slack:.3f} {detail}, and signoff/pending has no "
                    f"{gate.level}:slack or {gate.level}:slack:{side}* row")


def main():
    parser = argparse.ArgumentParser(description="Gate a level's latest layout before sign-off.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="deff", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-lib", nargs="+", required=True)
    parser.add_argument("--fast-lib", nargs="+", required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--router", required=True, help="the router's executable")
    parser.add_argument("--tree-built", action="store_true", help="the DEF is from after the clock tree")
    parser.add_argument("--routed", action="store_true", help="the DEF is detail-routed")
    parser.add_argument("--drc-report", type=Path, help="the router's DRC report, needed with --routed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--log", help="where the router's output goes")
    args = parser.parse_args()

    gate = Gate(args.level)
    gate.note("layout", f"{args.deff} ({'routed' if args.routed else 'not routed yet, so routing is not judged'})")

    inputs = [args.deff, args.sdc, *map(Path, args.lef + args.slow_lib + args.fast_lib)]
    missing = [str(path) if path.name else "(no DEF found)" for path in inputs if not path.is_file()]
    rows = read_pending(args.pending, gate)
    if missing:
        gate.record(False, "inputs", "missing: " + " ".join(missing))
    elif rows is not None:
        findings = run_router(args, gate)
        if findings is not None:
            expected = PLACEMENT_ITEMS + (["unrouted_nets"] if args.routed else [])
            for item in expected:
                if item not in findings:
                    gate.record(False, item, "missing from the router's output")
                elif item.endswith("_slack"):
                    judge_slack(gate, findings, rows, item, item.split("_")[0])
                else:
                    verdict, detail = findings.pop(item)
                    gate.record(verdict == "ok", item, detail)
            supplies = [item for item in findings if item.startswith("power_grid:")]
            if not supplies:
                gate.record(False, "power_grid", "no supply net found in the DEF")
            for item in supplies:
                verdict, detail = findings.pop(item)
                gate.record(verdict == "ok", item, detail)
            for item, (verdict, detail) in findings.items():
                gate.record(False, item, f"unexpected finding: {verdict} {detail}")

    if args.routed:
        if args.drc_report is None or not args.drc_report.exists():
            gate.record(False, "router_drc", f"report {args.drc_report} is missing")
        else:
            violations = count_drc(args.drc_report)
            if violations is None:
                gate.record(False, "router_drc", f"{args.drc_report} lists no violation type, unparsed")
            else:
                gate.record(violations == 0, "router_drc", f"{violations} violations in {args.drc_report}")

    print(f"{gate.passed} passed, {gate.failed} failed")
    return 1 if gate.failed or gate.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
