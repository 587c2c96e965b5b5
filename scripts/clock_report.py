#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),  # the kit's SRAM views have no fast corner at -40 C
}
SINK_KINDS = ("register", "sram", "partition")
PIN_KINDS = ("register", "sram", "partition", "gate", "tree", "diode", "other")


class Failure(Exception):
    pass


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<40} {text}", flush=True)
        return ok


def gate_cells(liberty):
    """{cell: (clock pin, enable pin)} of the cells that the Liberty marks as integrated clock gates."""
    text = Path(liberty).read_text()
    found = {}
    starts = [(match.start(), match[1]) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
    for (start, cell), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        body = text[start:end]
        if not re.search(r"^\s*clock_gating_integrated_cell\s*:", body, re.M):
            continue
        pins = {}
        pin_starts = [(match.start(), match[1]) for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M)]
        for (pin_start, pin), (pin_end, _) in zip(pin_starts, pin_starts[1:] + [(len(body), "")]):
            pin_body = body[pin_start:pin_end]
            for role in ("clock", "enable"):
                if re.search(rf"^\s*clock_gate_{role}_pin\s*:\s*\"?true\"?", pin_body, re.M):
                    pins[role] = pin
        if set(pins) != {"clock", "enable"}:
            raise Failure(f"clock gate {cell} in {liberty} has no clock or no enable pin")
        found[cell] = (pins["clock"], pins["enable"])
    return found


def run(command, environment, log, timeout):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "a time-out"
        except OSError as error:
            code = f"no start ({error})"
    return code, time.monotonic() - start


def extract(arguments, corner, spef):
    environment = dict(os.environ, CORNER=corner, DEF_IN=str(arguments.def_file),
                       LEF_FILES=" ".join(str(lef) for lef in arguments.lef), SPEF_OUT=str(spef.resolve()))
    log = spef.with_suffix(".log")
    code, seconds = run([*shlex.split(arguments.extractor), str(arguments.extract_script)],
                        environment, log, arguments.timeout)
    return corner, code, seconds, log


def libraries(arguments, corner):
    library_corner, sram_corner = CORNERS[corner]
    found = [arguments.lib_dir / f"sg13g2_stdcell_{library_corner}.lib"]
    found += [arguments.sram_dir / f"{sram}_{sram_corner}.lib" for sram in arguments.srams]
    if arguments.partition_views:
        found.append(arguments.partition_views / f"{arguments.partition}_{corner}.lib")
    return found


def session(arguments, mode, corner, spef, gates):
    library_corner = CORNERS[corner][0]
    name = f"{mode}_{corner}"
    result = arguments.out / f"{name}.tsv"
    result.unlink(missing_ok=True)
    environment = dict(os.environ,
                       CLOCK_DESIGN=arguments.design, CLOCK_LEVEL=arguments.level, CLOCK_MODE=mode,
                       CLOCK_CORNER=library_corner,
                       CLOCK_LIBS=" ".join(str(library) for library in libraries(arguments, corner)),
                       CLOCK_NETLISTS=" ".join(str(netlist) for netlist in arguments.netlist),
                       CLOCK_SPEF=str(spef),
                       CLOCK_SDC=str(arguments.constraints / f"{arguments.design}_{mode}.sdc"),
                       CLOCK_EXTRA_SDC=" ".join(str(extra) for extra in arguments.extra_sdc),
                       CLOCK_SDC_OUT=str(arguments.out / f"{name}.sdc"),
                       CLOCK_RESULT=str(result),
                       CLOCK_PARTITION=arguments.partition,
                       CLOCK_SRAMS="RM_IHPSG13_*",
                       CLOCK_SRAM_READS=" ".join(word for pair in arguments.sram_read for word in pair),
                       CLOCK_GATE_CELLS=" ".join(f"{cell} {pins[0]} {pins[1]}" for cell, pins in gates.items()))
    log = arguments.out / f"{name}.log"
    code, seconds = run([*shlex.split(arguments.timer), str(arguments.script)], environment, log, arguments.timeout)
    return name, code, seconds, result, log


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"not a number '{text}' in: {line}") from None


def read_session(path):
    """The session's rows, each checked for its field count; any other row is an error."""
    widths = {"session": 4, "clock": 4, "pin": 9, "gate": 15, "timer_skew": 4, "pair_skew": 6, "pairs": 3,
              "sram": 20, "srams": 2, "annotation": 3, "end": 3}
    data = {"clocks": {}, "pins": [], "gates": [], "timer_skew": {}, "pair_skew": {}, "pairs": {}, "srams": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] not in widths or len(fields) != widths[fields[0]]:
            raise Failure(f"unparsed line in {path}: {line}")
        kind = fields[0]
        if kind == "session":
            data["session"] = fields[1:]
        elif kind == "clock":
            data["clocks"][fields[1]] = {"period_ns": number(fields[2], line), "sources": int(fields[3])}
        elif kind == "pin":
            _, pin_kind, pin, cell, clocks, early, late, rise, fall = fields
            if pin_kind not in PIN_KINDS:
                raise Failure(f"unknown pin kind in {path}: {line}")
            data["pins"].append({"kind": pin_kind, "pin": pin, "cell": cell, "clocks": [c for c in clocks.split(",") if c],
                                 "early": number(early, line), "late": number(late, line),
                                 "slew": max(number(rise, line), number(fall, line))})
        elif kind == "gate":
            (_, instance, cell, clocks, early, late, value,
             setup_role, setup, setup_from, setup_capture, hold_role, hold, hold_from, hold_capture) = fields
            data["gates"].append({
                "instance": instance, "cell": cell, "clocks": [c for c in clocks.split(",") if c],
                "clock_early_ns": number(early, line), "clock_late_ns": number(late, line), "enable_value": value,
                "setup_role": setup_role, "setup_slack_ns": None if setup == "-" else number(setup, line),
                "setup_from": setup_from,
                "hold_role": hold_role, "hold_slack_ns": None if hold == "-" else number(hold, line),
                "hold_from": hold_from})
        elif kind == "timer_skew":
            data["timer_skew"].setdefault(fields[1], {})[fields[2]] = number(fields[3], line)
        elif kind == "pair_skew":
            data["pair_skew"].setdefault(fields[1], {})[fields[2]] = {
                "skew_ns": number(fields[3], line), "launch": fields[4], "capture": fields[5]}
        elif kind == "pairs":
            data["pairs"][fields[1]] = int(fields[2])
        elif kind == "sram":
            values = [None if value == "-" else value for value in fields[1:]]
            (instance, port, early, late, outputs, reached, registers, register_min, register_mean, register_max,
             register_early, read_setup, read_setup_end, read_hold, read_hold_end, out_setup, out_setup_end,
             in_hold, in_hold_start) = values

            def value(text):
                return None if text is None else number(text, line)

            data["srams"].append({
                "instance": instance, "port": port, "clock_early_ns": value(early), "clock_late_ns": value(late),
                "outputs": int(outputs), "outputs_reaching_registers": int(reached), "registers": int(registers),
                "register_late_ns": [value(register_min), value(register_mean), value(register_max)],
                "register_early_min_ns": value(register_early),
                "read_setup_ns": value(read_setup), "read_setup_end": read_setup_end,
                "read_hold_ns": value(read_hold), "read_hold_end": read_hold_end,
                "outgoing_setup_ns": value(out_setup), "outgoing_setup_end": out_setup_end,
                "hold_into_ns": value(in_hold), "hold_into_start": in_hold_start})
        elif kind == "srams":
            data["sram_count"] = int(fields[1])
        elif kind == "annotation":
            data["annotation"] = (int(fields[1]), fields[2])
        elif kind == "end":
            data["end"] = (int(fields[1]), int(fields[2]))
    for section in ("session", "sram_count", "annotation", "end"):
        if section not in data:
            raise Failure(f"no {section} row in {path}")
    for section in ("clocks", "pins", "pairs"):
        if not data[section]:
            raise Failure(f"no {section} rows in {path}")
    if data["sram_count"] != len(data["srams"]):
        raise Failure(f"{path} has {len(data['srams'])} SRAM rows, its count row says {data['sram_count']}")
    if data["end"] != (len(data["pins"]), len(data["gates"])):
        raise Failure(f"{path} has {len(data['pins'])} pins and {len(data['gates'])} gates, "
                      f"its end row counts {data['end'][0]} and {data['end'][1]}")
    return data


def slew_limits(sdc_path, clocks):
    """[(limit in ns, scope)] from the constraints as the timer holds them; scope is a clock name,
    '*' for the whole design, or 'pin:NAME' and 'port:NAME'."""
    limits = []
    for line in Path(sdc_path).read_text().splitlines():
        if not line.startswith("set_max_transition"):
            continue
        match = re.fullmatch(r"set_max_transition\s+((?:-\w+\s+)*)([\d.eE+-]+)\s+\[(\w+)\s*(.*?)\]\s*", line)
        if not match:
            raise Failure(f"unparsed slew limit in {sdc_path}: {line}")
        options, value, command, objects = match[1].split(), float(match[2]), match[3], match[4]
        names = re.findall(r"\{([^}]*)\}|(\S+)", objects)
        names = [word for pair in names for part in pair for word in part.split() if part]
        if "-data_path" in options:
            continue
        if command == "current_design":
            limits.append((value, "*"))
        elif command == "get_clocks":
            limits.extend((value, name) for name in names)
        elif command in ("get_pins", "get_ports"):
            limits.extend((value, f"{command[4:-1]}:{name}") for name in names)
        else:
            raise Failure(f"unparsed slew limit in {sdc_path}: {line}")
    return limits


def summarize(data, limits):
    """Per clock: latency, skew, slew and gates, and the pins over a slew limit."""
    clocks = {}
    over = []
    several = [pin["pin"] for pin in data["pins"] if len(pin["clocks"]) > 1 and pin["kind"] in SINK_KINDS + ("gate",)]
    if several:
        raise Failure(f"{len(several)} clock pins are reached by more than one clock, first {several[0]}")
    for clock in data["clocks"]:
        pins = [pin for pin in data["pins"] if clock in pin["clocks"]]
        sinks = [pin for pin in pins if pin["kind"] in SINK_KINDS]
        entry = {"period_ns": data["clocks"][clock]["period_ns"],
                 "sinks": {kind: sum(pin["kind"] == kind for pin in sinks) for kind in SINK_KINDS},
                 "network_pins": len(pins), "other_pins": [pin["pin"] for pin in pins if pin["kind"] == "other"]}
        if sinks:
            middle = [(pin["early"] + pin["late"]) / 2 for pin in sinks if pin["kind"] == "register"]
            late = [pin["late"] for pin in sinks]
            registers = [pin["late"] for pin in sinks if pin["kind"] == "register"]
            entry.update(latency_min_ns=min(late), latency_mean_ns=statistics.fmean(late), latency_max_ns=max(late),
                         skew_ns=max(late) - min(late),
                         register_skew_ns=max(registers) - min(registers) if registers else None,
                         early_min_ns=min(pin["early"] for pin in sinks),
                         mid_mean_register_ns=statistics.fmean(middle) if middle else None,
                         mid_skew_register_ns=max(middle) - min(middle) if middle else None,
                         register_slew_max_ns=max((pin["slew"] for pin in sinks if pin["kind"] == "register"),
                                                  default=None))
            for kind in SINK_KINDS:
                kind_late = [pin["late"] for pin in sinks if pin["kind"] == kind]
                if kind_late:
                    entry[f"{kind}_latency_ns"] = [min(kind_late), statistics.fmean(kind_late), max(kind_late)]
        worst = max(pins, key=lambda pin: pin["slew"], default=None)
        if worst:
            entry.update(slew_max_ns=worst["slew"], slew_pin=worst["pin"], slew_kind=worst["kind"])
        pair = {side: data["pair_skew"].get(side, {}).get(clock) for side in ("max", "min")}
        entry["pair_skew"] = pair
        gates = [gate for gate in data["gates"] if clock in gate["clocks"]]
        entry["gates"] = len(gates)
        for side in ("setup", "hold"):
            slacks = [gate[f"{side}_slack_ns"] for gate in gates if gate[f"{side}_slack_ns"] is not None]
            entry[f"gate_{side}_slack_ns"] = min(slacks) if slacks else None
        clocks[clock] = entry

        for pin in pins:
            name = pin["pin"]
            for value, scope in limits:
                applies = (scope in ("*", clock) or scope == f"pin:{name}" or scope == f"port:{name}")
                if applies and pin["slew"] > value:
                    over.append((clock, name, pin["slew"], value))
    return clocks, over


def main():
    parser = argparse.ArgumentParser(description="clock tree report of one level's final layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", type=Path, nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--sram-dir", type=Path, required=True)
    parser.add_argument("--srams", nargs="+", default=["RM_IHPSG13_1P_512x64_c2_bm_bist",
                                                        "RM_IHPSG13_2P_512x32_c2_bm_bist"])
    parser.add_argument("--partition", default="fdc_slice")
    parser.add_argument("--partition-views", type=Path, help="the partition's timing views, for a top")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--extra-sdc", type=Path, nargs="*", default=[])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sram-read", nargs=2, action="append", default=[], metavar=("INSTANCE", "PORT"),
                        help="an SRAM instance and the letter of its read port, such as u_gain.u_macro A")
    parser.add_argument("--sram-lead", nargs=2, action="append", default=[], metavar=("CORNER", "NS"),
                        help="the least time by which each SRAM read clock must arrive ahead of its earliest "
                             "read register in func mode at the corner")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=list(CORNERS))
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit -threads 1")
    parser.add_argument("--extractor", default="openroad -no_init -no_splash -exit -threads 1")
    parser.add_argument("--script", type=Path, default=Path(__file__).with_suffix(".tcl"))
    parser.add_argument("--extract-script", type=Path, default=Path("flow/common/extract_def.tcl"))
    parser.add_argument("--signoff", type=Path, help="the level's sign-off folder, for the comparison")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", default="", help="the command and revision, for the table's first line")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    tally = Tally()
    start = time.monotonic()

    # INPUTS
    needed = [*arguments.netlist, arguments.def_file, *arguments.lef, arguments.script, arguments.extract_script,
              *arguments.extra_sdc, *[arguments.constraints / f"{arguments.design}_{mode}.sdc" for mode in arguments.modes]]
    needed += [library for corner in arguments.corners for library in libraries(arguments, corner)]
    missing = [path for path in needed if not path.exists() or (path.is_file() and path.stat().st_size == 0)]
    for path in missing:
        tally.judge("input", False, f"missing input: {path}")
    if missing:
        print(f"FAILED: missing input: {missing[0]}")
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    try:
        gates = gate_cells(arguments.lib_dir / f"sg13g2_stdcell_{CORNERS['typ'][0]}.lib")
    except (OSError, Failure) as error:
        tally.judge("liberty/gates", False, str(error))
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    tally.judge("liberty/gates", bool(gates), f"clock gate cells {' '.join(f'{c} ({p[0]}, {p[1]})' for c, p in gates.items())}")

    # The gate count of the netlists, read apart from the timer
    counted = 0
    for netlist in arguments.netlist:
        text = netlist.read_text()
        counted += sum(len(re.findall(rf"^\s*{re.escape(cell)}\s", text, re.M)) for cell in gates)

    # PARASITICS
    spefs = {corner: arguments.out / f"{arguments.design}_{corner}.spef" for corner in arguments.corners}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        extracted = list(pool.map(lambda corner: extract(arguments, corner, spefs[corner]), arguments.corners))
    extract_seconds = max(seconds for _, _, seconds, _ in extracted)
    for corner, code, seconds, log in extracted:
        spef = spefs[corner]
        ok = code == 0 and spef.is_file() and spef.stat().st_size > 0
        tally.judge(f"extract/{corner}", ok, f"{spef.name} in {seconds:.0f} s" if ok else f"ended with {code}, log {log}")
    if tally.failed:
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1

    # SESSIONS
    # One timer session per mode and corner, each with only that corner's libraries
    cases = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(lambda case: session(arguments, *case, spefs[case[1]], gates), cases))

    sessions, pins = {}, {}
    for (mode, corner), (name, code, seconds, result, log) in zip(cases, outcomes):
        errors = [line for line in log.read_text().splitlines() if line.startswith("Error")] if log else []
        if code != 0 or errors:
            tally.judge(f"{name}/run", False, f"ended with {code}; {errors[0] if errors else ''} log {log}")
            continue
        try:
            data = read_session(result)
        except (OSError, Failure) as error:
            tally.judge(f"{name}/result", False, str(error))
            continue
        tally.judge(f"{name}/run", True, f"{len(data['pins'])} clock network pins in {seconds:.0f} s")
        unannotated, first = data["annotation"]
        tally.judge(f"{name}/parasitics", unannotated == 0,
                    f"{unannotated} clock network drivers without full parasitics {first}".strip())
        tally.judge(f"{name}/gates", len(data["gates"]) == counted,
                    f"{len(data['gates'])} clock gates timed, {counted} in the netlist")
        for side in ("setup", "hold"):
            absent = [gate["instance"] for gate in data["gates"]
                      if gate[f"{side}_slack_ns"] is None and gate["enable_value"] not in ("0", "1")]
            timed = [gate for gate in data["gates"] if gate[f"{side}_slack_ns"] is not None]
            worst = min(timed, key=lambda gate: gate[f"{side}_slack_ns"], default=None)
            roles = sorted({gate[f"{side}_role"] for gate in timed})
            if absent:
                tally.judge(f"{name}/gate_{side}", False, f"{len(absent)} gates without a {side} check on the enable, "
                            f"first {absent[0]}")
            elif worst:
                tally.judge(f"{name}/gate_{side}", worst[f"{side}_slack_ns"] >= 0,
                            f"{len(timed)} enables timed as {'/'.join(roles)}, worst {worst[f'{side}_slack_ns']:.4f} ns "
                            f"at {worst['instance']}")
        try:
            limits = slew_limits(arguments.out / f"{name}.sdc", data["clocks"])
            clocks, over = summarize(data, limits)
        except (OSError, Failure) as error:
            tally.judge(f"{name}/summary", False, str(error))
            continue
        for clock, entry in clocks.items():
            ok = sum(entry["sinks"].values()) > 0
            tally.judge(f"{name}/{clock}/sinks", ok,
                        ", ".join(f"{count} {kind}" for kind, count in entry["sinks"].items()) +
                        (f"; {len(entry['other_pins'])} other clock pins, first {entry['other_pins'][0]}"
                         if entry["other_pins"] else ""))
        if limits:
            tally.judge(f"{name}/slew_limit", not over,
                        f"{len(over)} clock pins over the constraints' slew limit" +
                        (f", first {over[0][1]} at {over[0][2]:.4f} ns (at most {over[0][3]})" if over else ""))
        lead_bounds = {bound_corner: float(bound) for bound_corner, bound in arguments.sram_lead}
        for sram in data["srams"]:
            sram["lead_ns"] = None
            if sram["registers"] == 0:
                tally.judge(f"{name}/sram/{sram['instance']}", False,
                            f"{sram['port']}_DOUT: {sram['outputs']} pins, none feeds a register")
                continue
            sram["lead_ns"] = sram["register_late_ns"][0] - sram["clock_late_ns"]
            tally.judge(f"{name}/sram/{sram['instance']}", True,
                        f"{sram['port']}_CLK {sram['clock_late_ns']:.3f} ns, {sram['registers']} read registers "
                        f"{'/'.join(fmt(value) for value in sram['register_late_ns'])} ns, lead {sram['lead_ns']:+.3f} ns; "
                        f"read setup {fmt(sram['read_setup_ns'])}, outgoing setup {fmt(sram['outgoing_setup_ns'])}, "
                        f"hold into {fmt(sram['hold_into_ns'])} ns")
            if mode == "func" and corner in lead_bounds:
                tally.judge(f"{name}/sram_lead/{sram['instance']}", sram["lead_ns"] >= lead_bounds[corner],
                            f"lead {sram['lead_ns']:+.3f} ns over the earliest read register, at least "
                            f"{lead_bounds[corner]:+.3f} ns")
        pins[name] = data["pins"]
        sessions[name] = {"mode": mode, "corner": CORNERS[corner][0], "seconds": round(seconds, 1),
                          "clocks": clocks, "slew_limits": limits, "srams": data["srams"],
                          "timer_skew_ns": data["timer_skew"], "pairs": data["pairs"], "gates": data["gates"]}

    for bound_corner, _ in arguments.sram_lead:
        if ("func", bound_corner) not in cases:
            tally.judge(f"sram_lead/{bound_corner}", False, "a lead is set for a corner without a func session")

    if len(sessions) != len(cases):
        tally.judge("sessions", False, f"{len(sessions)} of {len(cases)} sessions read")
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1

    # COMPARISON WITH SIGN-OFF
    comparison = []
    if arguments.signoff:
        comparison = compare(arguments.signoff, sessions, pins, gates, tally)

    report = {"level": arguments.level, "design": arguments.design, "run": arguments.run,
              "inputs": {"netlist": [str(path) for path in arguments.netlist], "def": str(arguments.def_file),
                         "partition_views": str(arguments.partition_views) if arguments.partition_views else None},
              "gate_cells": gates, "gates_in_netlist": counted,
              "seconds": {"extraction": round(extract_seconds, 1), "total": round(time.monotonic() - start, 1)},
              "sessions": sessions, "signoff": comparison}
    (arguments.out / "clock_tree.json").write_text(json.dumps(report, indent=1) + "\n")
    (arguments.out / "clock_tree.txt").write_text(tables(report))
    print(f"tables in {arguments.out / 'clock_tree.txt'}, {report['seconds']['total']:.0f} s in all")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


def compare(folder, sessions, pins, gate_pins, tally):
    """Sign-off's figures beside ours, per session: mean register arrival, the largest difference of one
    register's arrival, and the slack at each gate's enable."""
    rows = []
    report_file = folder / "report.json"
    if not tally.judge("signoff/report", report_file.is_file(), str(report_file)):
        return rows
    figures = json.loads(report_file.read_text()).get("figures", {})
    for name, entry in sessions.items():
        facts = folder / "timing" / entry["mode"] / entry["corner"] / "sta.tsv"
        if not tally.judge(f"signoff/{name}", facts.is_file(), str(facts)):
            continue
        arrivals, slacks = {}, {}
        for line in facts.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                arrivals[fields[2]] = float(fields[3])
            elif fields[0] == "slack" and len(fields) >= 6:
                slacks[(fields[2], fields[5])] = min(float(fields[4]), slacks.get((fields[2], fields[5]), float("inf")))
        ours = {pin["pin"]: (pin["early"] + pin["late"]) / 2 for pin in pins[name] if pin["kind"] in SINK_KINDS}
        common = arrivals.keys() & ours.keys()
        gap = max(((abs(ours[pin] - arrivals[pin]), pin) for pin in common), default=(None, None))
        for clock, row in entry["clocks"].items():
            key = f"clock_arrival_{clock}_{entry['mode']}_{entry['corner']}_ns"
            rows.append({"session": name, "clock": clock, "item": "mean register arrival, midway early to late",
                         "signoff": figures.get(key), "ours": row.get("mid_mean_register_ns")})
        rows.append({"session": name, "clock": "*", "item": "sink pins with an arrival in both",
                     "signoff": len(arrivals), "ours": len(common)})
        rows.append({"session": name, "clock": "*", "item": f"largest arrival difference at one pin ({gap[1]})",
                     "signoff": 0.0, "ours": gap[0]})
        for gate in entry["gates"]:
            for side in ("setup", "hold"):
                theirs = slacks.get((side, f"{gate['instance']}/{gate_pins[gate['cell']][1]}"))
                rows.append({"session": name, "clock": ",".join(gate["clocks"]), "item": f"{side} slack {gate['instance']}",
                             "signoff": theirs, "ours": gate[f"{side}_slack_ns"]})
    # Sign-off's level figures: the mean register arrival and the spread of register arrivals
    # (midway early to late) at the slow corner, and the worst register clock pin slew at typical
    figure_sessions = {"clock_latency_ns": ("func_slow", "mid_mean_register_ns", 1),
                       "clock_skew_ns": ("func_slow", "mid_skew_register_ns", 1),
                       "clock_slew_ps": ("func_typ", "register_slew_max_ns", 1000)}
    for key, (name, field, scale) in figure_sessions.items():
        values = [row[field] for row in sessions.get(name, {}).get("clocks", {}).values() if row.get(field) is not None]
        rows.append({"session": name, "clock": "*", "item": key, "signoff": figures.get(key),
                     "ours": max(values) * scale if values else None})
    return rows


def fmt(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def tables(report):
    lines = [f"Generated by scripts/clock_report.py ({report['run']})",
             f"Level {report['level']}: {', '.join(report['inputs']['netlist'])}",
             f"Layout {report['inputs']['def']}" +
             (f", partition views {report['inputs']['partition_views']}" if report["inputs"]["partition_views"] else ""),
             "Times in ns, slew in ps. Latency is the late clock arrival at register, SRAM and partition clock",
             "pins; skew is its spread. Pair skew is the largest capture less launch arrival of a timed register",
             "pair (setup and hold search). Timer skew is the timer's own worst setup skew.", ""]
    header = (f"{'clock':<8} {'mode':<5} {'corner':<16} {'reg':>5} {'sram':>4} {'part':>4} {'lat min':>7} "
              f"{'mean':>6} {'max':>6} {'skew':>6} {'reg skew':>8} {'pair':>6} {'timer':>6} {'slew':>5} "
              f"{'gates':>5} {'g setup':>7} {'g hold':>7}  worst slew pin")
    lines += [header, "-" * len(header)]
    for name, entry in report["sessions"].items():
        for clock, row in entry["clocks"].items():
            pair = max((abs(item["skew_ns"]) for item in row["pair_skew"].values() if item), default=None)
            lines.append(
                f"{clock:<8} {entry['mode']:<5} {entry['corner']:<16} {row['sinks']['register']:>5} "
                f"{row['sinks']['sram']:>4} {row['sinks']['partition']:>4} {fmt(row.get('latency_min_ns')):>7} "
                f"{fmt(row.get('latency_mean_ns')):>6} {fmt(row.get('latency_max_ns')):>6} {fmt(row.get('skew_ns')):>6} "
                f"{fmt(row.get('register_skew_ns')):>8} {fmt(pair):>6} {fmt(entry['timer_skew_ns'].get('setup', {}).get(clock)):>6} "
                f"{fmt(row['slew_max_ns'] * 1000, 0):>5} {row['gates']:>5} {fmt(row['gate_setup_slack_ns']):>7} "
                f"{fmt(row['gate_hold_slack_ns']):>7}  {row['slew_pin']} ({row['slew_kind']})")
    lines.append("")
    lines.append("Latency by kind of sink (late arrival, min/mean/max)")
    header = f"{'clock':<8} {'mode':<5} {'corner':<16} {'register':>20} {'sram':>20} {'partition':>20}"
    lines += [header, "-" * len(header)]
    for name, entry in report["sessions"].items():
        for clock, row in entry["clocks"].items():
            cells = ["/".join(f"{value:.3f}" for value in row[f"{kind}_latency_ns"]) if f"{kind}_latency_ns" in row else "-"
                     for kind in SINK_KINDS]
            lines.append(f"{clock:<8} {entry['mode']:<5} {entry['corner']:<16} " +
                         " ".join(f"{cell:>20}" for cell in cells))
    lines.append("")
    limits = {tuple(limit) for entry in report["sessions"].values() for limit in entry["slew_limits"]}
    lines.append("Slew limits in the constraints: " +
                 (", ".join(f"{value} ns on {scope}" for value, scope in sorted(limits)) if limits else "none"))
    lines.append("")

    if report["signoff"]:
        lines.append("Against sign-off (register clock pins only, arrivals midway between early and late)")
        header = f"{'session':<11} {'clock':<9} {'item':<64} {'sign-off':>9} {'here':>9}"
        lines += [header, "-" * len(header)]
        for row in report["signoff"]:
            if " slack " in row["item"]:
                continue
            lines.append(f"{row['session']:<11} {row['clock']:<9} {row['item'][:64]:<64} {fmt(row['signoff'], 4):>9} "
                         f"{fmt(row['ours'], 4):>9}")
        slacks = [row for row in report["signoff"] if " slack " in row["item"]]
        if slacks:
            gap = max(abs(row["signoff"] - row["ours"]) if None not in (row["signoff"], row["ours"]) else float("inf")
                      for row in slacks)
            lines.append(f"Gate enable slack, {len(slacks)} checks: largest difference to sign-off {fmt(gap, 4)} ns")
        lines.append("")

    srams = [(entry, sram) for entry in report["sessions"].values() for sram in entry["srams"]]
    if srams:
        lines.append("SRAM read clocks: the clock pin's late arrival against the read registers' late arrivals")
        lines.append("(min/mean/max); lead is the earliest register less the SRAM. Worst slack of the read paths,")
        lines.append("of the paths the read registers launch, and of hold into them (from the named start).")
        width = max(len(f"{sram['instance']} {sram['port']}") for _, sram in srams)
        header = (f"{'sram':<{width}} {'mode':<5} {'corner':<16} {'clk':>6} {'regs':>4} {'registers min/mean/max':>22} "
                  f"{'lead':>6} {'read':>6} {'r hold':>6} {'out':>6} {'hold in':>7}  hold into from")
        lines += [header, "-" * len(header)]
        for entry, sram in srams:
            registers = "/".join(fmt(value) for value in sram["register_late_ns"])
            lines.append(f"{sram['instance'] + ' ' + sram['port']:<{width}} {entry['mode']:<5} {entry['corner']:<16} "
                         f"{fmt(sram['clock_late_ns']):>6} {sram['registers']:>4} {registers:>22} "
                         f"{fmt(sram['lead_ns']):>6} {fmt(sram['read_setup_ns']):>6} {fmt(sram['read_hold_ns']):>6} "
                         f"{fmt(sram['outgoing_setup_ns']):>6} {fmt(sram['hold_into_ns']):>7}  {sram['hold_into_start'] or '-'}")
        lines.append("")

    gates = [(name, entry, gate) for name, entry in report["sessions"].items() for gate in entry["gates"]]
    lines.append(f"Clock gates: {report['gates_in_netlist']} in the netlist")
    if gates:
        header = (f"{'gate':<44} {'mode':<5} {'corner':<16} {'clk late':>8} {'setup':>7} {'hold':>7} {'check':<6}  enable from")
        lines += [header, "-" * len(header)]
        for name, entry, gate in gates:
            lines.append(f"{gate['instance']:<44} {entry['mode']:<5} {entry['corner']:<16} {gate['clock_late_ns']:>8.3f} "
                         f"{fmt(gate['setup_slack_ns']):>7} {fmt(gate['hold_slack_ns']):>7} {gate['setup_role']:<6}  "
                         f"{gate['setup_from']}")
    lines.append("")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
