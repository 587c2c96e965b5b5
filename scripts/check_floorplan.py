#!/usr/bin/env python3
"""Check the floorplan of the fdc_slice partition in a DEF file."""

import argparse
import os
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FORBIDDEN_LAYERS = ["TopMetal2"]
MIN_ROW_UM = 14.0
GRID_DBU = 5

# Pin groups and the edge that each must sit on
PIN_SIDES = [
    (re.compile(r"^pix_"), "west"),
    (re.compile(r"^lbl_"), "east"),
    (re.compile(r"^(cfg_|clk$|rst_n$|scan_)"), "south"),
]

# Macros, by instance name, and the edge of the core they must sit on
MACRO_SIDES = {"u_gain": "north", "u_buf_df": "west", "u_buf_tr": "south", "u_buf_bf": "east"}
SRAM_SUPPLIES = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}


class CheckError(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(path, macros):
    """Size and pin rectangles on Metal4 of every macro in a LEF file."""
    name = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "block": False}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "Metal4":
                box = tuple(float(value) for value in words[1:5])
                macros[name]["pins"].setdefault(pin, []).append(box)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError("DEF has no %s section" % name)
    return match.group(1)


def transform(box, orient, width, height, origin):
    """Rectangle of a macro's LEF coordinates in the DEF's placed frame."""
    def point(x, y):
        return {
            "N": (x, y), "S": (width - x, height - y),
            "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y),
            "FW": (y, x), "FE": (height - y, width - x),
        }[orient]
    x0, y0 = point(box[0], box[1])
    x1, y1 = point(box[2], box[3])
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1],
            max(x0, x1) + origin[0], max(y0, y1) + origin[1])


PIN_EDGE_NORMAL = {"N": (0, -1), "S": (0, 1), "W": (1, 0), "E": (-1, 0),
                   "FN": (0, -1), "FS": (0, 1), "FW": (-1, 0), "FE": (1, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the partition's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF files")
    parser.add_argument("--min-utilization", type=float, default=0.50)
    parser.add_argument("--max-utilization", type=float, default=0.70)
    parser.add_argument("defs", nargs="+", help="DEF files to check")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(root, "build", "lib", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_dir, name + ".lef")
             for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    macros = {}
    for path in lefs + arguments.lef:
        read_lef(path, macros)

    failed = 0
    passed = 0
    for path in arguments.defs:
        try:
            results = check_def(path, settings, macros, arguments.min_utilization, arguments.max_utilization)
        except (CheckError, OSError, KeyError, ValueError) as error:
            results = [("read", False, str(error))]
        for name, ok, detail in results:
            print("%s %s %s: %s" % ("PASS" if ok else "FAIL", os.path.basename(path), name, detail))
            passed += ok
            failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def check_def(path, settings, macros, min_utilization, max_utilization):
    with open(path) as handle:
        text = handle.read()
    results = []
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    side = (die[2] - die[0]) / units
    pitch = float(settings["STRAP_PITCH"])

    # SIZE AND STEP
    square = die[2] - die[0] == die[3] - die[1]
    step = side + 30
    on_step = abs(step / pitch - round(step / pitch)) < 1e-6
    results.append(("size", square and on_step and side == float(settings["SLICE_SIDE"]),
                    "die %.2f x %.2f um, step %.2f um = %.2f x %g um, configured side %s um"
                    % (side, (die[3] - die[1]) / units, step, step / pitch, pitch, settings["SLICE_SIDE"])))

    # ROWS
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        results.append(("rows", False, "no rows"))
    else:
        lengths = [int(count) * int(step_x) / units for _, _, count, _, step_x, _ in rows]
        results.append(("rows", min(lengths) >= MIN_ROW_UM,
                        "%d rows, shortest %.2f um (at least %.0f um)" % (len(rows), min(lengths), MIN_ROW_UM)))

    inset_x = float(settings["CORE_INSET_X"]) * units
    inset_y = float(settings["CORE_INSET_Y"]) * units
    core = (die[0] + inset_x, die[1] + inset_y, die[2] - inset_x, die[3] - inset_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units

    # COMPONENTS AND UTILIZATION
    cell_area = 0.0
    macro_area = 0.0
    placed_macros = {}
    unknown = set()
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in macros or macros[master]["size"] is None:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        if re.search(r"fill|decap|tap", master):
            continue
        if macros[master]["block"]:
            macro_area += width * height
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not match:
                results.append(("macro " + name, False, "not placed"))
                continue
            placed_macros[name] = (master, (int(match.group(1)), int(match.group(2))), match.group(3))
        else:
            cell_area += width * height
    if unknown:
        results.append(("masters", False, "no LEF size for " + ", ".join(sorted(unknown))))
    utilization = (cell_area + macro_area) / core_area
    results.append(("utilization", min_utilization <= utilization <= max_utilization,
                    "%.1f %% ((cells %.0f + macros %.0f um2) / core %.0f um2, target %s, allowed %.0f to %.0f %%)"
                    % (100 * utilization, cell_area, macro_area, core_area,
                       settings.get("TARGET_UTILIZATION", "?"), 100 * min_utilization, 100 * max_utilization)))

    # MACROS
    found = set()
    center = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for name, (master, origin, orient) in sorted(placed_macros.items()):
        width, height = (value * units for value in macros[master]["size"])
        turned = orient in ("W", "E", "FW", "FE")
        box = (origin[0], origin[1],
               origin[0] + (height if turned else width), origin[1] + (width if turned else height))
        normal = PIN_EDGE_NORMAL[orient]
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        facing = normal[0] * (center[0] - middle[0]) + normal[1] * (center[1] - middle[1]) > 0
        back_edge = {(0, -1): abs(box[3] - core[3]), (0, 1): abs(box[1] - core[1]),
                     (1, 0): abs(box[0] - core[0]), (-1, 0): abs(box[2] - core[2])}[normal]
        side_name = {(0, -1): "north", (0, 1): "south", (1, 0): "west", (-1, 0): "east"}[normal]
        expected = [side for key, side in MACRO_SIDES.items() if key in name]
        inside = box[0] >= core[0] - units and box[2] <= core[2] + units \
            and box[1] >= core[1] - 4 * units and box[3] <= core[3] + 4 * units
        on_grid = origin[0] % GRID_DBU == 0 and origin[1] % GRID_DBU == 0
        ok = facing and back_edge <= 4 * units and inside and on_grid \
            and (not expected or expected[0] == side_name)
        found.update(expected)
        results.append(("macro " + name, ok,
                        "%s at (%.3f, %.3f) on the %s edge%s, pins face the core: %s, %.2f um from the edge%s"
                        % (orient, origin[0] / units, origin[1] / units, side_name,
                           "" if not expected else " (expected %s)" % expected[0],
                           "yes" if facing else "no", back_edge / units,
                           "" if on_grid else ", off the manufacturing grid")))
    missing = set(MACRO_SIDES.values()) - found
    if missing:
        results.append(("macros", False, "no SRAM on the %s edge" % ", ".join(sorted(missing))))

    # PINS
    pins_text = section(text, "PINS")
    sides_ok = True
    layers_ok = True
    unplaced = []
    wrong_sides = []
    wrong_layers = []
    straps = {"VDD": [], "VSS": []}
    for statement in statements(pins_text):
        words = statement.split()
        if words[0] != "-":
            continue
        name = words[1]
        layers = re.findall(r"\+ LAYER (\w+)", statement)
        supply = "+ SPECIAL" in statement or re.search(r"USE (POWER|GROUND)", statement)
        if supply:
            if any(layer != SUPPLY_LAYER for layer in layers):
                layers_ok = False
                wrong_layers.append("%s on %s" % (name, ",".join(sorted(set(layers)))))
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            for port in re.split(r"\+ PORT", statement)[1:]:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
                if not place:
                    continue
                for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    straps.setdefault(net, []).append((
                        (int(x0) + int(x1)) / 2 + int(place.group(1)),
                        int(y0) + int(place.group(2)), int(y1) + int(place.group(2))))
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            unplaced.append(name)
            continue
        x, y = int(place.group(1)), int(place.group(2))
        shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not shape:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        side = "west" if x + x0 == die[0] else "east" if x + x1 == die[2] else \
            "south" if y + y0 == die[1] else "north" if y + y1 == die[3] else "inside"
        expected = [edge for pattern, edge in PIN_SIDES if pattern.search(name)]
        if not expected or side != expected[0]:
            sides_ok = False
            wrong_sides.append("%s on the %s edge" % (name, side))
        if any(layer not in SIGNAL_LAYERS for layer in layers):
            layers_ok = False
            wrong_layers.append("pin %s on %s" % (name, ",".join(layers)))
    results.append(("pin sides", sides_ok and not unplaced,
                    "%s%s" % ("; ".join(wrong_sides[:6]) or "pixels west, labels east, the rest south",
                              "; unplaced: " + ", ".join(unplaced[:6]) if unplaced else "")))

    # SUPPLY STRAPS
    for net in ("VDD", "VSS"):
        offset = float(settings["STRAP_%s_OFFSET" % net]) * units
        centers = sorted({round(x) for x, low, high in straps.get(net, []) if low <= die[1] and high >= die[3]})
        expected = []
        position = offset
        while position < die[2]:
            expected.append(round(position))
            position += pitch * units
        results.append(("straps " + net, centers == expected,
                        "%d TopMetal1 straps from the south to the north outline at %s um mod %g (expected %d)"
                        % (len(centers), sorted({round(c / units % pitch, 3) for c in centers}), pitch, len(expected))))

    # ROUTING LAYERS
    used = set()
    for name in ("NETS", "SPECIALNETS"):
        try:
            body = section(text, name)
        except CheckError:
            continue
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", body):
            used.add((name, layer))
    signal_bad = sorted(layer for kind, layer in used if kind == "NETS" and layer not in SIGNAL_LAYERS)
    supply_bad = sorted(layer for kind, layer in used if layer in FORBIDDEN_LAYERS)
    results.append(("routing layers", layers_ok and not signal_bad and not supply_bad,
                    "signal wires on %s, supply wires on %s%s" % (
                        ",".join(sorted({l for k, l in used if k == "NETS"})) or "none yet",
                        ",".join(sorted({l for k, l in used if k == "SPECIALNETS"})) or "none",
                        "; not allowed: " + ", ".join(signal_bad + supply_bad + wrong_layers) if not layers_ok or signal_bad or supply_bad else "")))

    # SRAM SUPPLY PINS
    via_layers = {}
    try:
        for statement in statements(section(text, "VIAS")):
            match = re.match(r"- (\S+).*\+ LAYERS (\w+) \w+ (\w+)", statement)
            if match:
                via_layers[match.group(1)] = (match.group(2), match.group(3))
    except CheckError:
        pass
    vias = {"VDD": [], "VSS": []}
    for statement in statements(section(text, "SPECIALNETS")):
        words = statement.split()
        if words[0] != "-" or words[1] not in vias:
            continue
        for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", statement):
            if via_layers.get(via, ("",))[0] == "Metal4" or via.startswith("via4_5"):
                vias[words[1]].append((int(x), int(y)))
    for name, (master, origin, orient) in sorted(placed_macros.items()):
        width, height = macros[master]["size"]
        bare = []
        for pin, net in SRAM_SUPPLIES.items():
            rects = [transform([value * units for value in box], orient, width * units, height * units, origin)
                     for box in macros[master]["pins"].get(pin, [])]
            if not rects:
                bare.append(pin + " (not in LEF)")
                continue
            hit = any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects for x, y in vias[net])
            if not hit:
                bare.append(pin)
        results.append(("supply " + name, not bare,
                        "every supply pin has a via on Metal4" if not bare else "no via on " + ", ".join(bare)))
    return results


if __name__ == "__main__":
    sys.exit(main())
