import re
from collections import defaultdict
from pathlib import Path

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NAME + r")?\s*\)")
PIN_START = re.compile(r"(?:^|,)\s*\.\w+\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
GROUP_OPEN = re.compile(r"(\w+)\s*\(([^(){}]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
COMPLEX = re.compile(r"(\w+)\s*\(([^(){}]*)\)\s*;")
LIBERTY_TOKEN = re.compile("|".join([GROUP_OPEN.pattern, ATTRIBUTE.pattern, COMPLEX.pattern, r"(\})"]))
BUS_BIT = re.compile(r"[A-Za-z_]\w*\[\d+\]")
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# LIBERTY
class CellView:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.pin_power = {}

    def direction(self, pin):
        base = pin.split("[", 1)[0]
        return self.directions.get(pin) or self.directions.get(base)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text()).replace("\\\n", " ")
        stack = []
        cell = None
        power = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, key, value, complex_key, complex_value, close = match.group(1, 2, 3, 4, 5, 6, 7)
            if complex_key:
                # Tables of a pin's own internal power, in the library's energy unit
                names = [name for name, _ in stack[-3:]]
                if power is not None and names[-2:] in (["internal_power", "rise_power"],
                                                        ["internal_power", "fall_power"]):
                    table = power.setdefault(stack[-1][0].split("_")[0], {})
                    table[complex_key] = [float(number) for number in NUMBER.findall(complex_value)]
                continue
            if close:
                if not stack:
                    raise NetlistError(f"{path}: unbalanced brace at offset {match.start()}")
                closed = stack.pop()
                if closed[0] == "cell":
                    cell = None
                elif closed[0] == "internal_power":
                    power = None
                continue
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "internal_power" and cell is not None and len(stack) > 1 and stack[-2][0] == "pin":
                    power = {"when": None, "related_pin": None}
                    cell.pin_power.setdefault(stack[-2][1], []).append(power)
                if group == "cell":
                    cell = cells.setdefault(argument, CellView(argument))
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
                continue
            if cell is None or not stack:
                continue
            value = value.strip().strip('"')
            owner, owner_name = stack[-1]
            if power is not None and owner == "internal_power" and key in ("when", "related_pin"):
                power[key] = value
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            if owner in ("pin", "bus") and key == "direction":
                cell.directions[owner_name] = value
                if owner == "pin" and "[" in owner_name:
                    cell.directions[owner_name.split("[", 1)[0]] = value
            if owner in ("pin", "bus") and key == "clock" and value == "true":
                cell.clock_pins.add(owner_name.split("[", 1)[0])
        if stack:
            raise NetlistError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise NetlistError("no cell in the Liberty files")
    return cells


# VERILOG
class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.instances = {}
        self.nets = set()

    def pins(self):
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                yield name, cell, pin, net


def bus_bits(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def read_verilog(path, module=None):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.compile(r"\bmodule\s+(\w+)")
    start = header.search(text)
    while start and module and start.group(1) != module:
        start = header.search(text, start.end())
    if not start:
        raise NetlistError(f"{path}: no module {module or ''}".strip())
    end = text.find("endmodule", start.end())
    if end < 0:
        raise NetlistError(f"{path}: module {start.group(1)} has no endmodule")
    netlist = Netlist(start.group(1))
    body = text[text.find(";", start.end()) + 1:end]

    for statement in body.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, first, last, names = declaration.groups()
            for name in (plain(name.strip()) for name in names.split(",")):
                if first is None:
                    bits = [name]
                else:
                    bits = [f"{name}[{bit}]" for bit in bus_bits(int(first), int(last))]
                netlist.nets.update(bits)
                if kind != "wire":
                    for bit in bits:
                        netlist.ports[bit] = kind
            continue
        if statement.strip().startswith("assign"):
            raise NetlistError(f"{path}: assign statements are not read ({statement.strip()[:60]})")
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path}: unreadable statement '{' '.join(statement.split())[:80]}'")
        cell, name, connections = instance.groups()
        pins = {}
        matched = 0
        for connection in CONNECTION.finditer(connections):
            matched += 1
            pin, net = connection.groups()
            if net is None:
                continue
            if net.startswith("{"):
                members = [plain(member.strip()) for member in net[1:-1].split(",") if member.strip()]
                for index, member in enumerate(members):
                    pins[f"{pin}[{len(members) - 1 - index}]"] = member
            else:
                pins[pin] = plain(net)
        if matched != len(PIN_START.findall(connections)):
            raise NetlistError(f"{path}: unreadable connections of {plain(name)}")
        netlist.instances[plain(name)] = (cell, pins)
    if not netlist.instances:
        raise NetlistError(f"{path}: module {netlist.module} has no instance")
    return netlist


class Graph:
    """Drivers and loads of every net, with the pin directions of the cells."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        missing = set()
        for name, cell, pin, net in netlist.pins():
            view = cells.get(cell)
            if view is None:
                missing.add(cell)
                continue
            direction = view.direction(pin)
            if direction == "output":
                self.driver[net] = (name, pin)
                self.outputs[name].append((pin, net))
            elif direction == "input":
                self.loads[net].append((name, pin))
                self.inputs[name].append((pin, net))
            else:
                raise NetlistError(f"pin {pin} of {cell} ({name}) has direction {direction}")
        if missing:
            raise NetlistError(f"cells with no Liberty view: {', '.join(sorted(missing))}")
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
            elif kind == "output":
                self.loads[port].append(("", port))

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]


# SAIF
def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if BUS_BIT.fullmatch(name) else name


def write_pin_saif(netlist, activity, duration, path, scope):
    """Writes each cell pin with the activity of its net, as a timer's read_saif takes it."""
    missing = 0
    written = 0
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {scope}\n (NET\n")
        for port in sorted(netlist.ports):
            if port in activity:
                handle.write(f"  ({saif_name(port)} {saif_values(activity[port])})\n")
        handle.write(" )\n")
        for name, (cell, connections) in netlist.instances.items():
            if not connections:
                continue
            lines = []
            for pin, net in connections.items():
                if net not in activity:
                    missing += 1
                    continue
                lines.append(f"   ({saif_name(pin)} {saif_values(activity[net])})\n")
            if lines:
                written += len(lines)
                handle.write(f" (INSTANCE {name}\n  (NET\n{''.join(lines)}  )\n )\n")
        handle.write(")\n)\n")
    return written, missing


def saif_values(values):
    zero, one, unknown, toggles = values
    return f"(T0 {zero}) (T1 {one}) (TX {unknown}) (TC {toggles})"
