#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SESSIONS = [
    ("func", "slow_1p08V_125C", "max min"),
    ("func", "fast_1p32V_m40C", "min"),
    ("shift", "slow_1p08V_125C", "max min"),
    ("shift", "fast_1p32V_m40C", "min"),
]
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
# The kit's SRAM views have no fast corner at -40 C, so the fast sessions take the one at -55 C.
SRAM_CORNER = {"slow_1p08V_125C": "slow_1p08V_125C", "fast_1p32V_m40C": "fast_1p32V_m55C"}
CHECKS = {"max": "setup", "min": "hold"}


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<44} {text}")
        return ok


# Where a buffer was put before an output port, the netlist writer keeps the inner net under the
# port's name and joins the port to the buffer's net with an assign. Read as Verilog, that assign
# shorts the two nets, so the inner net is renamed in copies of the top's netlist and SPEF files.
def split_port_nets(netlist, spef_files, out_dir):
    text = netlist.read_text()
    assigned = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    renames = {}
    for port, _ in assigned:
        match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", port)
        if not match:
            raise ValueError(f"unexpected assign to {port} in {netlist}")
        renames[port] = f"{match[1]}_inner_{match[2]}"

    lines, declared = [], False
    for line in text.splitlines(keepends=True):
        if not re.match(r"\s*(assign|input|output|inout)\b", line):
            for port, inner in renames.items():
                line = re.sub(r"(?<![\w\\.])" + re.escape(port) + r"(?![\w\[])", inner, line)
        lines.append(line)
        if renames and not declared and re.match(r"\s*output\b", line):
            lines.extend(f" wire {inner};\n" for inner in renames.values())
            declared = True

    out_dir.mkdir(parents=True, exist_ok=True)
    top_copy = out_dir / "fdc_top.v"
    top_copy.write_text("".join(lines))

    copies = {}
    for corner, spef in spef_files.items():
        copy = out_dir / f"fdc_top_{corner}.spef"
        with open(spef) as source, open(copy, "w") as target:
            in_map = False
            for line in source:
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*") and not re.match(r"\*\d+\s", line):
                    in_map = False
                if in_map:
                    parts = line.split()
                    if len(parts) == 2 and parts[1] in renames:
                        line = f"{parts[0]} {renames[parts[1]]}\n"
                target.write(line)
        copies[corner] = copy
    return top_copy, copies, renames


def run_session(arguments, mode, corner, sides, netlists, spefs):
    name = f"{mode}_{corner}"
    result = arguments.out / f"{name}.tsv"
    log = arguments.out / f"{name}.log"
    result.unlink(missing_ok=True)
    libraries = [arguments.lib_dir / f"sg13g2_stdcell_{corner}.lib"]
    libraries += [arguments.sram_dir / f"{sram}_{SRAM_CORNER[corner]}.lib" for sram in SRAMS]
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SIDES=sides,
                       FLAT_TOP_NETLIST=str(netlists[0]), FLAT_SLICE_NETLIST=str(netlists[1]),
                       FLAT_TOP_SPEF=str(spefs[0][corner]),
                       FLAT_SLICE_SPEFS=" ".join(str(spefs[1][(instance, corner)]) for instance in arguments.instances),
                       FLAT_INSTANCES=" ".join(arguments.instances),
                       FLAT_LIBS=" ".join(str(library) for library in libraries),
                       FLAT_SDC=str(arguments.constraints / f"fdc_top_{mode}.sdc"),
                       FLAT_RESULT=str(result),
                       FLAT_PERIODS=" ".join(arguments.period))
    command = [*arguments.sta.split(), "-no_splash", "-threads", "1", "-exit", str(arguments.script)]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
        except OSError as error:
            code = f"could not start: {error}"
    return name, code, time.monotonic() - start, result, log


def read_result(path):
    items, groups, pairs, levels, paths = [], [], [], {}, []
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[0] == "item":
                items.append(row[1:])
            elif row[0] == "group":
                groups.append(row[1:])
            elif row[0] == "pair":
                pairs.append(row[1:])
            elif row[0] == "level":
                levels[(row[1], row[2])] = (float(row[3]), row[4])
            elif row[0] == "place":
                levels[(row[1], f"to {row[2]}")] = (float(row[3]), row[4])
            elif row[0] == "path":
                paths.append(row[2:])
    return items, groups, pairs, levels, paths


def level(name):
    return "partition" if re.match(r"u_slice\d+/", name) else "top"


def own_run_slack(path, inside=False):
    """{(check, levels): (worst slack in ns, endpoint)} from a level's own sta.tsv.

    With inside, the file is the partition's, and only its paths from register to register count.
    """
    worst = {}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[0] != "slack":
                continue
            check, slack, endpoint, startpoint = CHECKS[row[1]], float(row[4]), row[5], row[6]
            if inside:
                if "/" not in endpoint or "/" not in startpoint:
                    continue
                key = (check, "partition>partition")
            else:
                key = (check, f"{level(startpoint)}>{level(endpoint)}")
            for entry in (key, (check, "all")):
                if entry not in worst or slack < worst[entry][0]:
                    worst[entry] = (slack, endpoint)
    return worst


def endpoint_slack(path):
    """{(check, endpoint): worst slack in ns} from a session's ends.tsv."""
    worst = {}
    with open(path) as stream:
        for check, endpoint, slack in csv.reader(stream, delimiter="\t"):
            worst[(check, endpoint)] = min(float(slack), worst.get((check, endpoint), float("inf")))
    return worst


def worst_slack(groups, levels, name, into):
    """Adds a session's worst slack by (session, check, levels crossed) to into."""
    for (check, levels_crossed), entry in levels.items():
        into[(name, check, levels_crossed)] = entry
    for check, group, slack, endpoint in groups:
        into.setdefault((name, check, "all"), (float(slack), endpoint))
        if float(slack) < into[(name, check, "all")][0]:
            into[(name, check, "all")] = (float(slack), endpoint)


def main():
    parser = argparse.ArgumentParser(description="flat timing of fdc_top with its fdc_slice copies")
    parser.add_argument("--top-dir", type=Path, required=True, help="the top's sign-off output folder")
    parser.add_argument("--slice-dir", type=Path, required=True, help="the partition's sign-off output folder")
    parser.add_argument("--instances", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--sram-dir", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--script", type=Path, default=Path(__file__).with_suffix(".tcl"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--period", nargs=2, action="append", default=[], metavar=("CLOCK", "NS"),
                        help="a tighter period for a clock, for a run on a bad input")
    parser.add_argument("--only", nargs="+", help="sessions to run, as MODE_CORNER")
    parser.add_argument("--instance-spef", metavar="PATTERN",
                        help="a partition SPEF per instance, read in place of the sign-off one; "
                             "the path names {instance} and {corner}")
    parser.add_argument("--top-spef", metavar="PATTERN",
                        help="a SPEF of the top, read in place of the sign-off one; the path names {corner}")
    parser.add_argument("--against", type=Path, metavar="DIR", help="an earlier run's --out, to compare slack with")
    arguments = parser.parse_args()
    if arguments.instance_spef and not {"{instance}", "{corner}"} <= set(re.findall(r"{\w+}", arguments.instance_spef)):
        parser.error("--instance-spef must name {instance} and {corner}")
    if arguments.top_spef and "{corner}" not in arguments.top_spef:
        parser.error("--top-spef must name {corner}")
    arguments.period = [word for pair in arguments.period for word in pair]
    arguments.out.mkdir(parents=True, exist_ok=True)
    tally = Tally()

    sessions = [entry for entry in SESSIONS if not arguments.only or f"{entry[0]}_{entry[1]}" in arguments.only]
    corners = sorted({corner for _, corner, _ in sessions})
    top_netlist = arguments.top_dir / "layout" / "final.v"
    slice_netlist = arguments.slice_dir / "layout" / "final.v"
    top_spefs = {corner: arguments.top_dir / "parasitics" / f"{corner}.spef" for corner in corners}
    if arguments.top_spef:
        top_spefs = {corner: Path(arguments.top_spef.format(corner=corner)) for corner in corners}
    slice_spefs = {(instance, corner): arguments.slice_dir / "parasitics" / f"{corner}.spef"
                   for instance in arguments.instances for corner in corners}
    if arguments.instance_spef:
        slice_spefs = {(instance, corner): Path(arguments.instance_spef.format(instance=instance, corner=corner))
                       for instance, corner in slice_spefs}

    # INPUTS
    missing = [path for path in dict.fromkeys([top_netlist, slice_netlist, *top_spefs.values(), *slice_spefs.values()])
               if not path.is_file() or path.stat().st_size == 0]
    for path in missing:
        tally.judge(f"input/{path.name}", False, f"missing or empty: {path}")
    if missing or not sessions:
        if not sessions:
            tally.judge("sessions", False, f"no session matches {arguments.only}")
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1

    try:
        top_copy, top_spef_copies, renames = split_port_nets(top_netlist, top_spefs, arguments.out / "inputs")
    except (OSError, ValueError) as error:
        tally.judge("inputs/split", False, str(error))
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    if renames:
        print(f"note: inner nets renamed in the top netlist copy: {', '.join(renames)}")
    print(f"note: constraints {arguments.constraints}/fdc_top_MODE.sdc")
    for corner in corners:
        print(f"note: parasitics at {corner} from {top_spefs[corner]} and "
              f"{' '.join(sorted({str(slice_spefs[(instance, corner)]) for instance in arguments.instances}))}")

    # SESSIONS
    netlists = (top_copy, slice_netlist)
    spefs = (top_spef_copies, slice_spefs)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        runs = [pool.submit(run_session, arguments, mode, corner, sides, netlists, spefs)
                for mode, corner, sides in sessions]
        outcomes = [run.result() for run in runs]

    flat = {}
    for name, code, seconds, result, log in outcomes:
        print(f"\n{name} ({seconds:.0f} s, log {log})")
        if not result.is_file():
            tally.judge(f"{name}/run", False, f"no results; the session ended with {code}")
            continue
        items, groups, pairs, levels, paths = read_result(result)
        for word, item, text in items:
            tally.judge(f"{name}/{item}", word == "PASS", text)
        if code != 0 and not any(word == "FAIL" for word, _, _ in items):
            tally.judge(f"{name}/run", False, f"the session ended with {code}")
        if not any(item == "annotation" for _, item, _ in items):
            tally.judge(f"{name}/run", False, "the session stopped before its timing")
        for check, pair, slack, endpoint in pairs:
            print(f"      {name}/{check}/clocks/{pair:<28} {float(slack):.3f} ns at {endpoint}")
        if paths:
            print(f"      worst hold paths, clock arrival at launch and capture in ns (details in {result.with_suffix('.hold_paths.rpt')})")
        for rank, slack, role, launch, capture, clocks, start, start_level, end, end_level in paths:
            print(f"      {rank:>2} {float(slack):7.3f} {role:<8} {launch:>6} {float(capture):6.3f}  "
                  f"{start} ({start_level}) > {end} ({end_level}), {clocks}")
        worst_slack(groups, levels, name, flat)

    # COMPARISON WITH THE OWN RUNS
    # The top's own run times the partitions by their Liberty view, so its paths into and out of a
    # partition end and start at the partition pins. Paths inside a partition are compared with the
    # partition's own run.
    own = {}
    for mode, corner, _ in sessions:
        name = f"{mode}_{corner}"
        for level_name, folder, inside in (("fdc_top", arguments.top_dir, False), ("fdc_slice", arguments.slice_dir, True)):
            own_file = folder / "timing" / mode / corner / "sta.tsv"
            if not tally.judge(f"{name}/compare/{level_name}", own_file.is_file(), f"own run {own_file}"):
                continue
            for (check, crossed), entry in own_run_slack(own_file, inside).items():
                if not (inside and crossed == "all"):
                    own[(name, check, crossed)] = entry

    print("\nworst slack in ns, flat against the levels' own runs")
    print(f"{'session':<24} {'check':<6} {'from>to':<20} {'flat':>8} {'own run':>8} {'flat - own':>10}")
    for mode, corner, sides in sessions:
        name = f"{mode}_{corner}"
        for side in sides.split():
            check = CHECKS[side]
            for crossed in ("all", "top>top", "top>partition", "partition>top", "partition>partition"):
                ours, theirs = flat.get((name, check, crossed)), own.get((name, check, crossed))
                flat_text = "-" if ours is None else f"{ours[0]:.3f}"
                own_text = "-" if theirs is None else f"{theirs[0]:.3f}"
                difference = "" if ours is None or theirs is None else f"{ours[0] - theirs[0]:.3f}"
                print(f"{name:<24} {check:<6} {crossed:<20} {flat_text:>8} {own_text:>8} {difference:>10}")

    # COMPARISON WITH AN EARLIER RUN
    if arguments.against:
        earlier = {}
        for mode, corner, _ in sessions:
            name = f"{mode}_{corner}"
            result = arguments.against / f"{name}.tsv"
            if tally.judge(f"{name}/against", result.is_file(), f"earlier run {result}"):
                _, groups, _, levels, _ = read_result(result)
                worst_slack(groups, levels, name, earlier)
        print(f"\nworst slack in ns, {arguments.out} against {arguments.against}")
        print(f"{'session':<24} {'check':<6} {'from>to':<20} {arguments.against.name[:10]:>10} "
              f"{arguments.out.name[:10]:>10} {'difference':>10}")
        unmatched = []
        for mode, corner, sides in sessions:
            name = f"{mode}_{corner}"
            for side in sides.split():
                check = CHECKS[side]
                for crossed in ("all", "top>top", "top>partition", "partition>top", "partition>partition",
                                "to top", *[f"to {instance}" for instance in arguments.instances]):
                    ours, theirs = flat.get((name, check, crossed)), earlier.get((name, check, crossed))
                    if crossed == "all" and (ours is None or theirs is None):
                        unmatched.append(f"{name}/{check}")
                    flat_text = "-" if ours is None else f"{ours[0]:.3f}"
                    earlier_text = "-" if theirs is None else f"{theirs[0]:.3f}"
                    difference = "" if ours is None or theirs is None else f"{ours[0] - theirs[0]:.3f}"
                    print(f"{name:<24} {check:<6} {crossed:<20} {earlier_text:>10} {flat_text:>10} {difference:>10}")
        tally.judge("against/slack", not unmatched, f"no worst slack in one of the runs: {' '.join(unmatched)}"
                    if unmatched else "worst slack of each session and check in both runs")

        # LOSS BY ENDPOINT
        print("\nlargest loss of slack at one endpoint")
        for mode, corner, sides in sessions:
            name = f"{mode}_{corner}"
            files = [folder / f"{name}.ends.tsv" for folder in (arguments.against, arguments.out)]
            missing = [str(path) for path in files if not path.is_file()]
            if missing:
                tally.judge(f"{name}/endpoints", False, f"missing: {' '.join(missing)}")
                continue
            before, after = (endpoint_slack(path) for path in files)
            tally.judge(f"{name}/endpoints", before.keys() == after.keys(),
                        f"{len(after)} endpoint checks, {len(before.keys() ^ after.keys())} in one run only")
            for side in sides.split():
                check = CHECKS[side]
                losses = sorted((before[key] - after[key], key[1]) for key in before.keys() & after.keys()
                                if key[0] == check)
                if losses:
                    loss, endpoint = losses[-1]
                    print(f"{name:<24} {check:<6} {loss:.3f} ns at {endpoint} "
                          f"({before[(check, endpoint)]:.3f} to {after[(check, endpoint)]:.3f} ns)")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
