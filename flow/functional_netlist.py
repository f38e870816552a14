#!/usr/bin/env python3
"""Functional copy of a layout netlist"""

import argparse
import re
import sys


# Split a netlist into statements, keeping escaped names whole
def statements(text):
    parts = []
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == "/" and text.startswith("//", index):
            index = text.find("\n", index)
            if index < 0:
                index = length
            continue
        if char == "/" and text.startswith("/*", index):
            index = text.find("*/", index) + 2
            if index < 2:
                sys.exit("netlist: unterminated comment")
            continue
        if char == ";":
            parts.append(text[start:index + 1])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def first_words(statement, count):
    return statement.split(None, count)[:count]


# Read port widths of the modules in a box file
def box_widths(path):
    widths = {}
    with open(path) as handle:
        text = handle.read()
    for body in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
        ports = widths.setdefault(body.group(1), {})
        for port in re.finditer(r"\b(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", body.group(2)):
            ports[port.group(3)] = abs(int(port.group(1)) - int(port.group(2))) + 1 if port.group(1) else 1
    return widths


# Find the text between a pin's parentheses in an instance
def pin_span(statement, pin):
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", statement)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth:
        char = statement[index]
        if char == "\\":
            while not statement[index].isspace():
                index += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        index += 1
    return match.end(), index - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie-low", action="append", default=[], metavar="MODULE.PIN")
    parser.add_argument("--boxes", help="port declarations of the modules named by --tie-low")
    parser.add_argument("--swap-driver", metavar="PORT=CELL", help="change the cell that drives an output")
    options = parser.parse_args()

    tie_pins = {}
    for item in options.tie_low:
        module, _, pin = item.partition(".")
        tie_pins.setdefault(module, []).append(pin)
    widths = box_widths(options.boxes) if tie_pins else {}
    for module, pins in tie_pins.items():
        for pin in pins:
            if pin not in widths.get(module, {}):
                sys.exit(f"netlist: {options.boxes} declares no pin {module}.{pin}")
    swap_port, _, swap_cell = (options.swap_driver or "").partition("=")
    swap_pin = re.compile(r"\.Y\(\s*" + re.escape(swap_port) + r"\s*\)") if swap_port else None

    with open(options.netlist) as handle:
        parts = statements(handle.read())
    print(f"netlist: read {len(parts)} statements from {options.netlist}")

    dropped = {port: 0 for port in options.drop_output}
    tied = {}
    swapped = None
    modules = 0
    for number, statement in enumerate(parts):
        words = first_words(statement, 2)
        if not words:
            continue
        keyword = words[0]

        # Take the dropped outputs off the port list
        if keyword == "module":
            modules += 1
            for port in dropped:
                statement, count = re.subn(r"([(,]\s*)" + re.escape(port) + r"(\s*[,)])",
                                           lambda match: match.group(1) + "\0" + match.group(2), statement)
                statement = re.sub(r",\s*\0", "", statement)
                statement = re.sub(r"\0\s*,\s*", "", statement)
                statement = statement.replace("\0", "")
                dropped[port] += count

        # Declare a dropped output as a plain wire
        elif keyword == "output":
            name = statement.split()[-1].rstrip(";")
            if name in dropped:
                statement = statement.replace("output", "wire", 1)
                dropped[name] += 1

        # Tie the named pins of each box instance low
        elif keyword in tie_pins:
            instance = words[1]
            for pin in tie_pins[keyword]:
                span = pin_span(statement, pin)
                if span is None:
                    sys.exit(f"netlist: instance {instance} has no pin {pin}")
                width = widths[keyword][pin]
                statement = statement[:span[0]] + f"{width}'b0" + statement[span[1]:]
                tied.setdefault(f"{keyword}.{pin}", []).append(instance)

        # Change the cell that drives one output
        elif swap_pin and len(words) == 2 and swap_pin.search(statement):
            if swapped is not None:
                sys.exit(f"netlist: output {swap_port} has more than one driver")
            statement = statement.replace(keyword, swap_cell, 1)
            swapped = (words[1], keyword)
        parts[number] = statement

    # Refuse a copy that did less than asked
    if modules != 1:
        sys.exit(f"netlist: expected one module in {options.netlist}, found {modules}")
    for port, count in dropped.items():
        if count != 2:
            sys.exit(f"netlist: output {port} was not found in both the port list and its declaration")
        print(f"netlist: output {port} is now an internal wire")
    for item, instances in tied.items():
        print(f"netlist: tied {item} low on {len(instances)} instances: {' '.join(instances)}")
    for module, pins in tie_pins.items():
        for pin in pins:
            if f"{module}.{pin}" not in tied:
                sys.exit(f"netlist: no instance of {module} was found")
    if swap_port:
        if swapped is None:
            sys.exit(f"netlist: no cell drives output {swap_port} through pin Y")
        print(f"netlist: instance {swapped[0]} driving {swap_port} changed from {swapped[1]} to {swap_cell}")

    with open(options.out, "w") as handle:
        handle.write("".join(parts))
    print(f"netlist: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
