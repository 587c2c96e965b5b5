#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sdc_plain import faults_of  # noqa: E402


class Unreadable(Exception):
    pass


def constraint_file(directory, level, mode, corner):
    for name in ("%s_%s_%s.sdc" % (level, mode, corner), "%s_%s.sdc" % (level, mode)):
        path = os.path.join(directory, name)
        if os.path.isfile(path):
            return path
    return None


def clock_periods(path):
    """{source port: period in ns} of the clocks that the file creates on a port, and the
    create_clock lines that give no number or no port."""
    periods = {}
    unread = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("create_clock"):
                continue
            period = re.search(r"\s-period\s+([\d.]+)(?:\s|$)", line)
            port = re.search(r"\[get_ports\s+\{?([^}\]\s]+)\}?\]", line)
            if not period or not port:
                unread.append(line.strip())
                continue
            periods[port.group(1)] = float(period.group(1))
    return periods, unread


def tcl_word(text):
    return "{%s}" % text


def write_session(path, level, netlist, libraries, spef, sdc):
    lines = ["read_liberty %s" % tcl_word(os.path.abspath(library)) for library in libraries]
    lines += ["read_verilog %s" % tcl_word(os.path.abspath(netlist)),
              "link_design %s" % level,
              "read_spef %s" % tcl_word(os.path.abspath(spef)),
              "read_sdc %s" % tcl_word(os.path.abspath(sdc)),
              # Timer settings, not constraints: sign-off counts these checks into its setup and hold slack
              "set sta_recovery_removal_checks_enabled 1",
              "set sta_gated_clock_checks_enabled 1",
              "report_worst_slack -max -digits 6",
              "report_worst_slack -min -digits 6"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_session(arguments, session, log):
    # The session sees PATH alone, as a chip team's would
    command = ["env", "-i", "PATH=" + os.environ.get("PATH", "/usr/bin:/bin")] + shlex.split(arguments.sta) + [session]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    cwd=os.path.dirname(session))
    except subprocess.TimeoutExpired:
        raise Unreadable("%s timed out after %d s, see %s" % (session, arguments.timeout, log))
    with open(log) as handle:
        text = handle.read()
    found = dict(re.findall(r"^worst slack (max|min) (-?[\d.]+(?:e-?\d+)?)\s*$", text, re.M))
    messages = [line for line in re.findall(r"^(?:Error|Warning).*$", text, re.M) if ".sdc" in line]
    if result.returncode != 0 or set(found) != {"max", "min"}:
        # A session stopped by the constraints is their fault, any other stop is the check's
        if messages:
            return None, messages
        raise Unreadable("%s failed (exit %d) or printed no worst slack, see %s" % (session, result.returncode, log))
    return {side: float(value) for side, value in found.items()}, messages


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off constraints in a plain OpenSTA session and "
                                                 "compare the worst slack with the sign-off run's report.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the hand-off constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--period-mode", default="func",
                        help="the mode whose clock periods the report's period figures give")
    parser.add_argument("--corner", nargs="+", action="append", required=True,
                        metavar="CORNER FIGURE_NAME SPEF LIBERTY",
                        help="corner, its name in the report's figures, its SPEF and its Liberty files")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--tolerance-ns", type=float, required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one session")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    faults = []
    rows = []
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        figures = report.get("figures", {})
        corners = []
        for entry in arguments.corner:
            if len(entry) < 4:
                raise Unreadable("--corner %s needs a figure name, a SPEF and a Liberty file" % " ".join(entry))
            corners.append((entry[0], entry[1], entry[2], entry[3:]))
        inputs = [arguments.netlist] + [path for _, _, spef, libraries in corners for path in [spef] + libraries]
        for path in inputs:
            if not os.path.isfile(path):
                raise Unreadable("no file %s" % path)
        if not os.path.isdir(arguments.constraints):
            raise Unreadable("no folder %s" % arguments.constraints)
        names = sorted(os.listdir(arguments.constraints))
        if not names:
            faults.append("%s holds no file" % arguments.constraints)

        # PLAIN SDC
        for name in names:
            path = os.path.join(arguments.constraints, name)
            for line, message in faults_of(path):
                faults.append("%s:%d: %s" % (path, line, message))

        # SESSIONS
        os.makedirs(arguments.work, exist_ok=True)
        for mode in arguments.modes:
            for corner, figure_name, spef, libraries in corners:
                sdc = constraint_file(arguments.constraints, arguments.level, mode, corner)
                if sdc is None:
                    faults.append("no constraints for %s %s in %s" % (mode, corner, arguments.constraints))
                    continue

                # The periods tell the grade, so constraints of another grade fail here
                # whether or not their slack happens to come close.
                if mode == arguments.period_mode:
                    periods, unread = clock_periods(sdc)
                    for line in unread:
                        faults.append("%s: no period in ns or no port in: %s" % (os.path.basename(sdc), line))
                    if not periods and not unread:
                        faults.append("%s creates no clock on a port" % os.path.basename(sdc))
                    for port, period in sorted(periods.items()):
                        reported = figures.get("period_%s_ns" % port)
                        if reported is None:
                            faults.append("report.json has no figure period_%s_ns" % port)
                        elif abs(period - reported) > 0.0005:
                            faults.append("period of %s in %s %.6f ns, sign-off %g ns"
                                          % (port, os.path.basename(sdc), period, reported))
                stem = os.path.join(os.path.abspath(arguments.work), "%s_%s_%s" % (arguments.level, mode, corner))
                write_session(stem + ".tcl", arguments.level, arguments.netlist, libraries, spef, sdc)
                slack, messages = run_session(arguments, stem + ".tcl", stem + ".log")
                for message in messages:
                    faults.append("%s %s: %s" % (mode, corner, message))
                if slack is None:
                    faults.append("%s %s: the session stopped on the constraints, see %s.log" % (mode, corner, stem))
                    continue
                for side, kind in (("max", "setup"), ("min", "hold")):
                    name = "%s_slack_%s_%s_ns" % (kind, mode, figure_name)
                    rows.append((mode, corner, kind, slack[side], figures.get(name), name, os.path.basename(sdc)))
    except (OSError, ValueError, Unreadable) as error:
        print("ERROR  %s" % error)
        return 2

    print("%s against sign-off run %s (verdict %s), tolerance %.4f ns"
          % (arguments.level, report.get("name"), report.get("verdict"), arguments.tolerance_ns))
    print("%-6s %-5s %-6s %12s %12s %10s  %s" % ("mode", "corner", "check", "hand-off", "sign-off", "difference",
                                                 "constraints"))
    for mode, corner, kind, mine, reported, name, sdc in rows:
        if reported is None:
            faults.append("report.json has no figure %s" % name)
            print("%-6s %-5s %-6s %+12.6f %12s %10s  %s  FAIL" % (mode, corner, kind, mine, "none", "", sdc))
            continue
        difference = mine - reported
        verdict = "ok"
        if abs(difference) > arguments.tolerance_ns:
            verdict = "FAIL"
            faults.append("%s %s %s slack %+.6f ns, sign-off %+.6f ns" % (mode, corner, kind, mine, reported))
        print("%-6s %-5s %-6s %+12.6f %+12.6f %+10.6f  %s  %s" % (mode, corner, kind, mine, reported, difference,
                                                                  sdc, verdict))
    for fault in faults:
        print("FAIL  " + fault)
    if faults:
        print("SDC CHECK FAIL: %s, %d faults" % (arguments.level, len(faults)))
        return 1
    print("SDC CHECK PASS: %s" % arguments.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
