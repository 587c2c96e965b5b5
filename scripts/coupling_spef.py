#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

# Factor 2 is the worst case for delay growth: the aggressor switches against the victim net.
FACTOR = 2.0
UNIT_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
CAP_LINE = re.compile(rf"(\d+)\s+(\S+)(\s+\S+)?\s+({NUMBER})")
RES_LINE = re.compile(rf"\d+\s+\S+\s+\S+\s+{NUMBER}")
CONN_LINE = re.compile(r"\*[IP]\s+\S+\s+[IOB](\s.*)?")
PARTITIONS = [f"u_slice{index}" for index in range(4)]


class InputError(Exception):
    pass


def canonical(name):
    """The net name without the escapes that only one of DEF and SPEF writes; bus brackets stay apart."""
    return re.sub(r"\\([^\[\]])", r"\1", name)


def read_estimates(path, known):
    """{instance: {net: fF}} from the CSV of over_partition_routes.py."""
    estimates = {instance: {} for instance in known}
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["instance", "net", "fF"]:
        raise InputError(f"{path}: the first line is not instance,net,fF")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3:
            raise InputError(f"{path}:{number}: {len(row)} fields, not 3")
        instance, net, text = row
        try:
            value = float(text)
        except ValueError:
            raise InputError(f"{path}:{number}: {text!r} is not a capacitance")
        if not math.isfinite(value) or value < 0:
            raise InputError(f"{path}:{number}: capacitance {text}")
        if instance not in estimates:
            raise InputError(f"{path}:{number}: instance {instance} is none of {' '.join(known)}")
        if canonical(net) in estimates[instance]:
            raise InputError(f"{path}:{number}: {instance} {net} is listed twice")
        estimates[instance][canonical(net)] = value
    return estimates


class Net:
    def __init__(self, name, head, total):
        self.name = name
        self.head = head
        self.total = total
        self.grounded = []
        self.last_number = 0
        self.cap_end = None


def read_spef(path):
    """The lines, the design, the capacitance unit as (scale, fF per unit) and {net: Net} of a SPEF."""
    lines = Path(path).read_text().splitlines()
    names = {}
    nets = {}
    unit = None
    design = None
    section = "header"
    net = None
    part = None

    def fail(number, text):
        raise InputError(f"{path}:{number + 1}: {text}: {lines[number][:80]!r}")

    for number, line in enumerate(lines):
        line = line.strip()
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        keyword = words[0]

        if keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
            fail(number, f"{keyword} is not read here")
        elif keyword == "*D_NET":
            if net is not None:
                fail(number, "a net begins before the last one ended")
            if len(words) != 3 or not re.fullmatch(NUMBER, words[2]):
                fail(number, "unreadable *D_NET")
            name = canonical(names.get(words[1], words[1]))
            if name in nets:
                fail(number, f"net {name} appears twice")
            net = nets[name] = Net(name, number, float(words[2]))
            section, part = "nets", None
        elif net is not None:
            if keyword in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                if part == "*CAP":
                    net.cap_end = number
                part = keyword
                if keyword == "*END":
                    if net.cap_end is None:
                        fail(number, f"net {net.name} has no *CAP section")
                    net = None
                continue
            entry = CAP_LINE.fullmatch(line) if part == "*CAP" else None
            if entry:
                net.last_number = max(net.last_number, int(entry[1]))
                if entry[3] is None:
                    net.grounded.append((entry[2], float(entry[4])))
            elif not (part == "*CONN" and CONN_LINE.fullmatch(line)
                      or part in ("*RES", "*INDUC") and RES_LINE.fullmatch(line)):
                fail(number, f"unreadable line in net {net.name}")
        elif section == "nets":
            fail(number, "a line between nets")
        elif keyword in ("*NAME_MAP", "*PORTS"):
            section = keyword
        elif section == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", keyword):
            names[keyword] = words[1]
        elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
            continue
        elif re.fullmatch(r"\*[A-Z_]+", keyword):
            if keyword == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in UNIT_FF or not re.fullmatch(NUMBER, words[1]):
                    fail(number, "unreadable *C_UNIT")
                unit = (float(words[1]), UNIT_FF[words[2].upper()])
            elif keyword == "*DESIGN" and len(words) == 2:
                design = words[1].strip('"')
        else:
            fail(number, "unreadable line")

    if net is not None:
        raise InputError(f"{path}: the file ends inside net {net.name}")
    if unit is None:
        raise InputError(f"{path}: no *C_UNIT")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return lines, design, unit, nets


def coupled_lines(lines, nets, added, unit_ff):
    """The SPEF lines with each net of added given that many units more to ground."""
    heads = {}
    inserts = {}
    for name, value in added.items():
        net = nets[name]
        # Spread the added capacitance over the net's nodes in proportion to their own, as the
        # coupling runs along the wire and not at one point.
        weights = [(node, cap) for node, cap in net.grounded if cap > 0]
        own = sum(cap for _, cap in weights)
        if own <= 0:
            raise InputError(f"net {name} has no capacitance to ground to spread the estimate over")
        extra = value / unit_ff
        heads[net.head] = f"*D_NET {lines[net.head].split()[1]} {net.total + extra:.6g}"
        inserts[net.cap_end] = [f"{net.last_number + index} {node} {extra * cap / own:.6g}"
                                for index, (node, cap) in enumerate(weights, 1)]
    for number, line in enumerate(lines):
        if number in inserts:
            yield from inserts[number]
        yield heads.get(number, line)


def main():
    parser = argparse.ArgumentParser(
        description="SPEF per instance with the coupling over the partitions added to ground")
    parser.add_argument("--spef", type=Path, required=True, help="the sign-off SPEF of one corner, of the partition "
                        "or, for instance top, of the top")
    parser.add_argument("--design", help="the design that the SPEF must be of")
    parser.add_argument("--estimates", type=Path, required=True, help="instance,net,fF from over_partition_routes.py")
    parser.add_argument("--factor", type=float, default=FACTOR)
    parser.add_argument("--instances", nargs="+", default=PARTITIONS, help="the instances to write a SPEF for")
    parser.add_argument("--known", nargs="+", default=["top", *PARTITIONS],
                        help="every instance that the estimates may name")
    parser.add_argument("--out", required=True, help="output path with {instance} in it")
    arguments = parser.parse_args()
    if "{instance}" not in arguments.out:
        parser.error("--out must name {instance}")
    outside = [instance for instance in arguments.instances if instance not in arguments.known]
    if outside:
        parser.error(f"--instances {' '.join(outside)} not in --known")

    # INPUTS
    outputs = {instance: Path(arguments.out.format(instance=instance)) for instance in arguments.instances}
    for path in outputs.values():
        path.unlink(missing_ok=True)
    try:
        if not math.isfinite(arguments.factor) or arguments.factor < 0:
            raise InputError(f"factor {arguments.factor}")
        estimates = read_estimates(arguments.estimates, arguments.known)
        estimates = {instance: estimates[instance] for instance in arguments.instances}
        lines, design, (scale, unit_ff), nets = read_spef(arguments.spef)
        if arguments.design and design != arguments.design:
            raise InputError(f"{arguments.spef} is of design {design}, not {arguments.design}")
        for instance, rows in estimates.items():
            unknown = sorted(name for name in rows if name not in nets)
            if unknown:
                raise InputError(f"{len(unknown)} nets of {instance} in {arguments.estimates} are not in "
                                 f"{arguments.spef}: {' '.join(unknown[:5])}")
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"coupling_spef: {error}", file=sys.stderr)
        return 1

    # ONE SPEF PER INSTANCE
    # The estimates come from the nominal extraction rules. They are written in the SPEF's own unit,
    # so the corner's capacitance scale in *C_UNIT applies to them as to the extracted capacitance.
    for instance, rows in estimates.items():
        added = {name: value * arguments.factor for name, value in rows.items()}
        try:
            with open(outputs[instance], "w") as stream:
                for line in coupled_lines(lines, nets, added, unit_ff):
                    stream.write(line + "\n")
        except (InputError, OSError) as error:
            outputs[instance].unlink(missing_ok=True)
            print(f"coupling_spef: {instance}: {error}", file=sys.stderr)
            return 1
        largest = max(added.items(), key=lambda item: item[1], default=None)
        most = f", most {largest[1] * scale:.2f} fF on {largest[0]}" if largest else ""
        print(f"{instance}: {len(added)} nets, {sum(added.values()) * scale:.1f} fF added "
              f"(factor {arguments.factor:g}, corner scale {scale:g}){most}; {outputs[instance]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
