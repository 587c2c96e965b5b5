#!/usr/bin/env python3
import argparse
import bisect
import csv
import hashlib
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
RULE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class InputError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# LEF

def read_tech(path, needs):
    """{layer: {pitch, width, spacing, height, thickness}} for the layers in needs {layer: keys}."""
    names = set(needs)
    layers = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = words[1] if words[1] in names else None
            if current:
                layers[current] = {}
        elif words[0] == "END" and current and words[1:] == [current]:
            current = None
        elif current and words[0] in ("PITCH", "WIDTH", "SPACING", "HEIGHT", "THICKNESS") and len(words) >= 2:
            key = words[0].lower()
            if key not in layers[current]:
                layers[current][key] = float(words[1].rstrip(";"))
    for name, keys in needs.items():
        missing = [key for key in keys if key not in layers.get(name, {})]
        if missing:
            raise InputError(f"{path}: layer {name} has no {', '.join(missing)}")
    return layers


def read_macro(path, macro, strap_layer):
    """Size, full-height straps on strap_layer [(centre, net, width)] and the deepest signal pin."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise InputError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1), re.M)
    if not size:
        raise InputError(f"{path}: MACRO {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    straps = []
    pin_depth = 0.0
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        name, pin_text = pin.group(1), pin.group(2)
        supply = re.search(r"USE\s+(POWER|GROUND)", pin_text)
        layer = None
        for words in (line.split() for line in pin_text.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and len(words) >= 5:
                x1, y1, x2, y2 = (float(value.rstrip(";")) for value in words[1:5])
                if supply and layer == strap_layer and y2 - y1 >= height / 2:
                    straps.append(((x1 + x2) / 2, name, x2 - x1))
                elif not supply:
                    pin_depth = max(pin_depth, x2 - x1, y2 - y1)
    straps = sorted(set(straps))
    if len(straps) < 2:
        raise InputError(f"{path}: MACRO {macro} has fewer than two full-height {strap_layer} supply straps")
    return width, height, straps, pin_depth


# DEF

def statements(path, section):
    """Each ';'-ended statement of a DEF section, as a list of tokens."""
    inside = False
    found = False
    pending = []
    with open(path) as stream:
        for line in stream:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not inside:
                if words[:1] == [section] and len(words) >= 2:
                    inside = found = True
                continue
            if words[:2] == ["END", section]:
                if pending:
                    raise InputError(f"{path}: {section} ends inside a statement: {' '.join(pending[:8])}")
                return
            pending.extend(words)
            if pending and pending[-1] == ";":
                yield pending
                pending = []
    if not found:
        raise InputError(f"{path}: no {section} section")
    raise InputError(f"{path}: {section} section has no END")


def read_header(path):
    units = None
    tracks = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["TRACKS"] and len(words) >= 9 and words[3] == "DO" and words[5] == "STEP":
                for layer in words[8:]:
                    if layer != ";":
                        tracks[(words[1], layer)] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    return units, tracks


def rule_widths(path, layer):
    """{rule: width on layer} of the DEF's non-default rules, in database units."""
    widths = {}
    rule = None
    inside = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["NONDEFAULTRULES"]:
                inside = True
            elif words[:2] == ["END", "NONDEFAULTRULES"] or words[:1] in (["COMPONENTS"], ["NETS"]):
                break
            elif inside and words[:1] == ["-"] and len(words) >= 2:
                rule = words[1]
            elif inside and words[:3] == ["+", "LAYER", layer] and "WIDTH" in words[:-1]:
                widths[rule] = int(words[words.index("WIDTH") + 1])
    return widths


def read_components(path):
    """{name: (master, x, y, orient)}; x and y are None for an unplaced instance."""
    found = {}
    for words in statements(path, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}: unreadable component {' '.join(words[:6])}")
        place = (None, None, None)
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                if place[2] not in ORIENTS:
                    raise InputError(f"{path}: component {words[1]} has orientation {place[2]}")
                break
        found[words[1]] = (words[2],) + place
    return found


def net_segments(words, layers, path):
    """Wire segments of one net statement: [(layer, x1, y1, x2, y2)] in database units."""
    segments = []
    count = len(words)
    index = 0

    def fail(text):
        raise InputError(f"{path}: net {words[1]}: {text} near token {index}")

    while index < count:
        if not (words[index] == "+" and index + 1 < count and words[index + 1] in WIRING):
            index += 1
            continue
        index += 2
        layer = None
        previous = None
        after_via = False
        while index < count and words[index] not in ("+", ";"):
            word = words[index]
            if layer is None or word == "NEW":
                if word == "NEW":
                    index += 1
                layer = words[index]
                if layer not in layers:
                    fail(f"wire on layer {layer}, which has no TRACKS")
                previous, after_via = None, False
                index += 1
                while index < count and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if words[index] == "TAPER" else 2
            elif word in ("(", "VIRTUAL"):
                virtual = word == "VIRTUAL"
                if virtual:
                    index += 1
                if words[index] != "(":
                    fail("expected '('")
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3):
                    fail(f"point with {len(values)} values")
                if after_via:
                    fail("the path goes on after a via, which this reader does not follow")
                try:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                except (TypeError, ValueError):
                    fail(f"bad point {' '.join(values)}")
                if previous is not None and not virtual:
                    if x != previous[0] and y != previous[1]:
                        fail("a wire segment that is not horizontal or vertical")
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
                index = end + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    fail("bad RECT")
                index += 7
            elif word == "MASK":
                index += 2
            else:
                if previous is None:
                    fail(f"via {word} before any point")
                after_via = True
                index += 1
                if index < count and words[index] in ORIENTS:
                    index += 1
    return segments


def net_pins(words):
    """(instance, pin) pairs of a net statement, PIN for a port."""
    pins = []
    index = 2
    while index + 3 < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index = words.index(")", index) + 1
    return pins


def read_nets(path, layers, connections=None):
    nets = {}
    for words in statements(path, "NETS"):
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"{path}: unreadable net {' '.join(words[:6])}")
        nets[words[1]] = net_segments(words, layers, path)
        if connections is not None:
            connections[words[1]] = net_pins(words)
    return nets


# EXTRACTION RULES

def read_rules(path):
    """{(layer, pattern): [(distance, coupling, to_plane)]} from an OpenRCX pattern file."""
    tables = {}
    key = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 4 and words[2] in ("OVER", "UNDER") and words[3].isdigit():
            key = (RULE_LAYERS[int(words[1]) - 1], " ".join(words[2:]))
            tables[key] = []
        elif words[:2] == ["END", "DIST"]:
            key = None
        elif key and len(words) == 4 and re.match(r"^[\d.eE+-]+$", words[0]):
            tables[key].append(tuple(float(word) for word in words[:3]))
    return tables


def plane_capacitance(tables, layer, pattern, path):
    """Capacitance per um (fF) to a plane, at the widest distance of the table."""
    rows = tables.get((layer, pattern))
    if not rows:
        raise InputError(f"{path}: no table for {layer} {pattern}")
    return max(rows)[2] * 1000.0


# GEOMETRY

def clip(segment, box):
    """Part of an axis-parallel segment inside a box, or None."""
    _, x1, y1, x2, y2 = segment
    low_x, high_x = sorted((x1, x2))
    low_y, high_y = sorted((y1, y2))
    left, bottom, right, top = box
    low_x, high_x = max(low_x, left), min(high_x, right)
    low_y, high_y = max(low_y, bottom), min(high_y, top)
    if low_x > high_x or low_y > high_y or (low_x == high_x and low_y == high_y):
        return None
    return low_x, low_y, high_x, high_y


def usable_tracks(first, count, step, left_edge, right_edge, width, spacing):
    low = left_edge + spacing + width / 2
    high = right_edge - spacing - width / 2
    return [first + step * index for index in range(count)
            if low - 1e-6 <= first + step * index <= high + 1e-6]


def most_at_once(spans):
    events = sorted([(low, 1) for low, high in spans] + [(high, -1) for low, high in spans],
                    key=lambda event: (event[0], event[1]))
    best = level = 0
    for _, change in events:
        level += change
        best = max(best, level)
    return best


# REPORT

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Top-level wires over the partitions, by net and strap gap.")
    parser.add_argument("--def", dest="def_file", default="build/fdc_top/final/fdc_top.def")
    parser.add_argument("--slice-lef", default="build/fdc_top/slice/fdc_slice.lef",
                        help="the partition abstract that the top was routed with")
    parser.add_argument("--slice-def", default="build/fdc_slice/final/fdc_slice.def")
    parser.add_argument("--tech-lef", default=None)
    parser.add_argument("--rules", default=None)
    parser.add_argument("--macro", default="fdc_slice")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--out", default="-")
    parser.add_argument("--estimates",
                        help="a CSV of the added capacitance per net, of each partition instance and of the top")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    tech_lef = args.tech_lef or f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    rules_file = args.rules or f"{pdk_root}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

    try:
        report, added, top_added = build_report(args, tech_lef, rules_file)
        if args.estimates:
            write_estimates(args.estimates, {**added, **top_added})
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"over_partition_routes: {error}", file=sys.stderr)
        return 1
    if args.out == "-":
        sys.stdout.write(report)
    else:
        Path(args.out).write_text(report)
        print(f"over_partition_routes: wrote {args.out}", file=sys.stderr)
    if args.estimates:
        print(f"over_partition_routes: wrote {len(added)} partition and {len(top_added)} top estimates "
              f"to {args.estimates}", file=sys.stderr)
    return 0


def write_estimates(path, added):
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["instance", "net", "fF"])
        for (partition, net), value in sorted(added.items(), key=lambda item: (item[0][0], -item[1], item[0][1])):
            table.writerow([partition, net, f"{value:.4f}"])


def build_report(args, tech_lef, rules_file):
    units, tracks = read_header(args.def_file)
    if ("X", args.layer) not in tracks:
        raise InputError(f"{args.def_file}: no TRACKS X for {args.layer}")
    layers = {layer for _, layer in tracks}
    components = read_components(args.def_file)
    partitions = [(name, x, y, orient) for name, (master, x, y, orient) in sorted(components.items())
                  if master == args.macro]
    for name, x, _, _ in partitions:
        if x is None:
            raise InputError(f"{args.def_file}: {name} is not placed")
    if not partitions:
        raise InputError(f"{args.def_file}: no instance of {args.macro}, so no partition to route over")
    for name, _, _, orient in partitions:
        if orient not in ("N", "FS"):
            raise InputError(f"{args.def_file}: {name} is placed {orient}; only N and FS keep the straps in place")
    connections = {}
    nets = read_nets(args.def_file, layers, connections)

    tech = read_tech(tech_lef, {"Metal4": ("height", "thickness"), "Metal5": ("height", "thickness"),
                                args.layer: ("pitch", "width", "spacing", "height", "thickness")})
    top_layer = tech[args.layer]
    side_x, side_y, straps, pin_depth = read_macro(args.slice_lef, args.macro, args.layer)

    # WIRES OVER THE PARTITIONS
    # Pin access wires reach pin_depth into the outline, so the box is shrunk
    # by that much and half a micron more.
    margin = round((pin_depth + 0.5) * units)
    boxes = {name: (x + margin, y + margin, x + round(side_x * units) - margin, y + round(side_y * units) - margin)
             for name, x, y, _ in partitions}
    origin = {name: (x, y) for name, x, y, _ in partitions}
    over = defaultdict(list)
    for net, segments in nets.items():
        for segment in segments:
            for partition, box in boxes.items():
                part = clip(segment, box)
                if part:
                    over[net].append((partition, segment[0], part))

    # STRAP GAPS
    # The top continues the partition's straps on the same pitch, so one
    # more strap on either side bounds the gaps at the partition edges.
    strap_width = straps[0][2]
    strap_pitch = straps[2][0] - straps[0][0]
    step = straps[1][0] - straps[0][0]
    own_straps = straps
    straps = [(straps[0][0] - step, straps[1][1], strap_width)] + straps + \
        [(straps[-1][0] + step, straps[-2][1], strap_width)]
    centres = [centre for centre, _, _ in straps]
    track_first, track_count, track_step = tracks[("X", args.layer)]
    width, spacing, pitch = top_layer["width"], top_layer["spacing"], top_layer["pitch"]

    def gap_of(partition, x):
        relative = (x - origin[partition][0]) / units
        index = bisect.bisect_right(centres, relative) - 1
        if index < 0 or index + 1 >= len(centres):
            return relative, None
        return relative, index

    def gap_name(index):
        left, right = straps[index], straps[index + 1]
        return f"{left[1]} {left[0]:g} to {right[1]} {right[0]:g}"

    available = {}
    for partition, (x0, _) in origin.items():
        for index in range(len(straps) - 1):
            left_edge = x0 / units + straps[index][0] + strap_width / 2
            right_edge = x0 / units + straps[index + 1][0] - strap_width / 2
            available[(partition, index)] = usable_tracks(track_first / units, track_count, track_step / units,
                                                          left_edge, right_edge, width, spacing)
    gap = straps[1][0] - straps[0][0] - strap_width
    by_rule = int((gap - 2 * spacing - width) / pitch + 1e-9) + 1

    # Buffers pass a signal on, so a net between two of them is named by the
    # partition pins and ports that it reaches.
    outputs = defaultdict(list)
    for net, pins in connections.items():
        for instance, pin in pins:
            if pin in ("X", "Y"):
                outputs[instance].append(net)

    def ends_of(net, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen or depth > 12:
            return []
        seen.add(net)
        found = []
        for instance, pin in connections.get(net, []):
            if instance in origin:
                found.append(f"{instance}/{pin}")
            elif instance == "PIN":
                found.append(f"port {pin}")
            elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", components.get(instance, ("",))[0]):
                for following in outputs.get(instance, []):
                    found += ends_of(following, depth + 1, seen)
            elif pin not in ("X", "Y", "Q", "GCLK"):
                found.append(f"top cell {instance}/{pin}")
        return sorted(set(found))

    rows = []
    used = defaultdict(list)
    total_length = 0.0
    too_close = []
    for net in sorted(over, key=lambda name: (-sum(abs(p[2] - p[0]) + abs(p[3] - p[1])
                                                   for _, _, p in over[name]), name)):
        pieces = over[net]
        length = sum(abs(part[2] - part[0]) + abs(part[3] - part[1]) for _, _, part in pieces) / units
        total_length += length
        places = []
        for partition, layer, part in sorted(pieces, key=lambda piece: (piece[0], piece[2])):
            if layer != args.layer or part[0] != part[2]:
                continue
            relative, index = gap_of(partition, part[0])
            used[(partition, index)].append((part[0], part[1], part[3]))
            if index is None:
                places.append(f"{partition} {relative:.2f} outside the straps")
                continue
            tracks_here = available[(partition, index)]
            position = next((number for number, track in enumerate(tracks_here, 1)
                             if abs(track - part[0] / units) < 1e-3), None)
            left_clear = relative - width / 2 - (straps[index][0] + strap_width / 2)
            right_clear = straps[index + 1][0] - strap_width / 2 - relative - width / 2
            if min(left_clear, right_clear) < spacing - 1e-6:
                too_close.append(f"{net} in {partition} at {relative:.2f}")
            track_text = f"track {position} of {len(tracks_here)}" if position else "off the track grid"
            text = f"{partition} {relative:.2f} ({gap_name(index)}, {track_text})"
            if text not in places:
                places.append(text)
        ends = ends_of(net)
        ends = [end for end in ends if not end.startswith("top cell")] or ends
        rows.append([f"``{net}``",
                     ", ".join(ends[:4]) + (f" and {len(ends) - 4} more" if len(ends) > 4 else "")
                     or "none",
                     ", ".join(sorted({partition for partition, _, _ in pieces})),
                     ", ".join(sorted({layer for _, layer, _ in pieces})),
                     f"{length:.1f}",
                     "; ".join(places) or "no vertical run"])

    # A gap at the partition edge lies partly over the channel
    busiest = {}
    for key, spans in used.items():
        if key[1] is None:
            continue
        inner = 0 < straps[key[1]][0] and straps[key[1] + 1][0] < side_x
        at_once = most_at_once([(low, high) for _, low, high in spans])
        distinct = len({x for x, _, _ in spans})
        for kind in ("any", "inner") if inner else ("any",):
            if kind not in busiest or (at_once, distinct) > busiest[kind][0]:
                busiest[kind] = ((at_once, distinct), key)

    # PARTITION WIRING
    slice_units, slice_tracks = read_header(args.slice_def)
    slice_nets = read_nets(args.slice_def, {layer for _, layer in slice_tracks})
    per_layer = defaultdict(float)
    for segments in slice_nets.values():
        for layer, x1, y1, x2, y2 in segments:
            per_layer[layer] += (abs(x2 - x1) + abs(y2 - y1)) / slice_units

    # COUPLING TO PARTITION NETS
    # The rules give a Metal5 wire under a TopMetal1 plane and a Metal4 wire
    # under one, per um of the lower wire. A crossing is counted over the
    # TopMetal1 width plus the vertical gap on either side. A Metal4 run in the
    # footprint of a top wire is counted at the full plane value, which is an
    # upper bound because Metal5 in between is ignored.
    tables = read_rules(rules_file)
    metal5_plane = plane_capacitance(tables, "Metal5", "UNDER 6", rules_file)
    metal4_plane = plane_capacitance(tables, "Metal4", "UNDER 6", rules_file)
    top_plane = plane_capacitance(tables, args.layer, "OVER 5", rules_file)
    gap56 = top_layer["height"] - tech["Metal5"]["height"] - tech["Metal5"]["thickness"]
    crossing_cap = metal5_plane * (width + 2 * gap56)
    reach = round((width / 2 + 0.1) * slice_units)

    metal5 = sorted((y1, min(x1, x2), max(x1, x2), net) for net, segments in slice_nets.items()
                    for layer, x1, y1, x2, y2 in segments if layer == "Metal5" and y1 == y2 and x1 != x2)
    metal4 = sorted((x1, min(y1, y2), max(y1, y2), net) for net, segments in slice_nets.items()
                    for layer, x1, y1, x2, y2 in segments if layer == "Metal4" and x1 == x2 and y1 != y2)
    metal5_y = [entry[0] for entry in metal5]
    metal4_x = [entry[0] for entry in metal4]
    added = defaultdict(float)
    crossings = defaultdict(int)
    parallel = defaultdict(float)
    scale = slice_units / units
    for (partition, index), spans in used.items():
        x0, y0 = origin[partition]
        for x, low, high in spans:
            local_x = round((x - x0) * scale)
            local_low, local_high = round((low - y0) * scale), round((high - y0) * scale)
            for y, left, right, net in metal5[bisect.bisect_left(metal5_y, local_low):
                                              bisect.bisect_right(metal5_y, local_high)]:
                if left <= local_x <= right:
                    crossings[(partition, net)] += 1
                    added[(partition, net)] += crossing_cap
            for wire_x, bottom, top, net in metal4[bisect.bisect_left(metal4_x, local_x - reach):
                                                  bisect.bisect_right(metal4_x, local_x + reach)]:
                run = (min(top, local_high) - max(bottom, local_low)) / slice_units
                if run > 0:
                    parallel[(partition, net)] += run
                    added[(partition, net)] += run * metal4_plane

    # COUPLING TO TOP NETS
    # Seen from the top, the partition under a wire is at most a Metal5 plane. The whole outline
    # counts here, pin access band included, so that the estimate stays an upper bound.
    wide_rules = sorted(rule for rule, value in rule_widths(args.def_file, args.layer).items()
                        if value > round(width * units))
    if wide_rules:
        raise InputError(f"{args.def_file}: rules {' '.join(wide_rules)} draw {args.layer} wider than {width:g} um, "
                         f"which its plane value per um does not cover")
    outlines = [(x, y, x + round(side_x * units), y + round(side_y * units)) for _, x, y, _ in partitions]
    top_length = defaultdict(float)
    for net, segments in nets.items():
        for segment in segments:
            if segment[0] != args.layer:
                continue
            for outline in outlines:
                part = clip(segment, outline)
                if part:
                    top_length[net] += (part[2] - part[0] + part[3] - part[1]) / units
    top_added = {("top", net): length * top_plane for net, length in top_length.items()}

    own = {}
    for net, segments in slice_nets.items():
        own[net] = sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in segments) / slice_units
    typical_length = sorted(own.values())[len(own) // 2] if own else 0.0

    # OUTPUT
    lines = []
    lines.append(".. Generated by scripts/over_partition_routes.py. Do not edit; run it again.")
    lines.append("")
    lines.append(f"Generated by ``python3 scripts/over_partition_routes.py --def {args.def_file} "
                 f"--slice-lef {args.slice_lef} --slice-def {args.slice_def}`` from "
                 f"{Path(args.def_file).name} (sha256 {digest(args.def_file)}), "
                 f"{Path(args.slice_lef).name} ({digest(args.slice_lef)}) and "
                 f"{Path(args.slice_def).name} ({digest(args.slice_def)}).")
    lines.append("")
    lines.append(f"Wires over a partition, more than {pin_depth + 0.5:.2f} um inside its outline "
                 f"(pin access excluded). Positions are the wire centre from the partition's origin.")
    lines.append("")
    lines += list_table(["Net", "Partition pins and ports", "Crossed", "Layers", "Length over (um)", "Tracks"],
                        rows, [10, 16, 10, 8, 8, 48])
    lines.append("")
    lines.append(f"{len(rows)} nets, {total_length:.0f} um over the partitions.")
    if too_close:
        lines.append(f"Closer than {spacing:g} um to a strap: {', '.join(too_close)}.")
    lines.append("")

    summary = [
        ["Partition straps on " + args.layer,
         f"{strap_width:g} um wide, {strap_pitch:g} um pitch, "
         f"{own_straps[0][1]} at {own_straps[0][0]:g} um, {own_straps[1][1]} at {own_straps[1][0]:g} um"],
        [f"{args.layer} rules", f"pitch {pitch:g} um, width {width:g} um, spacing {spacing:g} um"],
        ["Clear width between two straps", f"{gap:g} um"],
        ["Tracks in a gap, by the rules", f"{by_rule} (or {by_rule - 1}, depending on the track phase)"],
    ]
    for partition in sorted(origin):
        counts = sorted({len(available[(partition, index)]) for index in range(len(straps) - 1)})
        summary.append([f"Tracks in a gap on the top's grid, {partition}",
                        " or ".join(str(count) for count in counts)])
    for kind, label in (("any", "Busiest gap"), ("inner", "Busiest gap with both straps inside")):
        if kind in busiest:
            (at_once, distinct), (partition, index) = busiest[kind]
            summary.append([label,
                            f"{partition}, {gap_name(index)}: {at_once} wires side by side, "
                            f"{distinct} tracks used, of {len(available[(partition, index)])}"])
    lines += list_table(["Item", "Value"], summary, [30, 70])
    lines.append("")

    layer_rows = [[layer, f"{per_layer.get(layer, 0.0):.0f}"] for layer in RULE_LAYERS if layer in slice_tracks
                  or per_layer.get(layer)]
    lines.append(f"Signal wire of the partition by layer, from {Path(args.slice_def).name}:")
    lines.append("")
    lines += list_table(["Layer", "Wire (um)"], [row for row in layer_rows if ("X", row[0]) in slice_tracks],
                        [30, 30])
    lines.append("")

    worst = sorted(added.items(), key=lambda item: -item[1])[:5]
    values = sorted(added.values())
    coupling = [
        [f"A top {args.layer} wire to everything under it, at most (a Metal5 plane)", f"{top_plane:.4f} fF/um"],
        [f"Metal5 wire under a {args.layer} plane", f"{metal5_plane:.4f} fF/um"],
        [f"Metal4 wire under a {args.layer} plane, no Metal5 between", f"{metal4_plane:.4f} fF/um"],
        [f"One top wire crossing a Metal5 wire ({width:g} + 2 x {gap56:.2f} um wide)", f"{crossing_cap:.3f} fF"],
        ["Partition nets under top wires", f"{len(values)}"],
        ["Added to such a net, median and largest",
         f"{values[len(values) // 2]:.2f} fF and {values[-1]:.2f} fF" if values else "none"],
        ["Median wire of a partition net", f"{typical_length:.0f} um"],
    ]
    for (partition, net), value in worst:
        coupling.append([f"``{net}`` in {partition}, own wire {own[net]:.0f} um",
                         f"{value:.2f} fF: {crossings[(partition, net)]} crossings "
                         f"({crossings[(partition, net)] * crossing_cap:.2f} fF) and "
                         f"{parallel[(partition, net)]:.0f} um of Metal4 under a top wire "
                         f"({parallel[(partition, net)] * metal4_plane:.2f} fF, upper bound)"])
    lines.append(f"Coupling from the top's {args.layer} to the partition's wires, from "
                 f"{Path(rules_file).name}:")
    lines.append("")
    lines += list_table(["Item", "Value"], coupling, [45, 55])
    lines.append("")
    return "\n".join(lines), added, top_added


if __name__ == "__main__":
    sys.exit(main())
