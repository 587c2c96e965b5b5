#!/usr/bin/env python3
"""Judges the trigger report of the final top: every trigger output must meet its budget."""
import argparse
import re
import sys

WIRE = re.compile(r"wire (\S+)\s+([\d.]+) um over\s+(\d+) nets, to (\S+) at")
SEQUENCER = re.compile(r"sequencer: (\d+) cells, centre")
ENDPOINT = re.compile(r"(trig_\S+) \(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
ERROR = re.compile(r"^\[?(ERROR|Error)\b|^Error:|trigger report: ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the trigger report's output")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"FAIL  report  cannot read {args.report}: {error}")
        print("0 passed, 1 failed")
        return 1

    results = []

    def judge(item, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {item}  {detail}")

    wires = {}
    slack = {}
    sequencer = None
    errors = []
    for line in lines:
        if match := WIRE.match(line):
            wires[match.group(1)] = (float(match.group(2)), match.group(4))
        elif match := SEQUENCER.match(line):
            sequencer = int(match.group(1))
        elif match := ENDPOINT.search(line):
            port, value, verdict = match.group(1), float(match.group(4)), match.group(5)
            if port not in slack or value < slack[port][0]:
                slack[port] = (value, verdict)
        elif ERROR.search(line):
            errors.append(line.strip())

    for line in errors:
        judge("report/error", False, line)
    triggers = sorted(port for port in wires if port.startswith("trig_"))
    judge("report/ports", bool(triggers) and any(port.startswith("enc_") for port in wires),
          f"wire lines for {', '.join(sorted(wires)) or 'no port'}")
    judge("report/sequencer", sequencer is not None and sequencer > 0,
          f"{sequencer} cells" if sequencer is not None else "no sequencer line")
    for port in triggers:
        if port not in slack:
            judge(f"slack/{port}", False, "no slack in the report")
            continue
        value, verdict = slack[port]
        judge(f"slack/{port}", value >= 0 and verdict == "MET",
              f"{value:+.3f} ns, {wires[port][0]:.1f} um of wire from {wires[port][1]}")
    for port in sorted(set(slack) - set(triggers)):
        judge(f"slack/{port}", False, "slack of a port without a wire line")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
