import re
import sys

import pya

# Run in KLayout: klayout -b -r scripts/handoff_check_lef.py -rd lef=L -rd gds=G -rd map=M
# Exit 0 when every check passes, 1 on a mismatch, 2 when an input cannot be read.

TOLERANCE = 0.005  # um, half the smallest manufacturing grid step that the flow writes


class Unreadable(Exception):
    pass


# INPUTS

def read_map(path):
    drawing, pins, labels = {}, {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            name, purposes, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
            if name == "NAME" and purposes.endswith("/PIN"):
                labels[purposes.split("/")[0]] = (layer, datatype)
            elif purposes == "PIN,LEFPIN":
                pins[name] = (layer, datatype)
            elif purposes.startswith("NET"):
                drawing[name] = (layer, datatype)
    if not pins or not labels:
        raise Unreadable("%s gives no pin or label layers" % path)
    return drawing, pins, labels


def read_lef(path):
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = None
    use = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro["name"]:
                    raise Unreadable("%s:%d: more than one macro" % (path, number))
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and not in_obs:
                values = [value for value in words[1:] if value != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                x1, y1, x2, y2 = (float(value) for value in values[:4])
                macro["pins"][pin]["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "POLYGON" and pin:
                raise Unreadable("%s:%d: polygon pins are not read" % (path, number))
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
    if not macro["name"] or not macro["size"]:
        raise Unreadable("%s has no macro with a SIZE" % path)
    return macro


# CHECKS

def main():
    failures = []
    try:
        for name in ("lef", "gds", "map"):
            if name not in globals():
                raise Unreadable("give -rd %s=FILE" % name)
        drawing, pin_layers, label_layers = read_map(map)
        macro = read_lef(lef)
        layout = pya.Layout()
        layout.read(gds)
    except (OSError, ValueError, IndexError, RuntimeError, Unreadable) as error:
        print("ERROR  %s" % error)
        return 2

    dbu = layout.dbu
    cell = layout.cell(macro["name"])
    if cell is None:
        print("ERROR  %s has no cell %s" % (gds, macro["name"]))
        return 2

    def to_box(rect):
        return pya.Box(*(int(round(value / dbu)) for value in rect))

    # OUTLINE
    width, height = macro["size"]
    ox, oy = macro["origin"]
    outline = (-ox, -oy, width - ox, height - oy)
    box = cell.bbox()
    found = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    if any(abs(a - b) > TOLERANCE for a, b in zip(found, outline)):
        failures.append("outline: GDS cell %s spans %s, LEF gives %s" % (
            macro["name"], " ".join("%.3f" % v for v in found), " ".join("%.3f" % v for v in outline)))
        # Only the strips between the outline and the cell's box are
        # searched, because the whole hierarchy of a top is slow to flatten.
        inner = to_box(outline)
        inside = pya.Region(inner)
        strips = [pya.Box(box.left, box.bottom, inner.left, box.top), pya.Box(inner.right, box.bottom, box.right, box.top),
                  pya.Box(box.left, box.bottom, box.right, inner.bottom), pya.Box(box.left, inner.top, box.right, box.top)]
        for index in layout.layer_indexes():
            outside = pya.Region()
            for strip in strips:
                if strip.width() > 0 and strip.height() > 0:
                    outside += pya.Region(cell.begin_shapes_rec_overlapping(index, strip))
            outside = outside - inside
            if not outside.is_empty() and not outside.bbox().empty():
                reach = outside.bbox()
                info = layout.get_info(index)
                failures.append("outline: %d shapes on %d/%d lie outside it, within %s"
                                % (outside.count(), info.layer, info.datatype,
                                   " ".join("%.3f" % (v * dbu) for v in (reach.left, reach.bottom, reach.right, reach.top))))

    # GDS PINS AND LABELS
    regions = {}
    labels = {}
    for layer_name, (layer, datatype) in label_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((layer_name, text.x * dbu, text.y * dbu))
    for layer_name, (layer, datatype) in pin_layers.items():
        region = pya.Region()
        for spec in ((layer, datatype), drawing.get(layer_name)):
            if spec is None:
                continue
            index = layout.find_layer(*spec)
            if index is not None:
                region += pya.Region(cell.shapes(index))
        region.merge()
        regions[layer_name] = region
    pin_only = {}
    for layer_name, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        pin_only[layer_name] = pya.Region(cell.shapes(index)).merged() if index is not None else pya.Region()

    checked = 0
    for name, pin in sorted(macro["pins"].items()):
        signal = pin["use"] not in ("POWER", "GROUND")
        if not pin["shapes"]:
            failures.append("pin %s: no shapes in the LEF" % name)
            continue
        for layer_name, rect in pin["shapes"]:
            if layer_name not in pin_layers:
                failures.append("pin %s: layer %s has no pin purpose in the layer map" % (name, layer_name))
                continue
            # Signal pins must lie on the pin purpose; supply straps may be
            # drawn metal that carries the pin purpose only in part.
            target = pin_only[layer_name] if signal else regions[layer_name]
            missing = pya.Region(to_box(rect)) - target
            if not missing.is_empty():
                failures.append("pin %s: LEF shape %s on %s is not covered by the GDS pin shapes (%.3f um2 missing)"
                                % (name, " ".join("%.3f" % v for v in rect), layer_name, missing.area() * dbu * dbu))
        placed = [(layer_name, x, y) for layer_name, x, y in labels.get(name, [])
                  if any(layer_name == shape_layer and rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE
                         and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE
                         for shape_layer, rect in pin["shapes"])]
        if not placed:
            failures.append("pin %s: no GDS label of that name on a LEF shape of the pin (labels: %s)"
                            % (name, ", ".join("%s %.3f %.3f" % label for label in labels.get(name, [])) or "none"))
        checked += 1

    for name, places in sorted(labels.items()):
        if name not in macro["pins"]:
            failures.append("label %s at %s %.3f %.3f in the GDS is no pin of the LEF" % ((name,) + places[0]))

    signals = [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    print("%s: %d pins (%d signal), %d GDS label names, outline %.3f x %.3f um"
          % (macro["name"], len(macro["pins"]), len(signals), len(labels), width, height))
    for failure in failures:
        print("FAIL  " + failure)
    if failures:
        print("ABSTRACT CHECK FAIL: %d findings" % len(failures))
        return 1
    print("ABSTRACT CHECK PASS: %d pins and the outline agree with the GDS" % checked)
    return 0


sys.exit(main())
