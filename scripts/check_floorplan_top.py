#!/usr/bin/env python3
import argparse
import re
import sys

KEEPOUT_UM = 500.0
MAX_CHANNEL_UM = 30.0
PARTITION_UTILIZATION = 0.62
PARTITION = "fdc_slice"
PARTITION_COUNT = 4
SRAM_PREFIX = "RM_IHPSG13_"
SRAM_COUNT = 2
TOP_SIGNAL_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
NON_CELLS = ("sg13g2_fill_", "sg13g2_decap_")
SCAN_FLOP = "sg13g2_sdfrb"
CHAIN_COUNT = 6
CHAIN_CLOCKS = ["clk_core"] * 4 + ["clk_cam", "clk_ahb"]
FIRST_STAGE = "stage1"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Ports by side; the north ports must also stay west of the keep-out.
SIDES = [
    ("west", r"^(clk_cam|rst_cam_n|cam_.*)$"),
    ("east", r"^rec_.*$"),
    ("south", r"^(clk_ahb|rst_ahb_n|ahb_.*|clk_core|rst_core_n|scan_.*)$"),
    ("north", r"^(enc_a|enc_b|trig_.*)$"),
]

# Corners of the master's pin edge after each DEF orientation, as fractions
# of the placed width and height, for a master whose pins are on its south edge.
SOUTH_EDGE_AFTER = {"N": "south", "FN": "south", "S": "north", "FS": "north",
                    "W": "east", "FW": "west", "E": "west", "FE": "east"}
TURNED = {"W", "E", "FW", "FE"}


# READING

def read_lef_sizes(paths):
    sizes = {}
    pin_edges = {}
    for path in paths:
        macro = pin = None
        supply = False
        lows = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, lows = words[1], []
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, supply = words[1], False
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supply = True
            elif pin and not supply and words[0] == "RECT":
                lows.append(float(words[2]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                if lows:
                    pin_edges[macro] = "south" if max(lows) < 1.0 else "other"
                macro = None
    return sizes, pin_edges


def section(text, name, required=True):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        if required:
            raise SystemExit("check_floorplan_top: no %s section" % name)
        return ""
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
        elif entry.strip():
            name = entry.split()[1] if len(entry.split()) > 1 else "?"
            components.append((name, entry.split()[2] if len(entry.split()) > 2 else "?", None, None, None))
    pins = {}
    for entry in section(text, "PINS", required=False).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.findall(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        location = (float(place.group(2)) / units, float(place.group(3)) / units) if place else None
        pins[name.group(1)] = (location, layers, special)
    via_layers = {}
    if re.search(r"^VIAS\s+\d+", text, re.M):
        for entry in section(text, "VIAS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                via_layers[name.group(1)] = set(re.findall(r"(?:LAYER|LAYERS)\s+(\S+)(?:\s+(\S+)\s+(\S+))?", entry)[0]) \
                    if "LAYERS" in entry else set(re.findall(r"RECT\s+(\S+)", entry))
    shapes = []
    for block_name in ("SPECIALNETS", "NETS"):
        if not re.search(r"^%s\s+\d+" % block_name, text, re.M):
            continue
        body = section(text, block_name)
        for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+", body)[1:]:
            match = re.match(r"(\S+)\s+(\d+\s+)?(?:\+\s*SHAPE\s+\S+\s+)?(?:\+\s*MASK\s+\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)(\w*)", piece)
            if not match:
                continue
            layer = match.group(1)
            width = float(match.group(2)) / units if match.group(2) else 0.5
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(3))
            layers = {layer} | via_layers.get(match.group(4), set())
            shapes.append((block_name, layers, points, width))
        for match in re.finditer(r"\+\s+(?:RECT|POLYGON)\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            shapes.append((block_name, {match.group(1)}, [match.group(2, 3), match.group(4, 5)], 0.0))
    nets = {}
    if re.search(r"^NETS\s+\d+", text, re.M):
        for entry in section(text, "NETS").split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                head = entry.split("+")[0]
                nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    blockages = []
    if re.search(r"^BLOCKAGES\s+\d+", text, re.M):
        for entry in section(text, "BLOCKAGES").split(";"):
            kind = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", entry)
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if kind and rect and "SOFT" not in entry and "PARTIAL" not in entry:
                blockages.append((kind.group(2) or "PLACEMENT", [float(v) / units for v in rect.groups()]))
    return units, die, rows, components, pins, shapes, blockages, nets


# SCAN CHAINS

def trace_chains(components, nets):
    masters = {c[0]: c[1] for c in components}
    loads = {}
    driver_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            driver_net[(inst, pin)] = net

    def clock_port(inst):
        net = driver_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if any(i == "PIN" for i, _ in nets[net]):
                return next(p for i, p in nets[net] if i == "PIN")
            source = next(((i, p) for i, p in nets[net] if i != "PIN" and p in ("X", "Y", "GCLK")), None)
            if source is None:
                return None
            net = driver_net.get((source[0], "CLK")) or driver_net.get((source[0], "A"))
        return None

    def next_stage(net, chain):
        # The next scan flop, partition or scan_out port behind buffers and inverters
        stack, visited = [net], set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if ("PIN", "scan_out[%d]" % chain) in nets[current]:
                return ("port", None)
            for inst, pin in loads.get(current, []):
                master = masters.get(inst, "")
                if pin == "SCD" and master.startswith(SCAN_FLOP):
                    return ("flop", inst)
                if master == PARTITION and pin == "scan_in[%d]" % chain:
                    return ("partition", inst)
            for inst, pin in loads.get(current, []):
                master = masters.get(inst, "")
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate\w*|inv)_\d+$", master):
                    output = "Y" if master.startswith("sg13g2_inv") else "X"
                    if driver_net.get((inst, output)):
                        stack.append(driver_net[(inst, output)])
        return (None, None)

    chains = {}
    for chain in range(CHAIN_COUNT):
        net = driver_net.get(("PIN", "scan_in[%d]" % chain))
        flops = []
        complete = False
        for _ in range(len(components) + 1):
            if net is None:
                break
            kind, inst = next_stage(net, chain)
            if kind == "port":
                complete = True
                break
            if kind == "flop":
                flops.append(inst)
                net = driver_net.get((inst, "Q"))
            elif kind == "partition":
                net = driver_net.get((inst, "scan_out[%d]" % chain))
            else:
                break
        chains[chain] = (complete, flops, set(clock_port(f) for f in flops))
    return chains


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, name, detail):
        print("%-4s %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def placed_box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def utilization(path, sizes):
    _, die, rows, components, _, _, _, _ = read_def(path)
    if not rows:
        raise SystemExit("check_floorplan_top: %s has no rows" % path)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows))
    heights = sorted(set(r[1] for r in rows))
    steps = [b - a for a, b in zip(heights, heights[1:])]
    row_height = min(steps) if steps else die[3] - heights[-1]
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    used = 0.0
    for component in components:
        master = component[1]
        if master.startswith(NON_CELLS):
            continue
        if master not in sizes:
            raise SystemExit("check_floorplan_top: no LEF size for %s" % master)
        used += sizes[master][0] * sizes[master][1]
    return used / core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEFs")
    parser.add_argument("--slice-def", required=True, help="placed partition DEF")
    parser.add_argument("--config", required=True, help="top flow config.mk")
    args = parser.parse_args()

    sizes, pin_edges = read_lef_sizes(args.lef)
    units, die, rows, components, pins, shapes, blockages, nets = read_def(args.def_file)
    report = Report()

    # Partitions and channels
    partitions = [c for c in components if c[1] == PARTITION]
    report.item(len(partitions) == PARTITION_COUNT, "partitions", "%d instances of %s" % (len(partitions), PARTITION))
    wrong = [c[0] for c in partitions if c[4] != "N"]
    report.item(not wrong, "partition orientation", "all R0" if not wrong else "not R0: " + " ".join(wrong))
    boxes = [placed_box(c, sizes) for c in partitions if c[2] is not None]
    channels = []
    for index, box in enumerate(boxes):
        for other in boxes[index + 1:]:
            if overlaps(box, other):
                channels.append(-1.0)
                continue
            if box[1] < other[3] and other[1] < box[3]:
                channels.append(max(other[0] - box[2], box[0] - other[2]))
            if box[0] < other[2] and other[0] < box[2]:
                channels.append(max(other[1] - box[3], box[1] - other[3]))
    report.item(bool(channels) and all(0 < c <= MAX_CHANNEL_UM + 1e-6 for c in channels), "channels",
                "widths %s um, limit %.0f" % (" ".join("%.2f" % c for c in sorted(set(channels))), MAX_CHANNEL_UM))
    slice_utilization = utilization(args.slice_def, sizes)
    report.item(slice_utilization <= PARTITION_UTILIZATION + 1e-3, "partition utilization",
                "%.1f%%, limit %.0f%%" % (100 * slice_utilization, 100 * PARTITION_UTILIZATION))

    # SRAMs turned with their pins toward the logic (west)
    srams = [c for c in components if c[1].startswith(SRAM_PREFIX)]
    bad = []
    for sram in srams:
        if pin_edges.get(sram[1]) != "south":
            bad.append("%s (pins not on the LEF's south edge)" % sram[0])
        elif SOUTH_EDGE_AFTER.get(sram[4]) != "west":
            bad.append("%s %s" % (sram[0], sram[4]))
    report.item(len(srams) == SRAM_COUNT and not bad, "sram orientation",
                "%d SRAMs, pins west" % len(srams) if not bad else "pins not west: " + ", ".join(bad))

    # Keep-out in the north-east corner
    keepout = (die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3])
    covered = set(kind for kind, box in blockages
                  if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3])
    missing = [kind for kind in ["PLACEMENT"] + ROUTING_LAYERS if kind not in covered]
    report.item(not missing, "keep-out blockages", "placement and every routing layer" if not missing
                else "missing: " + " ".join(missing))
    inside = []
    for component in components:
        if component[2] is None or component[1] not in sizes:
            inside.append(component[0] + " (unplaced or unknown)")
        elif overlaps(placed_box(component, sizes), keepout):
            inside.append(component[0])
    report.item(not inside, "keep-out cells", "none in the %.0f um corner" % KEEPOUT_UM if not inside
                else "%d: %s" % (len(inside), " ".join(inside[:5])))
    wires = []
    for block_name, layers, points, width in shapes:
        coordinates = []
        last = [0, 0]
        for x, y in points:
            last = [last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units]
            coordinates.append(tuple(last))
        xs = [p[0] for p in coordinates]
        ys = [p[1] for p in coordinates]
        # Special wires end flush at their points; regular wires run half a
        # width past them. Vias are taken at their centre.
        half = width / 2.0
        along = 0.0 if block_name == "SPECIALNETS" else half
        if len(coordinates) == 1:
            half = along = 0.0
        vertical = len(set(xs)) == 1
        bloat_x = half if vertical else along
        bloat_y = along if vertical else half
        if overlaps((min(xs) - bloat_x, min(ys) - bloat_y, max(xs) + bloat_x, max(ys) + bloat_y), keepout):
            wires.append("%s %s at (%.1f, %.1f)" % (block_name.lower(), "/".join(sorted(layers)), xs[0], ys[0]))
    keepout_pins = [name for name, (location, _, special) in pins.items()
                    if location and not special and overlaps((location[0], location[1], location[0] + 1e-3, location[1] + 1e-3), keepout)]
    report.item(not wires and not keepout_pins, "keep-out routing",
                "no wire, via or pin" if not wires and not keepout_pins
                else "%d shapes, %d pins: %s" % (len(wires), len(keepout_pins), "; ".join(wires[:3] + keepout_pins[:3])))

    # Pin sides
    misplaced = []
    unmatched = []
    for name, (location, _, special) in sorted(pins.items()):
        if special:
            continue
        side = next((s for s, pattern in SIDES if re.match(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if side is None:
            unmatched.append(name)
            continue
        if location is None:
            misplaced.append(name + " unplaced")
            continue
        x, y = location
        actual = {"west": x <= 1.0, "east": x >= die[2] - 1.0, "south": y <= 1.0, "north": y >= die[3] - 1.0}
        if not actual[side] or (side == "north" and x >= keepout[0]):
            misplaced.append("%s (%s)" % (name, side))
    report.item(not misplaced and not unmatched, "pin sides",
                "%d signal pins" % sum(1 for p in pins.values() if not p[2]) if not misplaced and not unmatched
                else "wrong side: %s, no side: %s" % (" ".join(misplaced[:5]) or "none", " ".join(unmatched[:5]) or "none"))

    # Routing layers
    config = open(args.config).read()
    top = re.search(r"^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    allowed = ROUTING_LAYERS[1:ROUTING_LAYERS.index(TOP_SIGNAL_LAYER) + 1]
    report.item(top is not None and top.group(1) in allowed, "routing layers",
                "MAX_ROUTING_LAYER %s, limit %s" % (top.group(1) if top else "unset", TOP_SIGNAL_LAYER))
    chip_shapes = [s for s in shapes if CHIP_LAYER in s[1] or "TopVia2" in s[1]]
    chip_pins = [name for name, (_, layers, _) in pins.items() if CHIP_LAYER in layers]
    report.item(not chip_shapes and not chip_pins, "no %s" % CHIP_LAYER,
                "no shape or pin" if not chip_shapes and not chip_pins
                else "%d shapes, %d pins" % (len(chip_shapes), len(chip_pins)))

    # Scan chains: one clock each, none ending on a synchronizer's first stage
    chains = trace_chains(components, nets)
    problems = []
    for chain, (complete, flops, clocks) in sorted(chains.items()):
        if not complete or not flops:
            problems.append("%d broken" % chain)
        elif clocks != {CHAIN_CLOCKS[chain]}:
            problems.append("%d on %s" % (chain, " ".join(sorted(str(c) for c in clocks))))
        elif FIRST_STAGE in flops[-1]:
            problems.append("%d ends on %s" % (chain, flops[-1]))
    report.item(not problems, "scan chains",
                "%s flops" % "+".join(str(len(chains[c][1])) for c in sorted(chains)) if not problems
                else "; ".join(problems))

    print("%d of the checks failed" % report.failures if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
