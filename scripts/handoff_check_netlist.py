#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from audit_cells import AuditError, Parser, tokens_of  # noqa: E402


def normalised(path):
    with open(path) as handle:
        modules = Parser(tokens_of(handle.read(), path), path).modules()
    result = {}
    for module in modules:
        instances = {}
        for cell, instance, pins, _ in module.instances:
            if instance in instances:
                raise AuditError("%s: instance %s appears twice in %s" % (path, instance, module.name))
            instances[instance] = (cell, tuple(sorted((pin, tuple(bits)) for pin, bits in pins.items())))
        ports = tuple((port, module.widths.get(port)) for port in module.ports)
        aliases = tuple(sorted((tuple(left), tuple(right)) for left, right in module.aliases))
        result[module.name] = (ports, instances, aliases)
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off netlist with the signed-off one.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signed-off", required=True)
    parser.add_argument("--limit", type=int, default=20, help="differences printed")
    arguments = parser.parse_args()

    try:
        mine = normalised(arguments.handoff)
        theirs = normalised(arguments.signed_off)
    except (OSError, AuditError, ValueError) as error:
        print("ERROR  %s" % error)
        return 2

    differences = []
    for name in sorted(set(mine) | set(theirs)):
        if name not in mine or name not in theirs:
            differences.append("module %s only in %s" % (name, "the signed-off netlist" if name in theirs
                                                          else "the hand-off netlist"))
            continue
        ports, instances, aliases = mine[name]
        other_ports, other_instances, other_aliases = theirs[name]
        if ports != other_ports:
            differences.append("module %s: ports differ" % name)
        if aliases != other_aliases:
            differences.append("module %s: %d assignments against %d, or different ones"
                               % (name, len(aliases), len(other_aliases)))
        for instance in sorted(set(instances) | set(other_instances)):
            here = instances.get(instance)
            there = other_instances.get(instance)
            if here == there:
                continue
            if here is None or there is None:
                differences.append("%s.%s only in the %s netlist" % (name, instance,
                                                                      "signed-off" if here is None else "hand-off"))
            elif here[0] != there[0]:
                differences.append("%s.%s is %s, signed off as %s" % (name, instance, here[0], there[0]))
            else:
                pins = dict(here[1])
                other_pins = dict(there[1])
                changed = sorted(pin for pin in set(pins) | set(other_pins) if pins.get(pin) != other_pins.get(pin))
                differences.append("%s.%s (%s): pins %s connect differently" % (name, instance, here[0],
                                                                                 ", ".join(changed)))

    counts = ", ".join("%s %d instances" % (name, len(mine[name][1])) for name in sorted(mine))
    print("hand-off %s against signed-off %s: %s" % (arguments.handoff, arguments.signed_off, counts))
    for difference in differences[:arguments.limit]:
        print("FAIL  " + difference)
    if len(differences) > arguments.limit:
        print("FAIL  ... and %d more" % (len(differences) - arguments.limit))
    if differences:
        print("NETLIST CHECK FAIL: %d differences" % len(differences))
        return 1
    print("NETLIST CHECK PASS: same modules, ports, cells and connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
