#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
CHAINS = {"fdc_slice": 4, "fdc_top": 6}
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbp\w*)\s+\\?(\S+)\s*\(", re.M)
NO_PINS = re.compile(r"^\s*sg13g2_(fill|decap)_\w+\s+\S+\s*\(\s*\);\n", re.M)


class CannotRun(Exception):
    pass


def read_chains(path):
    chains = {}
    if not Path(path).is_file():
        raise CannotRun(f"no chain file {path}")
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        try:
            chain, position, flop = line.split()
            chain, position = int(chain), int(position)
        except ValueError:
            raise CannotRun(f"{path}: unreadable line '{line.strip()}'")
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CannotRun(f"{path}: chain {chain} skips to position {position}")
        members.append(flop.replace("\\[", "[").replace("\\]", "]"))
    return chains


def write_netlist(writer, database, output, log):
    if not database or not Path(database).is_file():
        raise CannotRun(f"no layout database '{database}'")
    output.unlink(missing_ok=True)
    environment = dict(os.environ, DB_IN=str(Path(database).resolve()), VERILOG_OUT=str(output))
    status = run_logged(shlex.split(writer), output.parent, log, 600, environment)
    if status != 0 or not output.is_file():
        raise CannotRun(f"netlist not written from {database} (see {log})")

    # Fill and decap cells have no pins and only slow the build down
    text = output.read_text()
    output.write_text(NO_PINS.sub("", text))
    return text


def run_logged(command, work, log, timeout, environment=None):
    # Each command is started as a group of its own, so that a time-out also
    # ends the compile jobs that the simulator starts
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=work, env=environment, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{Path(command[0]).name} ran past {timeout} s (see {log})")


def cell_models(work):
    # Flops from the Liberty views update through nonblocking assignments, so
    # a deeper clock branch cannot see its neighbour's new value in the same
    # edge, as it can with the kit's primitives at zero delay.
    cells = work / "cells.v"
    status = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; "
                             f"write_verilog -noattr {cells}"], stdout=subprocess.DEVNULL).returncode
    if status != 0 or not cells.is_file():
        raise CannotRun(f"no cell models from {LIBERTY}")
    cells.write_text("`timescale 1ns / 1ps\n" + cells.read_text())
    return cells


def check_chain_file(level, chains, netlist_text, count):
    flops = {match.group(2) for match in SCAN_FLOP.finditer(netlist_text)}
    listed = [flop for members in chains.values() for flop in members]
    if sorted(chains) != list(range(count)):
        raise CannotRun(f"{level}: chain file has chains {sorted(chains)}, expected 0 to {count - 1}")
    missing = [flop for flop in listed if flop not in flops]
    if missing or len(listed) != len(flops):
        raise CannotRun(f"{level}: chain file lists {len(listed)} flops, the netlist has {len(flops)}"
                        f" scan flops, {len(missing)} listed ones missing (first {missing[:1]}):"
                        " the chain file and the database are from different runs")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a layout netlist")
    parser.add_argument("--level", choices=sorted(CHAINS), required=True)
    parser.add_argument("--db", required=True, help="layout database of the level")
    parser.add_argument("--chains", required=True, help="chain order file of the level")
    parser.add_argument("--partition-db", help="layout database of fdc_slice, for the top")
    parser.add_argument("--partition-chains", help="chain order file of fdc_slice, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list last")
    parser.add_argument("--write-netlist", required=True, help="command that writes DB_IN to VERILOG_OUT")
    parser.add_argument("--cut", type=int, help="cut the middle of this chain in a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    count = CHAINS[args.level]
    checks = 1 if args.cut is not None else count
    try:
        results = run(args, count)
    except (CannotRun, OSError) as reason:
        print(f"scan_sim: {args.level} not checked: {reason}")
        print(f"0 passed, {checks} failed")
        return 2

    # With a cut, the one check is that the cut chain alone fails
    if args.cut is not None:
        found = not results[args.cut] and all(results[chain] for chain in results if chain != args.cut)
        print(f"scan_sim: the cut in chain {args.cut} was {'found' if found else 'NOT found'}")
        passed = int(found)
    else:
        passed = sum(results.values())
    print(f"{passed} passed, {checks - passed} failed")
    return 0 if passed == checks else 1


def run(args, count):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("files.f", "sim.log"):
        (work / stale).unlink(missing_ok=True)

    # NETLISTS AND CHAIN FILES
    netlist = work / f"{args.level}.v"
    text = write_netlist(args.write_netlist, args.db, netlist, work / "write_netlist.log")
    chains = read_chains(args.chains)
    check_chain_file(args.level, chains, text, count)
    print(f"scan_sim: {args.level} netlist from {args.db}")
    netlists = [netlist]
    lengths = {chain: len(members) for chain, members in chains.items()}
    if args.level == "fdc_top":
        if not args.partition_db or not args.partition_chains:
            raise CannotRun("the top needs --partition-db and --partition-chains")
        partition = work / "fdc_slice.v"
        partition_text = write_netlist(args.write_netlist, args.partition_db, partition,
                                       work / "write_partition_netlist.log")
        partition_chains = read_chains(args.partition_chains)
        check_chain_file("fdc_slice", partition_chains, partition_text, CHAINS["fdc_slice"])
        print(f"scan_sim: fdc_slice netlist from {args.partition_db}, once for each of u_slice0 to u_slice3")
        netlists.append(partition)
        # Chain j runs through chain j of all four partitions before the top's own flops
        for chain in range(4):
            lengths[chain] += 4 * len(partition_chains[chain])

    if args.cut is not None:
        if args.cut not in chains:
            raise CannotRun(f"no chain {args.cut} to cut")
        members = chains[args.cut]
        flop = members[len(members) // 2]
        cut = work / f"{args.level}_cut.v"
        status = subprocess.run([sys.executable, str(HERE / "cut_chain.py"), str(netlist), "-o", str(cut),
                                 "--flop", flop]).returncode
        if status != 0:
            raise CannotRun("the cut copy of the netlist was not made")
        netlists[0] = cut

    # SIMULATION
    cells = cell_models(work)
    files = ["+define+FUNCTIONAL"]
    if args.level == "fdc_top":
        files.append("+define+SCAN_TOP")
    files += [str(cells), str(HERE / "clock_gate_cells.v")] + [str(model) for model in SRAM_MODELS]
    files += [str(path) for path in netlists] + [str(HERE / "scan_tb.sv")]
    files += [f"+chain{chain}={lengths[chain]}" for chain in range(count)]
    (work / "files.f").write_text("\n".join(files) + "\n")
    for chain in range(count):
        print(f"scan_sim: chain {chain}, {lengths[chain]} flops")

    log = work / "sim.log"
    start = time.monotonic()
    status = run_logged(shlex.split(args.simulator) + [str(work / "files.f")], work, log, args.timeout)
    print(f"scan_sim: simulation took {time.monotonic() - start:.0f} s, log in {log}")

    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"(PASS|FAIL) chain (\d+):", line)
        if match:
            print(line)
            results[int(match.group(2))] = match.group(1) == "PASS"
    if status != 0 or sorted(results) != list(range(count)):
        raise CannotRun(f"the simulation ended with status {status} and {len(results)} of {count}"
                        f" chain results (see {log})")
    return results


if __name__ == "__main__":
    sys.exit(main())
