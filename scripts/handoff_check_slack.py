#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys


class Unreadable(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_corner(arguments, corner, netlist, spef, libraries, log):
    environment = dict(os.environ, LEVEL=arguments.level, NETLIST=netlist, SPEF=spef,
                       SDC_IN=arguments.sdc, LEF_FILES=" ".join(arguments.lef),
                       LIBERTY_FILES=" ".join(libraries))
    command = shlex.split(arguments.timer) + [arguments.script]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    found = dict(re.findall(r"^worst slack (max|min) (-?[\d.]+)", text, re.M))
    if result.returncode != 0 or set(found) != {"max", "min"}:
        raise Unreadable("%s session failed (exit %d) or printed no worst slack, see %s"
                         % (corner, result.returncode, log))
    return {side: float(value) for side, value in found.items()}


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off SPEF against sign-off's slack.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--layout", nargs="+", required=True,
                        help="layout files whose sign-off hashes must equal the files now built")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--slow-libraries", nargs="+", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--fast-libraries", nargs="+", required=True)
    parser.add_argument("--signoff-netlist", required=True, help="netlist of the sign-off run")
    parser.add_argument("--signoff-slow-spef", required=True, help="SPEF of the sign-off run, slow corner")
    parser.add_argument("--signoff-fast-spef", required=True, help="SPEF of the sign-off run, fast corner")
    parser.add_argument("--setup-figure", default="setup_slack_func_slow_1p08V_125C_ns")
    parser.add_argument("--hold-figure", default="hold_slack_func_fast_1p32V_m40C_ns")
    parser.add_argument("--script", default="flow/handoff/handoff_slack.tcl")
    parser.add_argument("--timer", default="openroad -no_init -no_splash -exit -threads 3")
    parser.add_argument("--tolerance-ns", type=float, required=True,
                        help="largest difference from the sign-off run's own parasitics in the same session")
    parser.add_argument("--report-tolerance-ns", type=float, required=True,
                        help="largest difference from the figures of report.json")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        figures = report.get("figures", {})
        for name in (arguments.setup_figure, arguments.hold_figure):
            if name not in figures:
                raise Unreadable("%s has no figure %s" % (arguments.report, name))
        inputs = report.get("inputs", {})
        for path in arguments.layout:
            if path not in inputs:
                raise Unreadable("%s lists no input %s" % (arguments.report, path))
            if inputs[path] != sha256(path):
                raise Unreadable("%s is not the layout of sign-off run %s (sha256 differs): "
                                 "its figures do not apply" % (path, report.get("name")))
        stem = os.path.join(arguments.work, arguments.level)
        slow = run_corner(arguments, "slow", arguments.netlist, arguments.slow_spef,
                          arguments.slow_libraries, stem + "_slow.log")
        fast = run_corner(arguments, "fast", arguments.netlist, arguments.fast_spef,
                          arguments.fast_libraries, stem + "_fast.log")
        signoff_slow = run_corner(arguments, "slow", arguments.signoff_netlist, arguments.signoff_slow_spef,
                                  arguments.slow_libraries, stem + "_signoff_slow.log")
        signoff_fast = run_corner(arguments, "fast", arguments.signoff_netlist, arguments.signoff_fast_spef,
                                  arguments.fast_libraries, stem + "_signoff_fast.log")
    except (OSError, ValueError, Unreadable) as error:
        print("ERROR  %s" % error)
        return 2

    rows = [("setup, slow corner, func", slow["max"], signoff_slow["max"], figures[arguments.setup_figure]),
            ("hold, fast corner, func", fast["min"], signoff_fast["min"], figures[arguments.hold_figure])]
    failures = 0
    print("%s against sign-off run %s (verdict %s): tolerance %.4f ns from the run's own SPEF in the "
          "same session, %.4f ns from report.json" % (arguments.level, report.get("name"), report.get("verdict"),
                                                   arguments.tolerance_ns, arguments.report_tolerance_ns))
    for label, mine, same_session, reported in rows:
        verdict = "ok"
        if abs(mine - same_session) > arguments.tolerance_ns or abs(mine - reported) > arguments.report_tolerance_ns:
            verdict = "FAIL"
            failures += 1
        print("%-26s hand-off %+.4f ns  sign-off SPEF %+.4f ns (%+.4f)  report.json %+.4f ns (%+.4f)  %s"
              % (label, mine, same_session, mine - same_session, reported, mine - reported, verdict))
    if failures:
        print("SLACK CHECK FAIL: %s" % arguments.level)
        return 1
    print("SLACK CHECK PASS: %s" % arguments.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
