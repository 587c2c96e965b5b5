#!/usr/bin/env python3
import argparse
import re
import sys

COMMANDS = {
    "current_design", "set_units", "set_operating_conditions",
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency", "set_clock_uncertainty",
    "set_clock_transition", "set_propagated_clock", "set_clock_sense", "set_sense", "set_clock_gating_check",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_drive", "set_load",
    "set_port_fanout_number", "set_fanout_load",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "group_path",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc", "set_disable_timing",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_min_pulse_width",
    "set_max_time_borrow", "set_data_check", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_wire_load_model", "set_wire_load_mode", "set_resistance",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
HELPER = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built)\b")
ENVIRONMENT = re.compile(r"(::)?\benv\s*\(")


class Command:
    def __init__(self, line):
        self.line = line
        self.words = []


def commands_of(text, first_line=1):
    """Split Tcl text into commands of words; each word is (kind, text)."""
    result = []
    index = 0
    line = first_line
    command = None
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\" and index + 1 < length and text[index + 1] == "\n":
            index += 2
            line += 1
            continue
        if char in "\n;":
            if command is not None:
                result.append(command)
                command = None
            line += char == "\n"
            index += 1
            continue
        if char in " \t\r":
            index += 1
            continue
        if command is None:
            if char == "#":
                while index < length and text[index] != "\n":
                    index += 1
                continue
            command = Command(line)
        start_line = line
        if char == "{":
            depth = 0
            end = index
            while end < length:
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
                end += 1
            if end >= length:
                raise ValueError("line %d: unbalanced brace" % start_line)
            command.words.append(("braced", text[index + 1:end], start_line))
            line += text.count("\n", index, end)
            index = end + 1
            continue
        end = index
        quoted = char == '"'
        if quoted:
            end += 1
        depth = 0
        while end < length:
            current = text[end]
            if current == "\\":
                end += 2
                continue
            if current == "[":
                depth += 1
            elif current == "]":
                depth -= 1
            elif depth == 0:
                if quoted and current == '"':
                    end += 1
                    break
                if not quoted and current in " \t\r\n;":
                    break
            end += 1
        if depth != 0:
            raise ValueError("line %d: unbalanced bracket" % start_line)
        word = text[index:end]
        command.words.append(("quoted" if quoted else "bare", word.strip('"') if quoted else word, start_line))
        line += word.count("\n")
        index = end
    if command is not None:
        result.append(command)
    return result


def substitutions(word):
    """Command substitutions in a bare or quoted word, and whether it substitutes a variable."""
    nested = []
    variable = False
    index = 0
    while index < len(word):
        char = word[index]
        if char == "\\":
            index += 2
            continue
        if char == "$":
            variable = True
        if char == "[":
            depth = 1
            end = index + 1
            while end < len(word) and depth:
                if word[end] == "\\":
                    end += 2
                    continue
                depth += {"[": 1, "]": -1}.get(word[end], 0)
                end += 1
            nested.append(word[index + 1:end - 1])
            index = end
            continue
        index += 1
    return nested, variable


def check_command(command, allowed, faults, line_offset=0):
    if not command.words:
        return
    kind, name, line = command.words[0]
    line += line_offset
    if kind != "bare" or name not in allowed:
        what = "helper procedure" if HELPER.search(name) else "command"
        faults.append((line, "%s %s is not plain SDC" % (what, name)))
    for kind, word, word_line in command.words:
        word_line += line_offset
        if kind == "braced":
            continue
        nested, variable = substitutions(word)
        if variable:
            faults.append((word_line, "variable substitution in '%s'" % word))
        if kind == "bare" and word.startswith(("/", "~")):
            faults.append((word_line, "file path %s" % word))
        for inner in nested:
            try:
                inner_commands = commands_of(inner, word_line)
            except ValueError as error:
                faults.append((word_line, str(error)))
                continue
            for inner_command in inner_commands:
                check_command(inner_command, QUERIES, faults)


def faults_of(path):
    with open(path) as handle:
        text = handle.read()
    faults = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if ENVIRONMENT.search(line):
            faults.append((number, "environment variable"))
        helper = HELPER.search(line)
        if helper:
            faults.append((number, "SDC helper name %s" % helper.group(1)))
    try:
        commands = commands_of(text)
    except ValueError as error:
        return faults + [(0, "cannot parse: %s" % error)]
    if not commands:
        faults.append((0, "no command"))
    for command in commands:
        check_command(command, COMMANDS, faults)
    return sorted(set(faults))


def main():
    parser = argparse.ArgumentParser(description="Fail on any SDC file that holds more than plain SDC commands.")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.files:
        try:
            faults = faults_of(path)
        except OSError as error:
            print("ERROR  %s" % error)
            return 2
        for line, message in faults:
            print("FAIL  %s:%d: %s" % (path, line, message))
        failed += bool(faults)
        if not faults:
            print("plain  %s" % path)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
