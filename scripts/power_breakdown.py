#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
from power_netlist import Graph, NetlistError, read_liberty, read_verilog  # noqa: E402

ROOT = HERE.parent
TCL = ROOT / "flow" / "power" / "power.tcl"
CATEGORIES = ["clock", "registers", "logic", "sram", "leakage"]
CATEGORY_TITLES = ["Clock network", "Registers", "Logic", "SRAMs", "Leakage"]
TOP_RUNS = ("workload", "idle", "acquisition")
RUNS = {"fdc_slice": ("workload", "idle"), "fdc_top": TOP_RUNS}
RUN_TITLES = {"workload": "workload", "acquisition": "acquisition window", "idle": "idle"}
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
ENABLE_FLOP = re.compile(r"\$_(DFF|SDFF|SDFFC|DFFSR|ALDFF)E_\w*$")
TOP_UNITS = [
    (re.compile(r"u_run_merge\.g_slice\[\d+\]\.u_rle\."), "run-length encoders"),
    (re.compile(r"u_run_merge\.g_slice\[\d+\]\.u_queue\."), "run queues"),
    (re.compile(r"u_run_merge\."), "run merger"),
    (re.compile(r"u_(regs|ahb_slave)\."), "register bank"),
    (re.compile(r"u_sequencer\."), "sequencer"),
    (re.compile(r"u_cam_(rx|fifo)\."), "camera receiver and FIFO"),
    (re.compile(r"u_slicer\."), "slicer"),
    (re.compile(r"u_record_fifo\."), "record FIFO"),
    (re.compile(r"u_(core|slice|cam|ahb)_reset\.|u_(core|cam|ahb)_level_\w+\."), "reset and level synchronizers"),
    (re.compile(r"(u_slice[0-3])$"), None),
]
ANNOTATION = re.compile(r"^(\w+)\s+(\d+)$")
GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%$")
GROUP_SKIP = re.compile(r"^(Group\s+Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)"
                        r"|-+|[\d.]+%\s+[\d.]+%\s+[\d.]+%)$")


class Failed(Exception):
    pass


def need(path, what):
    if not path or not Path(path).is_file():
        raise Failed(f"missing {what}: {path or '(not given)'}")
    return Path(path)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def mw(watts):
    return watts * 1000.0


# TIMER SESSIONS
def run_session(job):
    out = job["out"]
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("annotation.rpt", "groups.rpt", "instances.tsv", "clock_pins.tsv", "pins.tsv"):
        (out / stale).unlink(missing_ok=True)
    environment = dict(os.environ, POWER_LIBERTY=" ".join(str(path) for path in job["liberty"]),
                       POWER_NETLIST=str(job["netlist"]), POWER_DESIGN=job["design"],
                       POWER_SDC=str(job["sdc"]), POWER_SPEF=str(job["spef"]), POWER_SAIF=str(job["saif"]),
                       POWER_SCOPE=job["design"], POWER_OUT=str(out), POWER_QUIET=str(job["quiet"]),
                       POWER_PINS=str(job["listed"]), POWER_COUNTED_CLOCKS=" ".join(job["counted"]))
    log = out / "power.log"
    with open(log, "w") as handle:
        process = subprocess.Popen(shlex.split(job["timer"]) + [str(TCL)], cwd=ROOT, env=environment,
                                   stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=job["timeout"])
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failed(f"{job['name']}: the timer ran past {job['timeout']} s (see {log})")
    text = log.read_text(errors="replace")
    if status != 0 or re.search(r"^Error|\[ERROR", text, re.M):
        raise Failed(f"{job['name']}: the timer ended with status {status} (see {log})")
    return reread_session(job)


def reread_session(job):
    session = read_session(job["name"], job["out"], job["weighed"])
    session.update(name=job["name"], pins=job["pins"], duration=job["duration"], states=job["states"],
                   counted=job["counted"])
    return session


def read_session(name, out, weighed):
    annotation = {}
    path = out / "annotation.rpt"
    if not path.is_file():
        raise Failed(f"{name}: no {path}")
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = ANNOTATION.match(line.strip())
        if not match:
            raise Failed(f"{name}: unparsed line in {path}: '{line}'")
        annotation[match.group(1)] = int(match.group(2))
    if "unannotated" not in annotation:
        raise Failed(f"{name}: {path} has no unannotated count")
    annotated = sum(count for source, count in annotation.items() if source != "unannotated")
    if annotated <= annotation["unannotated"]:
        raise Failed(f"{name}: {annotation['unannotated']} pins have no activity against {annotated} annotated")

    groups = {}
    path = out / "groups.rpt"
    if not path.is_file():
        raise Failed(f"{name}: no {path}")
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or GROUP_SKIP.match(line):
            continue
        match = GROUP_ROW.match(line)
        if not match:
            raise Failed(f"{name}: unparsed line in {path}: '{line}'")
        groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
    if "Total" not in groups:
        raise Failed(f"{name}: {path} has no Total row")

    instances = read_instances(name, out / "instances.tsv")
    clock_pins = read_instances(name, out / "clock_pins.tsv")
    total = sum(sum(values[1:]) for values in instances.values())
    if abs(total - groups["Total"][3]) > 1e-3 * groups["Total"][3] + 1e-9:
        raise Failed(f"{name}: the instances add up to {mw(total):.4f} mW, the report to"
                     f" {mw(groups['Total'][3]):.4f} mW")
    timing = {}
    if weighed:
        path = out / "pins.tsv"
        if not path.is_file():
            raise Failed(f"{name}: no {path}")
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            try:
                instance, pin = fields[0].rsplit("/", 1)
                timing[(instance, pin)] = tuple(float(field) for field in fields[1:4])
            except ValueError:
                raise Failed(f"{name}: unparsed line in {path}: '{line}'")
        if len(timing) != len(weighed):
            raise Failed(f"{name}: {path} has {len(timing)} of {len(weighed)} listed pins")
    return {"annotated": annotated, "unannotated": annotation["unannotated"], "groups": groups,
            "instances": instances, "clock_pins": clock_pins, "timing": timing}


def read_instances(name, path):
    if not path.is_file():
        raise Failed(f"{name}: no {path}")
    instances = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            if len(fields) != 5:
                raise ValueError
            instances[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
        except ValueError:
            raise Failed(f"{name}: unparsed line in {path}: '{line}'")
    if not instances:
        raise Failed(f"{name}: {path} is empty")
    return instances


# STRUCTURE
class Level:
    def __init__(self, name, netlist, cells, clock_ports, units):
        self.name = name
        self.netlist = read_verilog(netlist, name)
        self.graph = Graph(self.netlist, cells)
        self.units = units
        self.kind = {}
        for instance, (cell, _) in self.netlist.instances.items():
            view = cells[cell]
            if cell == "fdc_slice":
                self.kind[instance] = "partition"
            elif cell.startswith("RM_IHPSG13"):
                self.kind[instance] = "sram"
            elif view.clock_gate:
                self.kind[instance] = "gate"
            elif view.sequential:
                self.kind[instance] = "flop"
            else:
                self.kind[instance] = "logic"
        self.trace_clocks(clock_ports)

    def trace_clocks(self, clock_ports):
        # Buffers, inverters and clock gates reached from a clock port make the
        # tree. Each sink remembers its clock and the nearest gate above it.
        self.tree = {}
        self.sinks = {}
        self.gate_of = {}
        self.below = defaultdict(list)
        self.clock_logic = set()
        for port in clock_ports:
            if port not in self.graph.driver:
                raise Failed(f"{self.name}: no clock port {port}")
            stack = [(port, None, None)]
            while stack:
                net, gate, parent = stack.pop()
                for instance, pin in self.graph.loads[net]:
                    if not instance:
                        continue
                    kind = self.kind[instance]
                    view = self.graph.cell(instance)
                    clock_pin = pin.split("[", 1)[0] in view.clock_pins or (kind == "partition" and pin == "clk")
                    if kind in ("flop", "sram", "partition") and clock_pin:
                        self.sinks[instance] = port
                        self.gate_of[instance] = gate
                        if parent:
                            self.below[parent].append(instance)
                        continue
                    if kind == "gate" and clock_pin or kind == "logic" and BUFFER.match(view.name):
                        if instance in self.tree:
                            continue
                        self.tree[instance] = port
                        if parent:
                            self.below[parent].append(instance)
                        for _, output in self.graph.outputs[instance]:
                            stack.append((output, instance if kind == "gate" else gate, instance))
                        continue
                    if self.graph.outputs[instance]:
                        self.clock_logic.add(instance)

    def sinks_below(self, instance):
        found = []
        stack = [instance]
        while stack:
            current = stack.pop()
            for child in self.below[current]:
                if child in self.sinks:
                    found.append(child)
                else:
                    stack.append(child)
        return found

    def unit_by_name(self, instance):
        for pattern, unit in self.units:
            match = pattern.match(instance)
            if match:
                return unit or match.group(1)
        return None

    def cone(self, label, forward):
        """Labels of the registers, SRAMs and partitions that each logic cell reaches."""
        memo = {}
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))

        def visit(instance, path):
            if instance in memo:
                return memo[instance]
            if instance in path:
                return frozenset()
            path.add(instance)
            found = set()
            if forward:
                neighbours = [load for _, net in self.graph.outputs[instance] for load, _ in self.graph.loads[net]]
            else:
                neighbours = [self.graph.driver.get(net, ("", ""))[0] for _, net in self.graph.inputs[instance]]
            for neighbour in neighbours:
                if not neighbour:
                    continue
                if self.kind[neighbour] == "logic" and neighbour not in self.tree:
                    found |= visit(neighbour, path)
                else:
                    value = label(neighbour)
                    if value:
                        found.add(value)
            path.discard(instance)
            memo[instance] = frozenset(found)
            return memo[instance]

        return lambda instance: visit(instance, set())


# POWER SPLIT
def shares(level, session):
    """Each instance's power by category, in watts."""
    clock_pins = session["clock_pins"]
    for instance, (cell, internal, switching, leakage) in session["instances"].items():
        if instance not in level.kind:
            raise Failed(f"{level.name}: the timer reports {instance}, which the netlist does not have")
        kind = level.kind[instance]
        share = dict.fromkeys(CATEGORIES, 0.0)
        share["leakage"] = leakage
        dynamic = internal + switching
        if kind == "gate" or instance in level.tree:
            share["clock"] = dynamic
        elif kind in ("flop", "sram"):
            pin = clock_pins[instance][1]
            share["clock"] = pin
            share["registers" if kind == "flop" else "sram"] = dynamic - pin
        else:
            share["logic"] = dynamic
        yield instance, share


def totals(level, session):
    result = dict.fromkeys(CATEGORIES, 0.0)
    for _, share in shares(level, session):
        for category in CATEGORIES:
            result[category] += share[category]
    return result


def split_level(level, session, label):
    """Returns {owner: {category: watts}} and the power placed by each rule.

    label gives the owner of a register, SRAM, partition, clock gate or named
    cell, or None. A clock tree cell is split over the owners of the sinks
    below it, by count. Any other cell takes the owners that its fan-out
    cone reaches, else those of its fan-in cone, evenly."""
    table = defaultdict(lambda: dict.fromkeys(CATEGORIES, 0.0))
    rules = Counter()
    forward = level.cone(label, True)
    backward = level.cone(label, False)
    for instance, share in shares(level, session):
        owners, rule = None, "unattributed"
        direct = label(instance)
        if direct:
            owners, rule = {direct: 1.0}, "by name or clock"
        elif instance in level.tree:
            counts = Counter(label(sink) for sink in level.sinks_below(instance))
            counts.pop(None, None)
            if counts:
                total = sum(counts.values())
                owners = {owner: count / total for owner, count in counts.items()}
                rule = "clock tree, by the sinks below"
        elif level.kind[instance] == "logic":
            reached, rule = forward(instance), "fan-out cone"
            if not reached:
                reached, rule = backward(instance), "fan-in cone"
            if reached:
                owners = {owner: 1.0 / len(reached) for owner in reached}
                rule += ", one owner" if len(reached) == 1 else ", shared evenly"
            else:
                rule = "unattributed"
        if not owners:
            owners = {None: 1.0}
        rules[rule] += sum(share.values())
        for owner, fraction in owners.items():
            for category in CATEGORIES:
                table[owner][category] += share[category] * fraction
    return table, rules


def domain_label(level):
    def label(instance):
        if instance in level.sinks:
            return level.sinks[instance]
        return level.tree.get(instance)
    return label


def unit_label(level):
    def label(instance):
        return level.unit_by_name(instance)
    return label


# TABLES
def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def figure(value, digits=3):
    if abs(value) < 0.5 * 10 ** -digits:
        value = 0.0
    return f"{value:.{digits}f}"


def category_row(name, values):
    total = sum(values[category] for category in CATEGORIES)
    return [name] + [figure(mw(values[category])) for category in CATEGORIES] + [figure(mw(total))]


def add(*tables):
    result = dict.fromkeys(CATEGORIES, 0.0)
    for table, scale in tables:
        for category in CATEGORIES:
            result[category] += table[category] * scale
    return result


def main():
    parser = argparse.ArgumentParser(description="Power of both levels, split by kind, clock domain and unit")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells and SRAMs")
    parser.add_argument("--partition-liberty", required=True, help="typical timing view of fdc_slice")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-sdc", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--slice-activity", required=True, help="pin SAIF of the partition's workload run")
    parser.add_argument("--slice-idle-activity", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-activity", required=True, help="pin SAIF of the top's workload run")
    parser.add_argument("--top-idle-activity", required=True)
    parser.add_argument("--top-acquisition-activity", required=True,
                        help="pin SAIF of the top's workload run from the first trigger on")
    parser.add_argument("--targets", required=True, help="JSON file of the release's baselines and targets")
    parser.add_argument("--inside", nargs="*", default=[], help="partitions counted in place in the top's runs")
    parser.add_argument("--slice-design", default="designs/fdc_slice.json")
    parser.add_argument("--top-design", default="designs/fdc_top.json")
    parser.add_argument("--slice-report", help="sign-off report.json of the partition, for comparison")
    parser.add_argument("--top-report", help="sign-off report.json of the top, for comparison")
    parser.add_argument("--timer", required=True, help="timer command that takes the Tcl script last")
    parser.add_argument("--second-timer", help="another timer command, run on the workload of each level")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", default="", help="name of the run, for the tables' heading")
    parser.add_argument("--tables-only", action="store_true",
                        help="read the timer's reports of an earlier run in --work instead of running it")
    args = parser.parse_args()
    try:
        report = breakdown(args)
    except (Failed, NetlistError, OSError, KeyError, json.JSONDecodeError) as reason:
        print(f"power_breakdown: FAILED: {reason}")
        return 1
    print(report)
    return 0


def breakdown(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("power_tables.rst", "power.json"):
        (work / stale).unlink(missing_ok=True)

    # INPUTS
    # Activity first, so that a missing run is named before anything else
    activity = {(name, run): need(path, f"{title} activity file") for name, title, run, path in (
        ("fdc_slice", "partition", "workload", args.slice_activity),
        ("fdc_slice", "partition idle", "idle", args.slice_idle_activity),
        ("fdc_top", "top", "workload", args.top_activity),
        ("fdc_top", "top idle", "idle", args.top_idle_activity),
        ("fdc_top", "top acquisition window", "acquisition", args.top_acquisition_activity))}
    targets = json.loads(need(args.targets, "file of targets").read_text())
    liberty = [need(path, "Liberty file") for path in args.liberty]
    partition_liberty = need(args.partition_liberty, "partition timing view")
    inputs = {}
    for name, title, prefix in (("fdc_slice", "partition", "slice"), ("fdc_top", "top", "top")):
        inputs[name] = {"netlist": need(getattr(args, f"{prefix}_netlist"), f"{title} netlist"),
                        "def": need(getattr(args, f"{prefix}_def"), f"{title} layout (DEF)"),
                        "sdc": need(getattr(args, f"{prefix}_sdc"), f"{title} constraints"),
                        "spef": need(getattr(args, f"{prefix}_spef"), f"{title} parasitics"),
                        **{run: path for (level, run), path in activity.items() if level == name},
                        "design": json.loads(need(getattr(args, f"{prefix}_design"), f"{title} design file")
                                             .read_text())}
    window = opening_edge(inputs["fdc_top"]["acquisition"], "trig_line")
    inside = {}
    for run in TOP_RUNS:
        saif = inputs["fdc_top"][run]
        for instance in args.inside:
            inside[(run, instance)] = need(saif.with_name(f"{saif.stem}_{instance}{saif.suffix}"),
                                           f"activity file of {instance} in the top's {run} run")

    # STRUCTURE
    cells = read_liberty(liberty + [partition_liberty])
    levels = {}
    for name, units in (("fdc_slice", []), ("fdc_top", TOP_UNITS)):
        clocks = [clock["port"] for clock in inputs[name]["design"]["clocks"]]
        levels[name] = Level(name, inputs[name]["netlist"], cells, clocks, units)
        check_layout(levels[name], inputs[name]["def"])

    # TIMER SESSIONS
    # One for each run of each level and for each partition counted in place
    jobs = []
    for name in levels:
        for run in RUNS[name]:
            jobs.append(session_job(args, levels[name], inputs[name], run, inputs[name][run],
                                    liberty + ([partition_liberty] if name == "fdc_top" else []),
                                    work / name / run))
    for (run, instance), saif in inside.items():
        jobs.append(session_job(args, levels["fdc_slice"], inputs["fdc_slice"], run, saif, liberty,
                                work / "fdc_top" / f"{run}_{instance}", f"{instance} in the top's {run} run"))
    if args.second_timer:
        for name in levels:
            for run in ("workload", "idle"):
                job = dict(next(job for job in jobs if job["name"] == f"{name} {run}"))
                job.update(name=f"{name} {run}, second timer", timer=args.second_timer,
                           out=work / name / f"{run}_second_timer", weighed=[],
                           listed=work / name / f"{run}_second_timer" / "listed.tsv")
                job["listed"].parent.mkdir(parents=True, exist_ok=True)
                job["listed"].write_text("")
                jobs.append(job)
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(reread_session if args.tables_only else run_session, job): job["name"]
                   for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            sessions[futures[future]] = future.result()
    for name, session in sorted(sessions.items()):
        share = session["annotated"] / (session["annotated"] + session["unannotated"])
        print(f"power_breakdown: {name}: {session['annotated']} pins annotated ({100 * share:.2f}%),"
              f" {mw(session['groups']['Total'][3]):.3f} mW")
        if share < 0.95:
            print(f"power_breakdown: note: {name} has activity on less than 95% of its pins")
        for port, (toggles, expected) in session["counted"].items():
            print(f"power_breakdown: {name}: {port} read from its {toggles} counted toggles"
                  f" ({expected:.0f} at its period)")

    tables, record = write_tables(args, levels, inputs, sessions, targets, window)
    (work / "power_tables.rst").write_text(tables)
    (work / "power.json").write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
    return tables + f"\npower_breakdown: tables in {work / 'power_tables.rst'}, figures in {work / 'power.json'}"


def check_layout(level, def_path):
    # The netlist must be the one of the DEF: every netlist instance but the
    # fill and decap cells is a component of the DEF, of the same cell.
    components = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components.add((words[1].replace("\\", ""), words[2]))
    if not components:
        raise Failed(f"{level.name}: no COMPONENTS in {def_path}")
    netlist = {(name, cell) for name, (cell, connections) in level.netlist.instances.items()}
    missing = [item for item in netlist - components if not item[1].startswith(("sg13g2_fill", "sg13g2_decap"))]
    if missing:
        raise Failed(f"{level.name}: {len(missing)} netlist instances are not in {def_path} (first {missing[0]}):"
                     " the netlist and the layout are from different runs")


def opening_edge(saif, net):
    """Time in ns of the first rising edge of net, at which the run's window was
    checked to open."""
    source = saif.with_name(saif.name + ".json")
    record = json.loads(source.read_text()) if source.is_file() else {}
    if record.get("opens_at_rise") != net or "first_rise_ns" not in record:
        raise Failed(f"{saif} was not counted from the first rising edge of {net}")
    return record["first_rise_ns"]


def check_source(saif, netlist):
    source = saif.with_name(saif.name + ".json")
    if not source.is_file():
        raise Failed(f"{saif} has no record of the netlist it was counted on ({source})")
    record = json.loads(source.read_text())
    if record.get("netlist_sha256") != hashlib.sha256(Path(netlist).read_bytes()).hexdigest():
        raise Failed(f"{saif} was counted on {record.get('netlist')}, not on {netlist}")
    if "sram_states" not in record:
        raise Failed(f"{source} has no SRAM port states: the activity run is older than the breakdown")
    return record["sram_states"]


def session_job(args, level, inputs, run, saif, liberty, out, name=None):
    out.mkdir(parents=True, exist_ok=True)
    states = check_source(saif, inputs["netlist"])
    duration, pins, ports = read_pin_activity(saif, level.name)
    counted = counted_clocks(saif, ports, duration, inputs["design"]["clocks"])
    weighed = weighed_pins(level, pins)
    listed = out / "listed.tsv"
    listed.write_text("".join(f"{instance}/{pin}\n" for instance, pin in weighed))
    quiet = out / "quiet.tsv"
    with open(quiet, "w") as handle:
        for instance, kind in level.kind.items():
            if kind not in ("flop", "sram"):
                continue
            view = level.graph.cell(instance)
            for pin in level.netlist.instances[instance][1]:
                if pin.split("[", 1)[0] in view.clock_pins:
                    continue
                if (instance, pin) not in pins:
                    raise Failed(f"{saif}: no activity for {instance}/{pin}")
                duty = 0.0 if pin.endswith("_MEN") else pins[(instance, pin)][0]
                handle.write(f"{instance}/{pin}\t{duty:.6f}\n")
    return {"name": name or f"{level.name} {run}", "level": level.name, "netlist": inputs["netlist"],
            "design": level.name, "sdc": inputs["sdc"], "spef": inputs["spef"], "saif": saif,
            "liberty": liberty, "quiet": quiet, "out": out, "timer": args.timer, "timeout": args.timeout,
            "pins": pins, "duration": duration, "states": states, "weighed": weighed, "listed": listed,
            "counted": counted}


# COUNTED CLOCKS
# A partition in place runs behind a clock gate of the top, so its clock may
# stop for part of a run or all of it. A clock whose port toggled more than
# 0.1% away from its period's count is read from the count. A free-running
# clock stays within a few edges of it, and the timer keeps its period.
CLOCK_TOLERANCE = 1e-3


def counted_clocks(saif, ports, duration, clocks):
    """{port: (counted toggles, toggles at the clock's period)} of the clocks read from the count."""
    counted = {}
    for clock in clocks:
        port = clock["port"]
        if port not in ports:
            raise Failed(f"{saif}: no activity for clock port {port}")
        toggles = ports[port][1]
        expected = 2 * duration / (1000 * clock["period_ns"])
        if abs(toggles - expected) > CLOCK_TOLERANCE * expected:
            counted[port] = (toggles, expected)
    return counted


def read_pin_activity(saif, scope):
    """Returns the duration, {(instance, pin): (duty, toggles)} and {port: (duty, toggles)} of a SAIF."""
    pins = {}
    ports = {}
    instance = None
    duration = None
    pattern = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)")
    with open(saif) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(DURATION"):
                duration = int(stripped.split()[1].rstrip(")"))
            elif stripped.startswith("(INSTANCE"):
                instance = stripped.split(None, 1)[1]
            elif stripped.startswith("(") and instance:
                match = pattern.match(stripped)
                if match:
                    pin = match.group(1).replace("\\[", "[").replace("\\]", "]")
                    activity = (int(match.group(3)) / duration, int(match.group(4)))
                    if instance == scope:
                        ports[pin] = activity
                    else:
                        pins[(instance, pin)] = activity
    if not pins or not duration:
        raise Failed(f"{saif}: no pin activity")
    return duration, pins, ports


def clock_detail(level, session):
    detail = dict.fromkeys(["tree", "gates", "flop_pins", "sram_pins"], 0.0)
    for instance, (cell, internal, switching, leakage) in session["instances"].items():
        kind = level.kind[instance]
        if kind == "gate":
            detail["gates"] += internal + switching
        elif instance in level.tree:
            detail["tree"] += internal + switching
        elif kind == "flop":
            detail["flop_pins"] += session["clock_pins"][instance][1]
        elif kind == "sram":
            detail["sram_pins"] += session["clock_pins"][instance][1]
    return detail


def gating(level, session):
    """Flops and partitions behind each clock gate, and those on an ungated clock last."""
    rows = []
    clock_pins = session["clock_pins"]
    instances = session["instances"]
    pins = session["pins"]
    behind = defaultdict(list)
    partitions = Counter()
    for instance, kind in level.kind.items():
        if kind == "flop":
            behind[level.gate_of.get(instance)].append(instance)
        elif kind == "partition":
            partitions[level.gate_of.get(instance)] += 1
    for gate in sorted(instance for instance, kind in level.kind.items() if kind == "gate"):
        edges = pins[(gate, "CLK")][1]
        rows.append(gate_row(gate, behind[gate], clock_pins, pins[(gate, "GCLK")][1] / edges if edges else 0.0,
                             mw(sum(sum(instances[cell][1:3]) for cell in tree_below(level, gate))),
                             mw(sum(instances[gate][1:]))))
    rows.append(gate_row(None, behind[None], clock_pins, 1.0, None, None))
    for row in rows:
        row["partitions"] = partitions[row["gate"]]
    return rows


def gate_row(gate, flops, clock_pins, passed, tree, own):
    enabled = [flop for flop in flops if ENABLE_FLOP.search(flop)]
    return {"gate": gate, "flops": len(flops), "enable_flops": len(enabled), "passed": passed,
            "clock_pins_mw": mw(sum(clock_pins[flop][1] for flop in flops)),
            "enable_clock_pins_mw": mw(sum(clock_pins[flop][1] for flop in enabled)),
            "tree_mw": tree, "gate_mw": own}


def tree_below(level, instance):
    found = []
    stack = [instance]
    while stack:
        for child in level.below[stack.pop()]:
            if child in level.tree:
                found.append(child)
                stack.append(child)
    return found


def gating_top(level, session):
    clock_pins = session["clock_pins"]
    flops = defaultdict(list)
    for instance, kind in level.kind.items():
        if kind == "flop":
            flops[level.unit_by_name(instance) or "no unit in the name"].append(instance)
    return {unit: gate_row(unit, members, clock_pins, 1.0, None, None) for unit, members in flops.items()}


# STATE WEIGHTS
# A pin's internal power groups carry a when condition, and at most one group
# has none. The timer weighs each condition with the product of its pins'
# duties and adds the group without a condition on every toggle. The Liberty
# meant that group for the states that no condition covers, so the corrected
# reading gives it what the conditions leave. An SRAM clock pin is weighed by
# the states that the activity run counted at its edges.
SRAM_CLOCK = re.compile(r"[AB]_CLK$")
WHEN_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!*&|+^()])")


def parse_when(text):
    tokens = WHEN_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failed(f"unreadable when condition '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = single()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, single())
        return node

    def single():
        token = take() if peek() else None
        if token == "!":
            return ("not", single())
        if token == "(":
            node = either()
            if take() != ")":
                raise Failed(f"unbalanced when condition '{text}'")
            return node
        if token and re.match(r"[A-Za-z_]", token):
            return ("pin", token)
        raise Failed(f"unreadable when condition '{text}'")

    node = either()
    if position != len(tokens):
        raise Failed(f"unreadable when condition '{text}'")
    return node


def duty_of(node, duties):
    """Probability of a condition with independent pins, as the timer reads it."""
    kind = node[0]
    if kind == "pin":
        return duties(node[1])
    if kind == "not":
        return 1.0 - duty_of(node[1], duties)
    first, second = duty_of(node[1], duties), duty_of(node[2], duties)
    if kind == "and":
        return first * second
    if kind == "or":
        return first + second - first * second
    return first + second - 2 * first * second


def holds(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "not":
        return not holds(node[1], values)
    first, second = holds(node[1], values), holds(node[2], values)
    return {"and": first and second, "or": first or second, "xor": first != second}[kind]


def table_value(table, slew):
    values = table.get("values", [])
    index = table.get("index_1")
    if not index:
        if len(values) != 1:
            raise Failed("an input pin's power table has no index")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise Failed("an input pin's power table is not one-dimensional")
    # Linear between the two nearest points, and past either end
    upper = next((position for position, point in enumerate(index) if point >= slew), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (slew - low) / (high - low) * (values[upper] - values[upper - 1])


def weighed_pins(level, pins):
    """Input pins whose groups the timer weighs wrongly: a group without a
    condition beside conditional ones, or an SRAM clock pin."""
    listed = []
    for instance, (cell, connections) in level.netlist.instances.items():
        view = level.graph.cell(instance)
        for pin in connections:
            groups = [group for group in view.pin_power.get(pin, []) if not group["related_pin"]]
            if view.direction(pin) != "input" or not groups:
                continue
            clock = pin in view.clock_pins
            default = any(group["when"] is None for group in groups)
            conditional = any(group["when"] for group in groups)
            sram_clock = level.kind[instance] == "sram" and SRAM_CLOCK.match(pin)
            if (default and conditional or sram_clock) and (clock or pins.get((instance, pin), (0, 0))[1]):
                listed.append((instance, pin))
    return listed


def pin_readings(level, session, instance, pin, deselect=False):
    """The pin's internal power in watts as the timer reads it and as corrected,
    and the corrected part that falls in deselected SRAM states. With deselect,
    the timer's reading has the selects held off, as in its clock pin pass."""
    view = level.graph.cell(instance)
    slew_rise, slew_fall, density = session["timing"][(instance, pin)]
    pins = session["pins"]

    def duties(name):
        if (instance, name) not in pins:
            raise Failed(f"{instance}/{name}: no activity for a when condition")
        return 0.0 if deselect and name.endswith("_MEN") else pins[(instance, name)][0]

    groups = [group for group in view.pin_power[pin] if not group["related_pin"]]
    energies, weights = [], []
    for group in groups:
        energy = (table_value(group["rise"], slew_rise) + table_value(group["fall"], slew_fall)) / 2
        energies.append(energy * 1e-12 * density)
        weights.append(duty_of(parse_when(group["when"]), duties) if group["when"] else None)
    timer = sum(energy * (1.0 if weight is None else weight) for energy, weight in zip(energies, weights))

    deselected = 0.0
    if level.kind[instance] == "sram" and SRAM_CLOCK.match(pin):
        port = pin[0]
        counts = session["states"].get(instance, {}).get(port)
        if not counts or not sum(counts):
            # A port whose clock never toggled in the window has no state to
            # count, and its clock pin draws nothing
            if counts is not None and (instance, pin) in pins and not pins[(instance, pin)][1]:
                return timer, 0.0, 0.0
            raise Failed(f"{instance}: no counted states of port {port}")
        corrected = 0.0
        for energy, group in zip(energies, groups):
            condition = parse_when(group["when"]) if group["when"] else None
            for state, count in enumerate(counts):
                values = {f"{port}_{name}": bool(state >> (2 - bit) & 1) for bit, name in
                          enumerate(("MEN", "WEN", "REN"))}
                if condition is None or holds(condition, values):
                    corrected += energy * count / sum(counts)
                    if not values[f"{port}_MEN"]:
                        deselected += energy * count / sum(counts)
        return timer, corrected, deselected
    covered = sum(weight for weight in weights if weight is not None)
    rest = max(0.0, 1.0 - covered)
    corrected = sum(energy * (rest if weight is None else weight) for energy, weight in zip(energies, weights))
    return timer, corrected, deselected


def fed_by_sram(level, instance):
    for net in level.netlist.instances[instance][1].values():
        driver = level.graph.driver.get(net, ("", ""))[0]
        if driver and level.kind[driver] == "sram":
            return True
    return False


def corrected_session(level, session):
    """The session with each weighed pin's internal power corrected, and each
    flop's and SRAM's clock pin share with it."""
    instances = dict(session["instances"])
    clock_pins = dict(session["clock_pins"])
    detail = defaultdict(lambda: [0.0, 0.0])
    reread = {"flop": [0.0, 0.0], "sram": [0.0, 0.0]}
    deselected = defaultdict(float)
    for instance, pin in session["timing"]:
        timer, corrected, idle = pin_readings(level, session, instance, pin)
        kind = level.kind[instance]
        view = level.graph.cell(instance)
        clock = pin in view.clock_pins
        if kind == "flop" and clock:
            # The timer reads no activity on an SRAM's outputs, so a flop that
            # captures read data has D at duty 0 there. Its own clock pin
            # figure is kept as the timer's, and the others must match it.
            if not fed_by_sram(level, instance):
                reread["flop"][0] += timer
                reread["flop"][1] += session["clock_pins"][instance][1]
            timer = session["clock_pins"][instance][1]
        group = ("clock pins of " if clock else "other pins of ") + {"flop": "flops", "sram": "SRAMs", "gate":
                                                                      "clock gates"}.get(kind, "logic cells")
        detail[group][0] += timer
        detail[group][1] += corrected
        cell, internal, switching, leakage = instances[instance]
        instances[instance] = (cell, internal - timer + corrected, switching, leakage)
        if kind == "flop" and clock:
            cell, _, switching, leakage = clock_pins[instance]
            clock_pins[instance] = (cell, corrected, switching, leakage)
        elif kind == "sram" and SRAM_CLOCK.match(pin):
            deselected[instance] += idle
            reread["sram"][0] += pin_readings(level, session, instance, pin, deselect=True)[0]
    reread["sram"][1] = sum(session["clock_pins"][instance][1] for instance in deselected)
    for instance, idle in deselected.items():
        cell, _, switching, leakage = clock_pins[instance]
        clock_pins[instance] = (cell, idle, switching, leakage)

    # The Liberty's reading of the clock pins must give the timer's own figure
    # from its clock pin pass, or the correction rests on a misreading
    for kind, (mine, theirs) in reread.items():
        if abs(mine - theirs) > 1e-3 * theirs + 1e-9:
            raise Failed(f"{session['name']}: {kind} clock pins read {mw(mine):.4f} mW from the Liberty, the"
                         f" timer gives {mw(theirs):.4f} mW")
    return dict(session, instances=instances, clock_pins=clock_pins, corrections=dict(detail))


def chip_selects(level, session, fixed, prefix=""):
    rows = []
    pins = session["pins"]
    for instance, kind in sorted(level.kind.items()):
        if kind != "sram":
            continue
        ports = {port: pins[(instance, f"{port}_MEN")][0] for port in ("A", "B")
                 if (instance, f"{port}_MEN") in pins and (instance, f"{port}_CLK") in pins}
        rows.append({"sram": prefix + instance, "cell": level.netlist.instances[instance][0], "ports": ports,
                     "power_mw": mw(sum(session["instances"][instance][1:])),
                     "corrected_mw": mw(sum(fixed["instances"][instance][1:]))})
    return rows


# Figures that a target can name, as (run, part of kind_figures)
TARGET_FIGURES = {"in_place_workload": ("workload", "placed_total"), "in_place_idle": ("idle", "placed_total"),
                  "in_place_acquisition": ("acquisition", "placed_total"),
                  "own_bench_workload": ("workload", "own_bench_total"), "partition_workload": ("workload", "own")}


def release_targets(targets, figures, signoff):
    rows, record = [], []
    for target in targets["rows"]:
        if target["figure"] not in TARGET_FIGURES:
            raise Failed(f"target {target['row']}: unknown figure {target['figure']}")
        run, part = TARGET_FIGURES[target["figure"]]
        corrected = mw(total(figures[("corrected", run)][part]))
        timer = mw(total(figures[("timer", run)][part]))
        theirs = signoff.get(target["signoff"], {}).get("power_mw") if target.get("signoff") else None
        baseline, limit = target.get("baseline_mw"), target.get("target_mw")
        if limit is None:
            result = "no target"
        else:
            result = "pass" if round(corrected, 3) <= limit else "miss"
        rows.append([target["row"], target["part"], figure(corrected), figure(timer),
                     figure(theirs) if theirs is not None else "", figure(baseline) if baseline is not None
                     else "not set", f"{limit:g}" if limit is not None else "not set", result])
        record.append(dict(target, corrected_mw=corrected, timer_mw=timer, signoff_power_mw=theirs, result=result))
    return rows, record


def total(values):
    return sum(values[category] for category in CATEGORIES)


def nonzero(table):
    return {owner: values for owner, values in table.items() if abs(mw(total(values))) >= 0.0005}


def kind_figures(levels, sessions, inside, run):
    """Totals by kind of each level and partition in place for one run."""
    slice_level, top_level = levels["fdc_slice"], levels["fdc_top"]
    own = sessions.get(f"fdc_slice {run}")
    figures = {"own": totals(slice_level, own) if own else None,
               "top": totals(top_level, sessions[f"fdc_top {run}"]),
               "in_place": {instance: totals(slice_level, sessions[f"{instance} in the top's {run} run"])
                            for instance in inside}}
    partitions = [instance for instance, kind in top_level.kind.items() if kind == "partition"]
    figures["complete"] = bool(partitions) and len(figures["in_place"]) == len(partitions)
    figures["partitions"] = len(partitions)
    figures["placed_total"] = add((figures["top"], 1.0), *[(values, 1.0) for values in figures["in_place"].values()])
    figures["own_bench_total"] = add((figures["top"], 1.0), (figures["own"], len(partitions))) if own else None
    return figures


def kind_rows(figures, bench):
    rows = [category_row(f"``fdc_slice``, own {bench} bench", figures["own"])] if figures["own"] else []
    rows.append(category_row("``fdc_top`` cells", figures["top"]))
    rows += [category_row(f"``{instance}`` in place", values) for instance, values in figures["in_place"].items()]
    if figures["complete"]:
        rows.append(category_row("``fdc_top``, partitions in place", figures["placed_total"]))
    if figures["own"]:
        rows.append(category_row(f"``fdc_top``, partitions as {figures['partitions']} x own {bench} bench",
                                 figures["own_bench_total"]))
    return rows


def write_tables(args, levels, inputs, sessions, targets, window):
    slice_level, top_level = levels["fdc_slice"], levels["fdc_top"]
    fixed = {name: session for name, session in sessions.items() if "second timer" not in name}
    for name, session in fixed.items():
        level = top_level if name.startswith("fdc_top") else slice_level
        fixed[name] = corrected_session(level, session)
    own, top = fixed["fdc_slice workload"], fixed["fdc_top workload"]
    partitions = sorted(instance for instance, kind in top_level.kind.items() if kind == "partition")
    record = {"run": args.run, "inputs": {}, "levels": {"fdc_slice": {}, "fdc_top": {}}}
    for name, files in inputs.items():
        record["inputs"][name] = {key: f"{files[key]} (sha256 {digest(files[key])})"
                                  for key in ("netlist", "def", "spef") + TOP_RUNS if key in files}
    signoff = {}
    for name, path in (("fdc_slice", args.slice_report), ("fdc_top", args.top_report)):
        if path and Path(path).is_file():
            signoff[name] = json.loads(Path(path).read_text()).get("figures", {})

    text = [f"Generated by ``scripts/power_breakdown.py`` for {args.run or 'an unnamed run'}. Power in mW at"
            " typ_1p20V_25C in mode func, on parasitics extracted from each final DEF. Tables marked corrected"
            " weigh the flops' clock pins and the SRAM clock pins again from the Liberty (section Caveats of the"
            " record), the others are the timer's.", "", "Inputs:", ""]
    for name, files in record["inputs"].items():
        text += [f"- ``{name}`` {key}: ``{value}``" for key, value in files.items()]
    text.append("")
    header = ["Part"] + CATEGORY_TITLES + ["Total"]

    # LEVELS BY KIND
    figures = {(reading, run): kind_figures(levels, chosen, args.inside, run)
               for reading, chosen in (("timer", sessions), ("corrected", fixed)) for run in TOP_RUNS}
    text.append(rst_table("Power by kind, workload runs, as the timer reads it", header,
                          kind_rows(figures[("timer", "workload")], "workload")))
    text.append(rst_table("Power by kind, workload runs, corrected", header,
                          kind_rows(figures[("corrected", "workload")], "workload")))
    for (reading, run), values in figures.items():
        prefix = "" if reading == "timer" else "corrected_"
        suffix = "" if run == "workload" else f"_{run}"
        if values["own"]:
            record["levels"]["fdc_slice"][f"{prefix}{run}"] = values["own"]
            record["levels"]["fdc_top"][f"{prefix}total_own_bench{suffix}"] = values["own_bench_total"]
        record["levels"]["fdc_top"].update({f"{prefix}{run}_cells": values["top"],
                                            f"{prefix}in_place{suffix}": values["in_place"],
                                            f"{prefix}total_in_place{suffix}": values["placed_total"]})

    # ACQUISITION WINDOW
    duration = sessions["fdc_top acquisition"]["duration"] / 1000
    text.append(f"The acquisition window of the top's workload run opens at the first rising edge of ``trig_line``,"
                f" {window:.3f} ns into the run, and lasts {duration:.3f} ns to its end. The gain tables are"
                " loaded before it.\n")
    record["levels"]["fdc_top"]["acquisition_window_ns"] = {"from": window, "duration": duration}
    text.append(rst_table("Power by kind, acquisition window of the top's workload run, as the timer reads it",
                          header, kind_rows(figures[("timer", "acquisition")], "workload")))
    text.append(rst_table("Power by kind, acquisition window of the top's workload run, corrected", header,
                          kind_rows(figures[("corrected", "acquisition")], "workload")))

    # RELEASE TARGETS
    rows, record["targets"] = release_targets(targets, figures, signoff)
    text.append(rst_table(f"Release {targets['release']} targets, corrected figures against the targets",
                          ["Row", "Part", "Corrected", "Timer", "Sign-off", "Baseline", "Target, at most",
                           "Result"], rows))

    # CORRECTIONS
    rows = []
    parts = [("``fdc_slice``, own bench", ["fdc_slice"]), ("``fdc_top`` cells", ["fdc_top"]),
             ("partitions in place, together", [f"{instance} in the top's" for instance in args.inside])]
    groups = sorted({group for session in fixed.values() for group in session["corrections"]})
    for run in TOP_RUNS:
        for title, names in parts:
            keys = [f"{name} {run}" if name in levels else f"{name} {run} run" for name in names]
            keys = [key for key in keys if key in fixed]
            if not keys:
                continue
            for group in groups:
                timer = sum(fixed[key]["corrections"].get(group, [0.0, 0.0])[0] for key in keys)
                corrected = sum(fixed[key]["corrections"].get(group, [0.0, 0.0])[1] for key in keys)
                if timer or corrected:
                    rows.append([title, RUN_TITLES[run], group, figure(mw(timer)), figure(mw(corrected)),
                                 figure(mw(corrected - timer))])
    text.append(rst_table("Pins weighed again: internal power as the timer reads it and corrected",
                          ["Part", "Run", "Pins", "Timer", "Corrected", "Change"], rows))

    rows = []
    for name, level, timer_session, session in (("``fdc_slice``, own bench", slice_level,
                                                 sessions["fdc_slice workload"], own),
                                                ("``fdc_top`` cells", top_level, sessions["fdc_top workload"], top)):
        for reading, chosen in (("timer", timer_session), ("corrected", session)):
            detail = clock_detail(level, chosen)
            rows.append([f"{name}, {reading}"] + [figure(mw(detail[key])) for key in
                                                   ("tree", "gates", "flop_pins", "sram_pins")]
                        + [figure(mw(sum(detail.values())))])
            key = "clock_detail_mw" if reading == "timer" else "corrected_clock_detail_mw"
            record["levels"][level.name][key] = {item: mw(value) for item, value in detail.items()}
    text.append(rst_table("Clock network in detail, workload runs", ["Part", "Tree buffers and inverters",
                          "Clock gates", "Flop clock pins", "SRAM clock pins", "Clock network"], rows))

    # CLOCK DOMAINS
    in_place = figures[("corrected", "workload")]["in_place"]
    rows = []
    domains, _ = split_level(slice_level, own, domain_label(slice_level))
    rows += [category_row(f"``fdc_slice`` {owner or 'no clock'}", values) for owner, values in
             sorted(nonzero(domains).items(), key=lambda item: str(item[0]))]
    domains, _ = split_level(top_level, top, domain_label(top_level))
    partition_clocks = {top_level.sinks.get(instance) for instance in partitions}
    for values in in_place.values():
        for clock in partition_clocks:
            domains[clock] = add((domains[clock], 1.0), (values, 1.0 / len(partition_clocks)))
    rows += [category_row(f"``fdc_top`` {owner or 'no clock'}", values) for owner, values in
             sorted(nonzero(domains).items(), key=lambda item: str(item[0]))]
    text.append(rst_table("Power by clock domain, workload runs, corrected (top with its partitions in place)",
                          header, rows))
    record["levels"]["fdc_top"]["domains"] = {str(owner): values for owner, values in domains.items()}

    # UNITS
    units, rules = split_level(top_level, top, unit_label(top_level))
    for instance, values in in_place.items():
        units[instance] = add((units[instance], 1.0), (values, 1.0))
    order = [unit for _, unit in TOP_UNITS if unit] + partitions
    rows = [category_row(f"``{unit}``" if unit in partitions else unit, units[unit]) for unit in order if unit in units]
    rows.append(category_row("unattributed", units.get(None, dict.fromkeys(CATEGORIES, 0.0))))
    text.append(rst_table("Top by unit, workload run, partitions in place, corrected", header, rows))
    rows = [[rule, figure(mw(power))] for rule, power in sorted(rules.items(), key=lambda item: -item[1])]
    text.append(rst_table("How the power of the top's cells was placed on units, corrected", ["Rule", "Power"],
                          rows))
    for level in levels.values():
        if level.clock_logic:
            text.append(f"``{level.name}`` has {len(level.clock_logic)} cells on clock nets that are neither"
                        f" buffers, inverters nor clock gates (first ``{sorted(level.clock_logic)[0]}``). Their"
                        " power is placed as logic.\n")
    record["levels"]["fdc_top"]["units"] = {str(unit): values for unit, values in units.items()}
    record["levels"]["fdc_top"]["rules_mw"] = {rule: mw(power) for rule, power in rules.items()}

    # GATING BOUNDS
    flops = gating_top(top_level, top)
    order = [unit for _, unit in TOP_UNITS if unit] + ["no unit in the name"]
    rows = [[unit, str(flops[unit]["flops"]), str(flops[unit]["enable_flops"]), figure(flops[unit]["clock_pins_mw"]),
             figure(flops[unit]["enable_clock_pins_mw"])] for unit in order if unit in flops]
    rows.append(["all", str(sum(row["flops"] for row in flops.values())),
                 str(sum(row["enable_flops"] for row in flops.values())),
                 figure(sum(row["clock_pins_mw"] for row in flops.values())),
                 figure(sum(row["enable_clock_pins_mw"] for row in flops.values()))])
    text.append(rst_table("Top flops with an enable, workload run, corrected clock pins",
                          ["Unit", "Flops", "With an enable", "Clock pins of all",
                           "Clock pins of those with an enable"], rows))
    record["levels"]["fdc_top"]["flops"] = flops

    gates = gating(slice_level, own)
    rows = [[f"``{row['gate']}``" if row["gate"] else "ungated clock", str(row["flops"]), str(row["enable_flops"]),
             figure(100 * row["passed"], 1), figure(row["clock_pins_mw"]), figure(row["enable_clock_pins_mw"]),
             figure(row["tree_mw"]) if row["tree_mw"] is not None else "",
             figure(row["gate_mw"]) if row["gate_mw"] is not None else ""] for row in gates]
    text.append(rst_table("Partition flops behind each clock gate, own workload bench, corrected",
                          ["Gate", "Flops", "With an enable", "Clock edges passed (%)", "Flop clock pins",
                           "Clock pins of those with an enable", "Tree below the gate", "Gate cell"], rows))
    record["levels"]["fdc_slice"]["gates"] = gates

    # A partition whose clock pin the trace misses, through a top gate for
    # example, would lose its clock domain and its share of the tree
    untraced = [instance for instance in partitions if instance not in top_level.sinks]
    if untraced:
        raise Failed(f"fdc_top: the clock trace reaches no clock pin of {', '.join(untraced)}")
    top_gates = {run: gating(top_level, fixed[f"fdc_top {run}"]) for run in TOP_RUNS}
    gated = len(top_gates["workload"]) > 1
    rows = []
    for index, row in enumerate(top_gates["workload"]):
        name = f"``{row['gate']}``" if row["gate"] else "ungated clock" if gated else "ungated clock, no clock gate"
        for run in ("workload", "acquisition", "idle"):
            row = top_gates[run][index]
            rows.append([name, RUN_TITLES[run], str(row["flops"]), str(row["enable_flops"]), str(row["partitions"]),
                         figure(100 * row["passed"], 1), figure(row["clock_pins_mw"]),
                         figure(row["enable_clock_pins_mw"]),
                         figure(row["tree_mw"]) if row["tree_mw"] is not None else "",
                         figure(row["gate_mw"]) if row["gate_mw"] is not None else ""])
    text.append(rst_table("Top flops and partitions behind each clock gate, top runs, corrected",
                          ["Gate", "Run", "Flops", "With an enable", "Partitions", "Clock edges passed (%)",
                           "Flop clock pins", "Clock pins of those with an enable", "Tree below the gate",
                           "Gate cell"], rows))
    if not gated:
        text.append("``fdc_top`` has no clock gate, so every top flop and partition is on an ungated clock.\n")
    record["levels"]["fdc_top"]["gates"] = top_gates

    # CHIP SELECTS
    selects = [dict(row, run="partition, own bench") for row in
               chip_selects(slice_level, sessions["fdc_slice workload"], own)]
    selects += [dict(row, run="top workload") for row in chip_selects(top_level, sessions["fdc_top workload"], top)]
    for instance in args.inside:
        name = f"{instance} in the top's workload run"
        selects += [dict(row, run="top workload") for row in
                    chip_selects(slice_level, sessions[name], fixed[name], f"{instance}.")]
    rows = [[f"``{row['sram']}``", row["run"], row["cell"].replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""),
             figure(100 * row["ports"]["A"], 2) if "A" in row["ports"] else "",
             figure(100 * row["ports"]["B"], 2) if "B" in row["ports"] else "", figure(row["power_mw"]),
             figure(row["corrected_mw"])] for row in selects]
    text.append(rst_table("SRAM chip selects, share of the run's clock cycles", ["SRAM", "Run", "Macro",
                          "Port A select (%)", "Port B select (%)", "Timer's power", "Corrected power"], rows))
    record["srams"] = selects

    # IDLE
    text.append(rst_table("Idle: clocks running, configured, acquisition stopped, as the timer reads it", header,
                          kind_rows(figures[("timer", "idle")], "idle")))
    text.append(rst_table("Idle: clocks running, configured, acquisition stopped, corrected", header,
                          kind_rows(figures[("corrected", "idle")], "idle")))

    # SIGN-OFF AND THE SECOND TIMER
    rows = []
    for name, key in (("fdc_slice", "own"), ("fdc_top", "own_bench_total")):
        mine = total(figures[("timer", "workload")][key])
        corrected = total(figures[("corrected", "workload")][key])
        theirs = signoff.get(name, {}).get("power_mw")
        groups = sessions[f"{name} workload"]["groups"]
        rows.append([f"``{name}``", figure(mw(mine)), figure(mw(corrected)),
                     figure(theirs) if theirs is not None else "not read",
                     figure(100 * (mw(mine) - theirs) / theirs, 2) if theirs else "",
                     " / ".join(figure(mw(groups[group][3])) for group in ("Sequential", "Combinational", "Clock",
                                                                           "Macro")),
                     " / ".join(figure(signoff[name][key]) if key in signoff.get(name, {}) else "?" for key in
                                ("sequential_power_mw", "combinational_power_mw", "clock_power_mw",
                                 "macro_power_mw"))])
        record["levels"][name]["signoff_power_mw"] = theirs
        record["levels"][name]["timer_groups_mw"] = {group: mw(values[3]) for group, values in groups.items()}
    text.append(rst_table("Against sign-off's figure (the top with its partitions as 4 x own bench)",
                          ["Level", "This run", "This run, corrected", "Sign-off", "Difference of this run (%)",
                           "Timer's groups: sequential / combinational / clock / macro",
                           "Sign-off's groups"], rows))

    rows = []
    for name, level in (("fdc_slice", slice_level), ("fdc_top", top_level)):
        for run in ("workload", "idle"):
            check = sessions.get(f"{name} {run}, second timer")
            if not check:
                continue
            main_session = sessions[f"{name} {run}"]
            mine, second = clock_detail(level, main_session), clock_detail(level, check)
            corrected = clock_detail(level, fixed[f"{name} {run}"])
            rows.append([f"``{name}``" + (" cells" if name == "fdc_top" else "") + f", {run}",
                         figure(mw(main_session["groups"]["Total"][3])), figure(mw(check["groups"]["Total"][3])),
                         figure(mw(mine["flop_pins"])), figure(mw(second["flop_pins"])),
                         figure(mw(corrected["flop_pins"]))])
            record["levels"][name][f"second_timer_{run}_mw"] = mw(check["groups"]["Total"][3])
    if rows:
        text.append(rst_table("The router's timer on the same inputs and activity",
                              ["Level and run", "Total", "Total, router's timer", "Flop clock pins",
                               "Flop clock pins, router's timer", "Flop clock pins, corrected"], rows))

    rows = [[name, str(session["annotated"]), str(session["unannotated"])]
            for name, session in sorted(sessions.items())]
    text.append(rst_table("Pins with activity", ["Analysis", "Annotated", "Without activity"], rows))
    record["annotation"] = {name: [session["annotated"], session["unannotated"]] for name, session in sessions.items()}

    rows = [[name, f"``{port}``", str(toggles), f"{expected:.1f}"] for name, session in sorted(sessions.items())
            for port, (toggles, expected) in session["counted"].items()]
    if rows:
        text.append(rst_table("Clocks read from their counted toggles instead of their period",
                              ["Analysis", "Clock port", "Counted toggles", "Toggles at the period"], rows))
    else:
        text.append("Every clock toggled at its period, so the timer read every clock network from its period.\n")
    record["counted_clocks"] = {name: {port: list(values) for port, values in session["counted"].items()}
                                for name, session in sessions.items() if session["counted"]}
    return "\n".join(text), record


if __name__ == "__main__":
    sys.exit(main())
