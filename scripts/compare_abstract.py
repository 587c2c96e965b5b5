#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

MACRO_KEYWORDS = ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE")
HEADER_KEYWORDS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "NAMESCASESENSITIVE")


class Unparsed(Exception):
    pass


def number(text):
    return ("%.4f" % float(text)).rstrip("0").rstrip(".")


def shape(kind, words):
    mask = ""
    if words[:1] == ["MASK"]:
        mask, words = "MASK %s " % words[1], words[2:]
    values = [number(word) for word in words]
    points = list(zip(values[0::2], values[1::2]))
    if kind == "RECT" and len(values) == 4:
        (x1, y1), (x2, y2) = points
        return "%sRECT %s %s %s %s" % (mask, min(x1, x2, key=float), min(y1, y2, key=float),
                                       max(x1, x2, key=float), max(y1, y2, key=float))
    if kind != "POLYGON" or len(values) < 6 or len(values) % 2:
        raise ValueError("bad coordinate list")
    # Polygons are compared from their lowest point, so a rotated vertex list still matches
    start = points.index(min(points, key=lambda point: (float(point[0]), float(point[1]))))
    points = points[start:] + points[:start]
    return mask + "POLYGON " + " ".join("%s %s" % point for point in points)


def read_abstract(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    macro = None
    inside = False
    header = {}
    pins = {}
    obstructions = Counter()
    pin = port = layer = None
    model = ""
    in_obs = False
    for line_number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        ended = words[-1] == ";"
        if ended:
            words = words[:-1]
        keyword = words[0]
        try:
            # OUTSIDE THE MACRO
            if not inside:
                if keyword == "MACRO" and len(words) == 2 and not ended:
                    if macro:
                        raise Unparsed("second macro")
                    macro = header["MACRO"] = words[1]
                    inside = True
                elif keyword in HEADER_KEYWORDS or words in (["END", "UNITS"], ["END", "LIBRARY"]):
                    if keyword == "DATABASE":
                        header["DATABASE"] = " ".join(words[1:])
                else:
                    raise Unparsed("outside the macro")

            # PORT AND OBS SHAPES
            elif port is not None or in_obs:
                if words == ["END"] and not ended:
                    if in_obs:
                        in_obs = False
                    else:
                        pins[pin]["ports"].append(frozenset(port.items()))
                        port = None
                    layer = None
                elif keyword == "LAYER" and len(words) >= 2 and ended:
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON") and ended and layer:
                    item = (layer, shape(keyword, words[1:]))
                    if in_obs:
                        obstructions[item] += 1
                    else:
                        port[item] = port.get(item, 0) + 1
                elif keyword == "CLASS" and port is not None and ended:
                    port[("CLASS", " ".join(words[1:]))] = 1
                else:
                    raise Unparsed("inside %s" % ("OBS" if in_obs else "PORT of pin %s" % pin))

            # PIN
            elif pin is not None:
                if words == ["END", pin] and not ended:
                    pin = None
                elif keyword == "PORT" and len(words) == 1 and not ended:
                    port = {}
                elif keyword in ("DIRECTION", "USE", "SHAPE") and ended and len(words) >= 2:
                    pins[pin][keyword] = " ".join(words[1:])
                elif keyword == "ANTENNAMODEL" and ended and len(words) == 2:
                    model = words[1]
                    pins[pin]["antenna"][keyword] = model
                elif keyword.startswith("ANTENNA") and ended and len(words) >= 2:
                    key = " ".join([model, keyword] + words[2:]).strip()
                    pins[pin]["antenna"][key] = number(words[1])
                else:
                    raise Unparsed("inside pin %s" % pin)

            # MACRO
            elif keyword == "PIN" and len(words) == 2 and not ended:
                pin = words[1]
                model = ""
                if pin in pins:
                    raise Unparsed("pin %s appears twice" % pin)
                pins[pin] = {"ports": [], "antenna": {}}
            elif keyword == "OBS" and len(words) == 1 and not ended:
                in_obs = True
            elif keyword in MACRO_KEYWORDS and ended and len(words) >= 2:
                value = " ".join(number(word) if word[0].isdigit() or word[0] in "-." else word
                                 for word in words[1:])
                header[keyword] = (header[keyword] + ", " + value) if keyword in header else value
            elif words == ["END", macro] and not ended:
                inside = False
            else:
                raise Unparsed("inside macro %s" % macro)
        except (Unparsed, ValueError) as error:
            raise Unparsed("%s line %d: unparsed (%s): %s" % (path, line_number, error, line.strip()))

    if not macro or inside:
        raise Unparsed("%s: no complete MACRO ... END section" % path)
    if not pins or "SIZE" not in header:
        raise Unparsed("%s: macro %s is empty (no SIZE or no PIN)" % (path, header["MACRO"]))
    return header, pins, obstructions


def shape_changes(label, verb, old, new):
    removed = old - new
    added = new - old
    messages = []
    for layer in sorted({item[0] for item in removed + added}):
        where = label % layer
        gone = sorted(item[1] for item in removed.elements() if item[0] == layer)
        came = sorted(item[1] for item in added.elements() if item[0] == layer)
        if len(gone) == len(came):
            messages += ["%s %s from %s to %s" % (where, verb, before, after) for before, after in zip(gone, came)]
        else:
            messages += ["%s removed: %s" % (where, before) for before in gone]
            messages += ["%s added: %s" % (where, after) for after in came]
    return messages


def port_shapes(pin):
    shapes = Counter()
    for port in pin["ports"]:
        for item, count in port:
            shapes[item] += count
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract with its reference.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--antenna-shown", type=int, default=5, help="antenna changes listed")
    arguments = parser.parse_args()

    print("abstract %s against reference %s" % (arguments.new, arguments.reference))
    for path in (arguments.reference, arguments.new):
        if not os.path.isfile(path):
            print("FAIL  missing file %s" % path)
            print("ABSTRACT CHECK FAIL: missing input")
            return 1
    try:
        reference = read_abstract(arguments.reference)
        new = read_abstract(arguments.new)
    except Unparsed as error:
        print("FAIL  %s" % error)
        print("ABSTRACT CHECK FAIL: input not fully parsed")
        return 1
    except (OSError, UnicodeDecodeError) as error:
        print("ERROR  %s" % error)
        return 2

    # MACRO
    failures = []
    old_header, old_pins, old_obstructions = reference
    new_header, new_pins, new_obstructions = new
    for keyword in ("MACRO", "DATABASE") + MACRO_KEYWORDS:
        if old_header.get(keyword) != new_header.get(keyword):
            failures.append("macro %s changed from %s to %s" % (keyword, old_header.get(keyword, "(none)"),
                                                              new_header.get(keyword, "(none)")))

    # PINS
    antenna = []
    for name in sorted(set(old_pins) - set(new_pins)):
        failures.append("pin %s removed" % name)
    for name in sorted(set(new_pins) - set(old_pins)):
        failures.append("pin %s added" % name)
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for keyword in ("DIRECTION", "USE", "SHAPE"):
            if old.get(keyword) != new.get(keyword):
                failures.append("pin %s: %s changed from %s to %s" % (name, keyword, old.get(keyword, "(none)"),
                                                                    new.get(keyword, "(none)")))
        old_shapes, new_shapes = port_shapes(old), port_shapes(new)
        if old_shapes != new_shapes:
            failures += shape_changes("pin %s: shape on %%s" % name, "moved", old_shapes, new_shapes)
        elif Counter(old["ports"]) != Counter(new["ports"]):
            failures.append("pin %s: same shapes, grouped into %d ports instead of %d"
                            % (name, len(new["ports"]), len(old["ports"])))
        for key in sorted(set(old["antenna"]) | set(new["antenna"])):
            before, after = old["antenna"].get(key, "(none)"), new["antenna"].get(key, "(none)")
            if before != after:
                antenna.append("pin %s: %s %s to %s" % (name, key, before, after))

    # OBSTRUCTIONS
    if old_obstructions != new_obstructions:
        failures += shape_changes("obstruction on %s", "changed", old_obstructions, new_obstructions)

    for failure in failures:
        print("FAIL  " + failure)
    print("antenna value changes: %d on %d pins (not a failure)"
          % (len(antenna), len({line.split(":")[0] for line in antenna})))
    for line in antenna[:arguments.antenna_shown]:
        print("      " + line)
    if len(antenna) > arguments.antenna_shown:
        print("      ... and %d more" % (len(antenna) - arguments.antenna_shown))
    if failures:
        print("ABSTRACT CHECK FAIL: %d differences" % len(failures))
        return 1
    print("ABSTRACT CHECK PASS: %d pins, %d obstruction shapes, same outline, pins and obstructions"
          % (len(new_pins), sum(new_obstructions.values())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
