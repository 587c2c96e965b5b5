#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLACEMENT_ITEMS = ["macros_in_die", "macro_overlap", "placement", "setup_slack", "hold_slack"]
KEY = re.compile(r"^[\w*./-]+(?::[\w*./-]+){0,2}$")
# Sign-off scales the capacitance of one nominal extraction for its slow
# (maximum RC) and fast (minimum RC) corners in the SPEF's C_UNIT line.
CORNER_SCALES = {"slow": "1.12", "fast": "0.88"}
NOMINAL_UNIT = re.compile(r"^\*C_UNIT 1 PF$", re.M)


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


def scale_spef(nominal, corner, folder):
    scaled = folder / f"{corner}.spef"
    with nominal.open() as source:
        head = source.read(4096)
        if len(NOMINAL_UNIT.findall(head)) != 1:
            return None
        with scaled.open("w") as target:
            target.write(NOMINAL_UNIT.sub(f"*C_UNIT {CORNER_SCALES[corner]} PF", head))
            shutil.copyfileobj(source, target, 1 << 20)
    return scaled


def run_session(args, gate, stage, threads, **settings):
    environment = dict(os.environ)
    environment.update({
        "GATE_STAGE": stage,
        "DEF_IN": str(args.deff),
        "SDC_IN": str(args.sdc),
        "LEF_FILES": " ".join(args.lef),
        "TREE_BUILT": "1" if args.tree_built else "0",
        "ROUTED": "1" if args.routed else "0",
        **settings,
    })
    command = [args.router, "-no_init", "-exit", "-threads", str(threads), str(HERE / "flow_gate.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        gate.record(False, f"router/{stage}", f"no result within {args.timeout} s")
        return None, ""
    log = result.stdout + result.stderr
    if result.returncode != 0:
        last = [line for line in log.splitlines() if line.strip()][-1:] or ["no output"]
        gate.record(False, f"router/{stage}", f"exit {result.returncode}: {last[0]}")
    findings = {}
    for line in result.stdout.splitlines():
        if line.startswith("GATE "):
            fields = line.split(None, 3)
            if len(fields) < 3:
                gate.record(False, f"router/{stage}", f"unparsed line: {line}")
                continue
            findings[fields[1]] = (fields[2], fields[3] if len(fields) > 3 else "")
    return findings, log


def extract(args, gate, findings):
    """The slow and fast SPEFs from the layout session's nominal one, or None."""
    nominal = args.work / "nominal.spef"
    verdict, detail = findings.pop("extraction", ("bad", "no extraction was reported"))
    if verdict != "ok" or not nominal.is_file():
        gate.record(False, "extraction", f"{detail}, and {nominal} is missing" if verdict == "ok" else detail)
        return None
    spefs = {corner: scale_spef(nominal, corner, args.work) for corner in CORNER_SCALES}
    if None in spefs.values():
        gate.record(False, "extraction", f"{nominal} has no '*C_UNIT 1 PF' line to scale")
        return None
    gate.record(True, "extraction", f"{detail}, scaled by {CORNER_SCALES}")
    return spefs


def run_router(args, gate):
    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / "nominal.spef").unlink(missing_ok=True)
    logs = []
    try:
        findings, log = run_session(args, gate, "layout", args.threads, RCX_RULES=str(args.rcx_rules),
                                    SPEF_OUT=str(args.work / "nominal.spef"))
        logs.append(("layout", log))
        if findings is None:
            return None
        spefs = {}
        if args.routed:
            spefs = extract(args, gate, findings)
            if spefs is None:
                return findings

        # CORNERS
        libraries = {"slow": args.slow_lib, "fast": args.fast_lib}
        share = max(1, args.threads // len(libraries))
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(libraries)) as pool:
            runs = {corner: pool.submit(run_session, args, gate, corner, share, CORNER=corner,
                                        LIB_FILES=" ".join(libraries[corner]),
                                        SPEF_IN=str(spefs.get(corner, "")))
                    for corner in libraries}
        for corner, run in runs.items():
            corner_findings, log = run.result()
            logs.append((corner, log))
            findings.update(corner_findings or {})
        return findings
    finally:
        if args.log:
            Path(args.log).write_text("".join(f"==== {stage} session\n{text}\n" for stage, text in logs))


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
    parser.add_argument("--work", type=Path, help="folder for the parasitics, beside the log by default")
    parser.add_argument("--rcx-rules", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules",
                        help="the kit's extraction rules, which sign-off uses")
    args = parser.parse_args()

    if args.work is None:
        args.work = Path(args.log).with_suffix("") if args.log else Path("build/ci_checks") / args.level
    gate = Gate(args.level)
    gate.note("layout", f"{args.deff} ({'routed' if args.routed else 'not routed yet, so routing is not judged'})")

    inputs = [args.deff, args.sdc, *map(Path, args.lef + args.slow_lib + args.fast_lib)]
    if args.routed:
        inputs.append(args.rcx_rules)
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
