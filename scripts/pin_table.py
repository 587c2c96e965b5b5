#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

# Shape transforms of the DEF orientations, about the pin's origin
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
SUPPLY = {"POWER", "GROUND"}


class InputError(Exception):
    pass


# DEF

def read_def(path):
    """Die box and pins {name: (direction, use, [(layer, x1, y1, x2, y2)])} in um."""
    units = None
    die = None
    pins = {}
    inside = False
    pending = []
    with open(path) as stream:
        for line in stream:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            pending.extend(words)
            if pending and pending[-1] == ";":
                name, pin = read_def_pin(pending, path)
                pins[name] = pin
                pending = []
        else:
            raise InputError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA before the pins")
    scale = 1.0 / units
    die = [value * scale for value in die]
    for name, (direction, use, shapes) in pins.items():
        pins[name] = (direction, use, [(layer, *(value * scale for value in box)) for layer, *box in shapes])
    return die, pins


def read_def_pin(words, path):
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"{path}: unreadable pin {' '.join(words[:6])}")
    name = words[1]
    direction = "INOUT"
    use = "SIGNAL"
    shapes = []
    port = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word == "PORT":
            port = []
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                raise InputError(f"{path}: pin {name}: unreadable LAYER shape")
            port.append((layer, int(words[index + 1]), int(words[index + 2]),
                         int(words[index + 5]), int(words[index + 6])))
            index += 8
            continue
        elif word in ("POLYGON", "VIA"):
            raise InputError(f"{path}: pin {name} has a {word} shape, which this table does not read")
        elif word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(":
                raise InputError(f"{path}: pin {name}: unreadable placement")
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient not in TRANSFORMS:
                raise InputError(f"{path}: pin {name}: orientation {orient}")
            for layer, x1, y1, x2, y2 in port:
                a = TRANSFORMS[orient](x1, y1)
                b = TRANSFORMS[orient](x2, y2)
                shapes.append((layer, x + min(a[0], b[0]), y + min(a[1], b[1]),
                               x + max(a[0], b[0]), y + max(a[1], b[1])))
            port = []
            index += 6
            continue
        index += 1
    if port:
        raise InputError(f"{path}: pin {name} has shapes but no placement")
    return name, (direction, use, shapes)


# LEF

def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise InputError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1), re.M)
    if not size:
        raise InputError(f"{path}: MACRO {macro} has no SIZE")
    die = [0.0, 0.0, float(size.group(1)), float(size.group(2))]
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        name, pin_text = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_text)
        use = re.search(r"USE\s+(\w+)", pin_text)
        shapes = []
        layer = None
        for words in (line.split() for line in pin_text.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise InputError(f"{path}: pin {name}: RECT without a layer")
                shapes.append((layer, *(float(value.rstrip(";")) for value in words[1:5])))
            elif words[:1] == ["POLYGON"]:
                raise InputError(f"{path}: pin {name} has a POLYGON, which this table does not read")
        pins[name] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL", shapes)
    return die, pins


# TABLE

def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    edge = min(distances, key=distances.get)
    return edge, (centre_y if edge in ("west", "east") else centre_x), distances[edge]


def bus_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}")
    return lines


def signal_rows(pins, die, bits):
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    groups = defaultdict(list)
    for name, (direction, use, shapes) in pins.items():
        if use in SUPPLY:
            continue
        if len(shapes) != 1:
            raise InputError(f"pin {name} has {len(shapes)} shapes; a signal pin must have exactly one")
        edge, position, inset = edge_of(shapes[0], die)
        if inset > 5.0:
            raise InputError(f"pin {name} lies {inset:.2f} um inside the {edge} edge")
        base, bit = bus_name(name)
        key = (edge, name if bits else base, shapes[0][0], direction.lower())
        groups[key].append((position, bit, name))
    rows = []
    for (edge, base, layer, direction), members in sorted(
            groups.items(), key=lambda item: (order[item[0][0]], min(member[0] for member in item[1]))):
        positions = sorted(member[0] for member in members)
        indices = [member[1] for member in members if member[1] is not None]
        if indices:
            label = f"``{base}[{max(indices)}:{min(indices)}]``"
        else:
            label = f"``{base}``"
        if len(positions) <= 3:
            where = ", ".join(f"{position:.2f}" for position in positions)
        else:
            steps = sorted({round(b - a, 2) for a, b in zip(positions, positions[1:])})
            step = f", every {steps[0]:g} um" if len(steps) == 1 else f", {steps[0]:g} to {steps[-1]:g} um apart"
            where = f"{positions[0]:.2f} to {positions[-1]:.2f}{step}"
        rows.append([edge, label, str(len(members)), layer, direction, where])
    return rows


def supply_rows(pins, die):
    rows = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use not in SUPPLY:
            continue
        by_layer = defaultdict(list)
        for shape in shapes:
            by_layer[shape[0]].append(shape)
        for layer, boxes in sorted(by_layer.items()):
            long_boxes = [box for box in boxes if max(box[3] - box[1], box[4] - box[2]) >= 10.0]
            short_boxes = [box for box in boxes if box not in long_boxes]
            edges = sorted({edge_of(box, die)[0] for box in short_boxes})
            short_text = f"{len(short_boxes)} short shapes at the {' and '.join(edges)} edges"
            if not long_boxes:
                rows.append([f"``{name}``", layer, short_text])
                continue
            if any(box[3] - box[1] > box[4] - box[2] for box in long_boxes):
                raise InputError(f"{name} has horizontal {layer} pin shapes, which this table does not sum up")
            runs = defaultdict(list)
            for box in long_boxes:
                runs[round((box[1] + box[3]) / 2, 3)].append((box[2], box[4]))
            widths = sorted({round(box[3] - box[1], 3) for box in long_boxes})
            centres = sorted(runs)
            steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
            pitch = max(set(steps), key=steps.count) if steps else 0.0
            phases = [round(centre % pitch, 3) if pitch else centre for centre in centres]
            phase = max(set(phases), key=phases.count)
            on_grid = [centre for centre, value in zip(centres, phases) if value == phase]
            off_grid = [centre for centre, value in zip(centres, phases) if value != phase]
            text = (f"{len(on_grid)} straps {'/'.join(f'{width:g}' for width in widths)} um wide "
                    f"at x = {phase:g} + {pitch:g} k um.")
            patterns = defaultdict(list)
            for centre in centres:
                patterns[tuple((round(low, 2), round(high, 2)) for low, high in sorted(runs[centre]))].append(centre)
            for spans, members in sorted(patterns.items(), key=lambda item: item[1][0]):
                where = (", ".join(f"{centre:g}" for centre in members) if len(members) <= 4
                         else f"{members[0]:g} to {members[-1]:g} ({len(members)} straps)")
                if len(spans) > 4:
                    extent = f"{len(spans)} pieces from y {spans[0][0]:g} to {spans[-1][1]:g}"
                else:
                    extent = ", ".join(f"y {low:g} to {high:g}" for low, high in spans)
                grid = "" if members[0] in on_grid else " (off the grid)"
                text += f" At x = {where}{grid}: {extent}."
            if short_boxes:
                text += f" Also {short_text}."
            rows.append([f"``{name}``", layer, text])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Pin table of a block from its DEF or abstract LEF.")
    parser.add_argument("view", nargs="?", default="build/fdc_top/final/fdc_top.def",
                        help="DEF, or LEF with --macro")
    parser.add_argument("--macro", default="fdc_top")
    parser.add_argument("--bits", action="store_true", help="one row for each bit")
    parser.add_argument("--out", default="-")
    args = parser.parse_args()

    try:
        if args.view.endswith(".lef"):
            die, pins = read_lef(args.view, args.macro)
        else:
            die, pins = read_def(args.view)
        if not any(use not in SUPPLY for _, use, _ in pins.values()):
            raise InputError(f"{args.view}: no signal pins")
        rows = signal_rows(pins, die, args.bits)
        supplies = supply_rows(pins, die)
        digest = hashlib.sha256(Path(args.view).read_bytes()).hexdigest()[:12]
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    command = " ".join(["python3 scripts/pin_table.py"] + sys.argv[1:])
    lines = [".. Generated by scripts/pin_table.py. Do not edit; run it again.", "",
             f"Generated by ``{command}`` from {Path(args.view).name} (sha256 {digest}). "
             f"Positions are pin centres in um from the block's origin, along the edge "
             f"(y on the west and east edges, x on the south and north edges).", ""]
    lines += list_table(["Edge", "Pins", "Count", "Layer", "Direction", "Position (um)"], rows, [8, 24, 7, 9, 9, 43])
    lines += ["", f"Supply pins of the {die[2] - die[0]:g} x {die[3] - die[1]:g} um block:", ""]
    lines += list_table(["Net", "Layer", "Shapes"], supplies, [10, 12, 78])
    lines.append("")
    text = "\n".join(lines)
    if args.out == "-":
        sys.stdout.write(text)
    else:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
