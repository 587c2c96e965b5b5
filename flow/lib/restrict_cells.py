#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCK_ONLY_DRIVE = 16


# LIBERTY READING

def strip_comments(text):
    return re.sub(r"/\*.*?\*/", lambda m: " " * len(m.group(0)), text, flags=re.S)


def matching_brace(text, start):
    depth = 0
    in_string = False
    for index in range(start, len(text)):
        char = text[index]
        if in_string:
            if char == '"' and text[index - 1] != "\\":
                in_string = False
        elif char == '"':
            in_string = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def liberty_cells(text):
    clean = strip_comments(text)
    cells = []
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", clean, re.M):
        end = matching_brace(clean, match.end() - 1)
        line_start = clean.rfind("\n", 0, match.start()) + 1
        line_end = clean.find("\n", end)
        line_end = len(clean) if line_end < 0 else line_end + 1
        cells.append((match.group(1), line_start, line_end, clean[match.end():end]))
    return cells


def pin_groups(body):
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        end = matching_brace(body, match.end() - 1)
        pins.setdefault(match.group(1), body[match.end():end])
    return pins


def attribute(group, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, group)
    return match.group(1).strip() if match else None


# BOOLEAN FUNCTIONS

def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = sum_term()
            if take() != ")":
                raise ValueError("bad function: " + expression)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product_term():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = product_term()
        while peek() == "^":
            take()
            node = ("xor", node, product_term())
        return node

    def sum_term():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = sum_term()
    if position[0] != len(tokens):
        raise ValueError("bad function: " + expression)
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(function, inputs):
    tree = parse_function(function)
    table = {}
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        table[bits] = evaluate(tree, dict(zip(inputs, bits)))
    return table


def is_negative_unate(table, count):
    for bits, value in table.items():
        for index in range(count):
            if bits[index] == 0:
                raised = bits[:index] + (1,) + bits[index + 1:]
                if table[raised] > value:
                    return False
    return True


def is_mux(table, inputs, data_count):
    select_count = len(inputs) - data_count
    if select_count < 1 or data_count != 2 ** select_count:
        return False
    for selects in itertools.combinations(range(len(inputs)), select_count):
        data = [index for index in range(len(inputs)) if index not in selects]
        chosen = set()
        for select_bits in itertools.product((0, 1), repeat=select_count):
            follows = None
            for index in data:
                if all(table[bits] == bits[index] for bits in table
                       if tuple(bits[s] for s in selects) == select_bits):
                    follows = index
            if follows is None:
                break
            chosen.add(follows)
        else:
            if len(chosen) == data_count:
                return True
    return False


# CLASSIFICATION

# Cells are judged by their Liberty function rather than by name, so a kit
# release that adds a cell of an excluded kind is still removed.
def classify(name, body):
    pins = pin_groups(body)
    inputs = [pin for pin, group in pins.items() if attribute(group, "direction") == "input"]
    outputs = [pin for pin, group in pins.items() if attribute(group, "direction") == "output"]
    inouts = [pin for pin, group in pins.items() if attribute(group, "direction") == "inout"]

    if any(attribute(group, "driver_type") == "bus_hold" for group in pins.values()):
        return "bus holder", False
    if any(attribute(group, "three_state") for group in pins.values()):
        return "tri-state driver", False
    is_gate = attribute(body, "clock_gating_integrated_cell") is not None
    if re.search(r"\blatch\s*\(", body) and not is_gate:
        return "latch", False
    for match in re.finditer(r"\bff\s*\([^)]*\)\s*\{", body):
        group = body[match.end():matching_brace(body, match.end() - 1)]
        if attribute(group, "clear") and attribute(group, "preset"):
            return "flop with set and reset", False
    if inouts and not outputs:
        return "bus holder", False

    if len(outputs) != 1 or is_gate or re.search(r"\b(ff|latch|statetable)\s*\(", body):
        return None, False
    function = attribute(pins[outputs[0]], "function")
    if not function:
        return None, False
    table = truth_table(function, inputs)
    count = len(inputs)
    ones = sum(table.values())
    if count == 4 and ones == 2 ** count - 1 and is_negative_unate(table, count):
        return "four-input NAND", False
    if count == 4 and ones == 1 and is_negative_unate(table, count):
        return "four-input NOR", False
    if is_mux(table, inputs, 4):
        return "four-input mux", False
    if count == 5 and is_negative_unate(table, count):
        return "five-input AOI", False

    drive = re.search(r"_(\d+)$", name)
    if count == 1 and ones == 1 and drive and int(drive.group(1)) >= CLOCK_ONLY_DRIVE:
        return None, True
    return None, False


# LEF

def remove_lef_macros(text, names):
    kept = []
    skipping = None
    for line in text.splitlines(keepends=True):
        words = line.split()
        if skipping is None and len(words) >= 2 and words[0] == "MACRO" and words[1] in names:
            skipping = words[1]
            continue
        if skipping is not None:
            if len(words) >= 2 and words[0] == "END" and words[1] == skipping:
                skipping = None
            continue
        kept.append(line)
    if skipping is not None:
        raise ValueError("LEF macro %s has no END" % skipping)
    return "".join(kept)


def lef_macros(text):
    return re.findall(r"^MACRO\s+(\S+)", text, re.M)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Write the restricted cell views and list.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                   "ihp-sg13g2/libs.ref/sg13g2_stdcell"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--list", default="flow/lib/cell_list.txt")
    parser.add_argument("--dont-use", default="flow/lib/dont_use.txt")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    verdicts = {}
    for corner in CORNERS:
        source = os.path.join(arguments.kit, "lib", "sg13g2_stdcell_%s.lib" % corner)
        with open(source) as handle:
            text = handle.read()
        cells = liberty_cells(text)
        if not cells:
            sys.exit("error: no cells read from " + source)
        corner_verdicts = {name: classify(name, body) for name, _, _, body in cells}
        if verdicts and corner_verdicts != verdicts:
            sys.exit("error: %s classifies its cells differently from the slow corner" % source)
        verdicts = corner_verdicts

        pieces = []
        last = 0
        for name, start, end, _ in cells:
            if corner_verdicts[name][0]:
                pieces.append(text[last:start])
                last = end
        pieces.append(text[last:])
        restricted = "".join(pieces)
        left = {name for name, _, _, _ in liberty_cells(restricted)}
        expected = {name for name, verdict in corner_verdicts.items() if not verdict[0]}
        if left != expected:
            sys.exit("error: restricted %s lost or kept the wrong cells" % corner)
        with open(os.path.join(arguments.out, os.path.basename(source)), "w") as handle:
            handle.write(restricted)

    removed = sorted(name for name, verdict in verdicts.items() if verdict[0])
    source = os.path.join(arguments.kit, "lef", "sg13g2_stdcell.lef")
    with open(source) as handle:
        text = handle.read()
    missing = set(removed) - set(lef_macros(text))
    if missing:
        sys.exit("error: LEF lacks " + " ".join(sorted(missing)))
    restricted = remove_lef_macros(text, set(removed))
    if set(lef_macros(restricted)) & set(removed) or \
            len(lef_macros(restricted)) != len(lef_macros(text)) - len(removed):
        sys.exit("error: restricted LEF lost or kept the wrong macros")
    with open(os.path.join(arguments.out, "sg13g2_stdcell.lef"), "w") as handle:
        handle.write(restricted)

    with open(arguments.list, "w") as handle:
        handle.write("# Generated by flow/lib/restrict_cells.py from the SG13G2 standard cells.\n")
        handle.write("# A cell marked clock may only drive clock nets.\n")
        for name in sorted(verdicts):
            reason, clock_only = verdicts[name]
            if not reason:
                handle.write(name + (" clock\n" if clock_only else "\n"))
    with open(arguments.dont_use, "w") as handle:
        handle.write("# Generated by flow/lib/restrict_cells.py: cells that logic must not use.\n")
        for name in sorted(verdicts):
            reason, clock_only = verdicts[name]
            if reason or clock_only:
                handle.write("%s %s\n" % (name, reason or "clock tree only"))

    for name in removed:
        print("removed %-20s %s" % (name, verdicts[name][0]))
    print("kept %d of %d cells, %d for clock trees only"
          % (len(verdicts) - len(removed), len(verdicts),
             sum(1 for verdict in verdicts.values() if verdict[1])))


if __name__ == "__main__":
    main()
