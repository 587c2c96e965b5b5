#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(HERE))
from power_netlist import NetlistError, read_verilog, write_pin_saif  # noqa: E402

ROOT = HERE.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
CELL_MODELS = ROOT / "tests" / "power" / "clock_gate_cells.v"
NO_PINS = re.compile(r"^\s*sg13g2_(fill|decap)_\w+\s+\S+\s*\(\s*\);\n", re.M)
GROUP = 64

SRAM_PORT_PINS = ("MEN", "WEN", "REN")

# Each net's toggles and time high are counted from +power_from_ns on. A
# change to or from an unknown value is not a toggle. The select and enables
# of each SRAM port are also counted together at every falling edge of its
# clock, which gives the state that the next rising edge acts on.
PROBE = """`timescale 1ns / 1ps

module power_dump;
  {bench} bench ();

  localparam int NETS = {count};
  int unsigned toggles [NETS];
  real         high [NETS];
  real         rise [NETS];
  string       file = "{output}";
  real         from_ns = 0.0;

  initial
    void'($value$plusargs("power_from_ns=%f", from_ns));

  function automatic real opened(input real time_ns);
    return time_ns > from_ns ? time_ns : from_ns;
  endfunction

  task automatic note(input int base, input logic [63:0] now, input logic [63:0] previous);
    logic [63:0] changed;
    changed = now ^ previous;
    for (int offset = 0; offset < 64; offset++)
      if (changed[offset] === 1'b1) begin
        if ($realtime >= from_ns)
          toggles[base + offset]++;
        if (now[offset])
          rise[base + offset] = $realtime;
        else if ($realtime > from_ns)
          high[base + offset] += $realtime - opened(rise[base + offset]);
      end
  endtask

  function automatic void note_last(input int base, input logic [63:0] now, input int handle);
    for (int offset = 0; offset < 64 && base + offset < NETS; offset++) begin
      if (now[offset] === 1'b1)
        high[base + offset] += $realtime - opened(rise[base + offset]);
      $fwrite(handle, "%0d %0d %0.3f\\n", base + offset, toggles[base + offset], high[base + offset]);
    end
  endfunction

{wires}

  localparam int PORTS = {port_count};
  int unsigned states [PORTS][8];

{ports}

  initial begin
{starts}
    for (int net = 0; net < NETS; net++)
      rise[net] = 0.0;
  end

{blocks}
{marks}
  final begin
    int handle;
    handle = $fopen(file, "w");
    $fwrite(handle, "duration %0.3f\\n", $realtime - from_ns);
{mark_ends}{ends}
    for (int port = 0; port < PORTS; port++)
      $fwrite(handle, "states %0d %0d %0d %0d %0d %0d %0d %0d %0d\\n", port, states[port][0], states[port][1],
              states[port][2], states[port][3], states[port][4], states[port][5], states[port][6], states[port][7]);
    $fclose(handle);
  end

endmodule
"""


class CannotRun(Exception):
    pass


def run_logged(command, work, log, timeout):
    # Started as a group of its own, so that a time-out also ends the
    # compile jobs below the simulator
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{Path(command[0]).name} ran past {timeout} s (see {log})")


def copy_netlist(source, target):
    source = Path(source)
    if not source.is_file():
        raise CannotRun(f"no netlist {source}")
    target.write_text(NO_PINS.sub("", source.read_text()))


def cell_models(liberty, work):
    cells = work / "cells.v"
    status = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; "
                             f"write_verilog -noattr {cells}"], stdout=subprocess.DEVNULL).returncode
    if status != 0 or not cells.is_file():
        raise CannotRun(f"no cell models from {liberty}")
    cells.write_text("`timescale 1ns / 1ps\n" + cells.read_text())
    return cells


def reference(scope, net):
    path = "bench.dut." + (f"{scope}." if scope else "")
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return path + net
    return f"{path}\\{net} "


def sram_ports(netlist, scope):
    """(scope, instance, port, clock net, select and enable nets) of each SRAM port with a clock."""
    found = []
    for name, (cell, connections) in sorted(netlist.instances.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        for port in ("A", "B"):
            nets = [connections.get(f"{port}_{pin}") for pin in ("CLK",) + SRAM_PORT_PINS]
            if all(nets):
                found.append((scope, name, port, nets[0], nets[1:]))
    return found


# The first rising edge of a marked net, and whether the window had opened
# by then, for a window that must open at that edge
MARK = """
  real first_rise = -1.0;
  bit  rise_counted = 0;

  always @(posedge {net})
    if (first_rise < 0.0) begin
      first_rise = $realtime;
      rise_counted = $realtime >= from_ns;
    end
"""


def write_probe(path, bench_top, nets, ports, output, mark=None):
    blocks_of_ports = []
    for index, (scope, _, _, clock, controls) in enumerate(ports):
        state = ", ".join(reference(scope, net) for net in controls)
        blocks_of_ports.append(f"  always @(negedge {reference(scope, clock)})\n"
                               f"    if ($realtime >= from_ns && !$isunknown({{{state}}}))\n"
                               f"      states[{index}][{{{state}}}]++;")
    groups = [nets[start:start + GROUP] for start in range(0, len(nets), GROUP)]
    wires, starts, blocks, ends = [], [], [], []
    for index, members in enumerate(groups):
        padded = ["1'b0"] * (GROUP - len(members)) + [reference(*net) for net in reversed(members)]
        wires.append(f"  wire  [63:0] group_{index} = {{{', '.join(padded)}}};\n  logic [63:0] last_{index};")
        starts.append(f"    last_{index} = group_{index};")
        blocks.append(f"  always @(group_{index}) begin\n    note({index * GROUP}, group_{index}, last_{index});\n"
                      f"    last_{index} = group_{index};\n  end")
        ends.append(f"    note_last({index * GROUP}, group_{index}, handle);")
    marks = MARK.format(net=reference("", mark)) if mark else ""
    mark_ends = ('    $fwrite(handle, "first_rise %0.3f %0d\\n", first_rise, rise_counted);\n' if mark else "")
    path.write_text(PROBE.format(bench=bench_top, count=len(nets), output=output, wires="\n".join(wires),
                                 port_count=max(1, len(ports)), ports="\n".join(blocks_of_ports),
                                 starts="\n".join(starts), blocks="\n".join(blocks), ends="\n".join(ends),
                                 marks=marks, mark_ends=mark_ends))


def read_counts(path, nets, ports):
    if not path.is_file():
        raise CannotRun(f"the simulation wrote no counts ({path})")
    counts = {}
    states = {}
    duration = None
    first_rise = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["duration"]:
            duration = float(words[1])
            continue
        if words[:1] == ["first_rise"] and len(words) == 3:
            first_rise = (float(words[1]), words[2] == "1")
            continue
        if words[:1] == ["states"] and len(words) == 10:
            states[int(words[1])] = [int(word) for word in words[2:]]
            continue
        if len(words) != 3:
            raise CannotRun(f"{path}: unreadable line '{line}'")
        counts[int(words[0])] = (int(words[1]), float(words[2]))
    if duration is None or duration <= 0 or sorted(counts) != list(range(len(nets))):
        raise CannotRun(f"{path}: {len(counts)} of {len(nets)} nets counted, duration {duration}")
    if sorted(states) != list(range(max(1, len(ports)))):
        raise CannotRun(f"{path}: {len(states)} SRAM port state counts for {len(ports)} ports")
    picoseconds = round(duration * 1000)
    activity = {}
    for index, (scope, net) in enumerate(nets):
        toggles, high = counts[index]
        one = min(picoseconds, max(0, round(high * 1000)))
        activity.setdefault(scope, {})[net] = (picoseconds - one, one, 0, toggles)
    # Index of a count: select, write enable and read enable as bits 2, 1 and 0
    port_states = {}
    for index, (scope, instance, port, _, _) in enumerate(ports):
        port_states.setdefault(scope, {}).setdefault(instance, {})[port] = states[index]
    return picoseconds, activity, port_states, first_rise


def main():
    parser = argparse.ArgumentParser(description="Net activity of a level's final netlist under a bench run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--partition-netlist", help="final netlist of fdc_slice, for the top")
    parser.add_argument("--inside", nargs="*", default=[],
                        help="partition instances whose nets are counted too, each into a SAIF of its own")
    parser.add_argument("--design", help="design JSON whose bench and first clock period are used")
    parser.add_argument("--bench-top", help="bench module, in place of the design JSON's")
    parser.add_argument("--bench-files", nargs="*", default=[], help="bench files, in place of the design JSON's")
    parser.add_argument("--plusargs", nargs="*", default=[], help="plusargs of the run, such as +test=workload")
    parser.add_argument("--bench-root", default=str(ROOT),
                        help="folder that the bench runs in and that its relative paths start from")
    parser.add_argument("--liberty", required=True, help="cell Liberty for the simulation models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list given last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--saif", required=True, help="pin-level SAIF to write")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--opens-at-rise", metavar="NET",
                        help="level net whose first rising edge must be where +power_from_ns opens the window")
    args = parser.parse_args()
    try:
        run(args)
    except (CannotRun, NetlistError, OSError) as reason:
        print(f"power_activity: {args.level}: no activity: {reason}")
        for path in outputs_of(args):
            path.unlink(missing_ok=True)
        return 1
    return 0


def outputs_of(args):
    saif = Path(args.saif).resolve()
    saifs = [saif] + [saif.with_name(f"{saif.stem}_{instance}{saif.suffix}") for instance in args.inside]
    return saifs + [source_of(path) for path in saifs]


def source_of(saif):
    return saif.with_name(saif.name + ".json")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def window_start(plusargs):
    starts = [word.split("=", 1)[1] for word in plusargs if word.startswith("+power_from_ns=")]
    if len(starts) != 1:
        raise CannotRun("a window that opens at a rising edge needs one +power_from_ns")
    return float(starts[0])


def check_window(net, opens_at, first_rise):
    # The edge must fall in the window and on its first picosecond, so that a
    # changed bench or netlist cannot move the window away from the edge
    if first_rise is None:
        raise CannotRun(f"the probe wrote no first rising edge of {net}")
    time_ns, counted = first_rise
    if time_ns < 0:
        raise CannotRun(f"the window opens at {opens_at:.3f} ns, and {net} never rose in the run")
    if abs(time_ns - opens_at) > 0.0005 or not counted:
        raise CannotRun(f"the window opens at {opens_at:.3f} ns, and {net} first rose at {time_ns:.3f} ns"
                        + ("" if counted else ", outside the window"))


def run(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in outputs_of(args) + [work / name for name in ("files.f", "sim.log", "counts.txt")]:
        stale.unlink(missing_ok=True)

    # BENCH
    bench_top, bench_files, period = args.bench_top, args.bench_files, None
    if args.design:
        setup = json.loads(Path(args.design).read_text())
        bench_top = bench_top or setup["bench"]["top"]
        bench_files = bench_files or setup["bench"]["files"]
        period = setup["clocks"][0]["period_ns"]
    if not bench_top or not bench_files:
        raise CannotRun("no bench: give --design or --bench-top and --bench-files")
    root = Path(args.bench_root).resolve()
    bench_files = [str((root / name).resolve()) for name in bench_files]
    for name in bench_files:
        if not Path(name).is_file():
            raise CannotRun(f"no bench file {name}")

    # NETLISTS
    netlists = [work / f"{args.level}.v"]
    copy_netlist(args.netlist, netlists[0])
    if args.partition_netlist:
        netlists.append(work / "fdc_slice.v")
        copy_netlist(args.partition_netlist, netlists[1])
    level = read_verilog(netlists[0], args.level)
    nets = [("", net) for net in sorted(level.nets)]
    ports = sram_ports(level, "")
    partition = None
    if args.inside:
        if len(netlists) < 2:
            raise CannotRun("--inside needs --partition-netlist")
        partition = read_verilog(netlists[1], "fdc_slice")
        for instance in args.inside:
            if level.instances.get(instance, ("",))[0] != "fdc_slice":
                raise CannotRun(f"{args.level} has no partition instance {instance}")
            nets += [(instance, net) for net in sorted(partition.nets)]
            ports += sram_ports(partition, instance)
    print(f"power_activity: {args.level}: {len(level.instances)} instances, {len(nets)} nets counted")

    # PROBE AND FILE LIST
    counts = work / "counts.txt"
    probe = work / "power_dump.sv"
    opens_at = None
    if args.opens_at_rise:
        if args.opens_at_rise not in level.nets:
            raise CannotRun(f"{args.level} has no net {args.opens_at_rise}")
        opens_at = window_start(args.plusargs)
    write_probe(probe, bench_top, nets, ports, counts, args.opens_at_rise)
    files = ["+define+FUNCTIONAL", str(cell_models(args.liberty, work)), str(CELL_MODELS)]
    files += [str(model) for model in SRAM_MODELS] + [str(path) for path in netlists]
    files += bench_files + [str(probe)] + list(args.plusargs)
    if period is not None:
        files.append(f"+period_ns={period}")
    (work / "files.f").write_text("\n".join(files) + "\n")

    # SIMULATION
    # The bench reads its vectors relative to the folder it runs in
    log = work / "sim.log"
    start = time.monotonic()
    status = run_logged(shlex.split(args.simulator) + [str(work / "files.f")], root, log, args.timeout)
    print(f"power_activity: {args.level}: simulated in {time.monotonic() - start:.0f} s, log in {log}")
    text = log.read_text(errors="replace")
    if status != 0 or "BENCH FAIL" in text or "BENCH PASS" not in text:
        raise CannotRun(f"the bench run did not pass, status {status} (see {log})")

    # PIN ACTIVITY
    duration, activity, port_states, first_rise = read_counts(counts, nets, ports)
    window = {}
    if args.opens_at_rise:
        check_window(args.opens_at_rise, opens_at, first_rise)
        window = {"opens_at_rise": args.opens_at_rise, "first_rise_ns": first_rise[0]}
    views = [(level, "", args.level, args.netlist)]
    views += [(partition, instance, "fdc_slice", args.partition_netlist) for instance in args.inside]
    for (view, scope, name, source), path in zip(views, outputs_of(args)):
        written, missing = write_pin_saif(view, activity[scope], duration, path, name)
        if missing:
            raise CannotRun(f"{missing} pins of {scope or args.level} on nets that were not counted")
        record = {"netlist": str(source), "netlist_sha256": digest(source), "scope": scope or args.level,
                  "bench": bench_top, "plusargs": list(args.plusargs), "duration_ps": duration,
                  "sram_states": port_states.get(scope, {}), **window}
        source_of(path).write_text(json.dumps(record, indent=1) + "\n")
        print(f"power_activity: {scope or args.level}: {written} pins over {duration / 1000:.3f} ns in {path}")


if __name__ == "__main__":
    sys.exit(main())
