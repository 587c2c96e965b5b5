#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class AuditError(Exception):
    pass


# NETLIST READING

def tokens_of(text, path):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    line = 1
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(0)
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "other":
            raise AuditError("%s:%d: cannot read '%s'" % (path, line, value))
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value, line))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []       # (cell, instance, {pin: [net bits]}, line)
        self.aliases = []         # (left bits, right bits)


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise AuditError("%s: unexpected end of file" % self.path)
        if expected is not None and token[1] != expected:
            raise AuditError("%s:%d: expected '%s', found '%s'" % (self.path, token[2], expected, token[1]))
        self.position += 1
        return token

    def fail(self, message):
        raise AuditError("%s:%s: %s" % (self.path, self.peek()[2], message))

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        result = []
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.fail("'%s' outside a module" % self.peek()[1])
            result.append(self.module())
        return result

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value, _ = self.take()
                if value in DECLARATIONS or value in ("logic", "reg", "signed") or value == ",":
                    continue
                if value == "[":
                    self.position -= 1
                    self.range()
                    continue
                if kind == "name":
                    module.ports.append(value)
                    continue
                self.fail("cannot read port list")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def statement(self, module):
        kind, value, line = self.peek()
        if value in DECLARATIONS:
            self.take()
            width = None
            while self.peek()[1] in ("logic", "reg", "signed", "wire"):
                self.take()
            if self.peek()[1] == "[":
                width = self.range()
            while True:
                name = self.take()[1]
                module.widths[name] = width
                if value in ("input", "output", "inout") and name not in module.ports:
                    module.ports.append(name)
                if self.peek()[1] == "=":
                    self.take()
                    module.aliases.append(([name], self.expression(module)))
                if self.take()[1] == ";":
                    return
        if value == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                module.aliases.append((left, self.expression(module)))
                if self.take()[1] == ";":
                    return
        if kind == "name":
            cell = self.take()[1]
            if self.peek()[1] == "#":
                self.take()
                self.skip_group("(", ")")
            instance = self.take()[1]
            pins = {}
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] == ",":
                    self.take()
                    continue
                if self.peek()[1] != ".":
                    self.fail("instance %s connects pins by order" % instance)
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append((cell, instance, pins, line))
            return
        self.fail("cannot read statement starting '%s'" % value)

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return ["const:" + value]
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = self.take()[1]
                if self.peek()[1] == ":":
                    self.take()
                    low = self.take()[1]
                    self.take("]")
                    step = -1 if int(high) >= int(low) else 1
                    return ["%s[%d]" % (value, bit) for bit in range(int(high), int(low) + step, step)]
                self.take("]")
                return ["%s[%s]" % (value, high)]
            width = module.widths.get(value)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            return [value]
        self.fail("cannot read expression at '%s'" % value)


# LIBERTY PINS

def liberty_pins(paths):
    directions = collections.defaultdict(dict)
    clocks = set()
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
                    continue
                if re.match(r"\s*clock\s*:\s*\"?true", line) and cell and pin:
                    clocks.add((cell, pin))
    return directions, clocks


# CLOCK TRACING

MAPS = {}


def net_maps(module, directions):
    if module.name in MAPS:
        return MAPS[module.name]
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in module.aliases:
        for a, b in zip(left, right):
            parent[find(a)] = find(b)

    loads = collections.defaultdict(list)
    for cell, instance, pins, _ in module.instances:
        for pin, bits in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction != "output":
                for bit in bits:
                    loads[find(bit)].append((cell, instance, pin))
    ports = {find(port) for port in module.ports} | \
        {find("%s[%d]" % (port, bit)) for port in module.ports if module.widths.get(port)
         for bit in range(min(module.widths[port]), max(module.widths[port]) + 1)}
    by_name = {entry[1]: entry for entry in module.instances}
    MAPS[module.name] = (find, loads, ports, by_name)
    return MAPS[module.name]


def clock_verdict(module, instance_index, directions, clocks, extra_clock_pins):
    find, loads, ports, by_name = net_maps(module, directions)
    cell, instance, pins, _ = module.instances[instance_index]
    start = [bit for pin, bits in pins.items()
             if directions.get(cell, {}).get(pin) == "output" for bit in bits]
    seen = set()
    pending = [find(bit) for bit in start]
    untraced = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            untraced.append("port net " + net)
        for load_cell, load_instance, load_pin in loads[net]:
            if (load_cell, load_pin) in clocks or "%s/%s" % (load_cell, load_pin) in extra_clock_pins:
                passes = [name for name, kind in directions.get(load_cell, {}).items()
                          if kind == "output" and (load_cell, load_pin) in clocks
                          and name.upper() in ("GCLK", "ENCLK")]
                if passes:
                    pending.extend(find(bit) for bit in by_name[load_instance][2].get(passes[0], []))
                continue
            load_directions = directions.get(load_cell)
            if load_directions is None:
                untraced.append("%s/%s" % (load_instance, load_pin))
                continue
            outputs = [name for name, kind in load_directions.items() if kind == "output"]
            inputs = [name for name, kind in load_directions.items() if kind == "input"]
            if len(inputs) == 1 and len(outputs) == 1:
                driven = by_name[load_instance][2].get(outputs[0], [])
                pending.extend(find(bit) for bit in driven)
                continue
            return "data", "drives %s/%s (%s)" % (load_instance, load_pin, load_cell)
    if untraced:
        return "unknown", "reaches " + ", ".join(sorted(set(untraced))[:4])
    return "clock", ""


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Check every instance against the approved cell list.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--list", default="flow/lib/cell_list.txt")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty files that give pin directions and clock pins")
    parser.add_argument("--allow", action="append", default=[],
                        help="macro or partition allowed by name (* allowed)")
    parser.add_argument("--clock-pin", action="append", default=[],
                        help="CELL/PIN of a macro that counts as a clock load")
    parser.add_argument("--top", help="top module; default: the one that nothing instantiates")
    arguments = parser.parse_args()

    try:
        approved = {}
        with open(arguments.list) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words:
                    approved[words[0]] = "clock" in words[1:]
        if not approved:
            raise AuditError("%s lists no cells" % arguments.list)
        directions, clocks = liberty_pins(arguments.liberty)
        if not clocks:
            raise AuditError("no clock pins read, so clock-tree cells cannot be traced (give --liberty)")

        modules = {}
        for path in arguments.netlists:
            with open(path) as handle:
                for module in Parser(tokens_of(handle.read(), path), path).modules():
                    modules[module.name] = module
        children = {cell for module in modules.values() for cell, _, _, _ in module.instances}
        tops = [name for name in modules if name not in children]
        top = arguments.top or (tops[0] if len(tops) == 1 else None)
        if top not in modules:
            raise AuditError("cannot tell the top module (found %s)" % ", ".join(tops))
    except (OSError, AuditError, ValueError) as error:
        print("AUDIT ERROR: %s" % error)
        return 2

    def allowed(cell):
        return any(re.fullmatch(pattern.replace("*", ".*"), cell) for pattern in arguments.allow)

    failures = []
    notes = []
    counts = collections.Counter()
    copies = collections.Counter({top: 1})
    order = [top]
    for name in order:
        module = modules[name]
        for index, (cell, instance, _, line) in enumerate(module.instances):
            if cell in modules:
                if copies[cell] == 0:
                    order.append(cell)
                copies[cell] += copies[name]
                continue
            counts[cell] += copies[name]
            where = "%s.%s (line %d)" % (name, instance, line)
            if cell in approved:
                if approved[cell]:
                    kind, detail = clock_verdict(module, index, directions, clocks, arguments.clock_pin)
                    if kind == "data":
                        failures.append("%s: %s outside a clock tree, %s" % (where, cell, detail))
                    elif kind == "unknown":
                        notes.append("%s: %s not traced to clock pins alone, %s" % (where, cell, detail))
            elif not allowed(cell):
                failures.append("%s: %s is not on the approved list" % (where, cell))

    total = sum(counts.values())
    buffers_ties = sum(number for cell, number in counts.items()
                       if re.search(r"_(buf_\d+|tiehi|tielo)$", cell))
    physical = sum(number for cell, number in counts.items()
                   if re.search(r"_(fill|decap)_\d+$|_antennanp$", cell))
    print("%-28s %8s" % ("cell", "count"))
    for cell, number in sorted(counts.items()):
        print("%-28s %8d%s" % (cell, number, "" if cell in approved else
                              ("  allowed by name" if allowed(cell) else "  NOT APPROVED")))
    print("instances %d, without fill and decap %d, without buffers and ties %d"
          % (total, total - physical, total - physical - buffers_ties))
    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL: " + failure)
    print("AUDIT %s: %s, %d instances, %d failures"
          % ("FAIL" if failures else "PASS", top, total, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
