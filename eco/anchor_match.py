#!/usr/bin/env python3
"""Find the cells of a new base netlist that match anchor cells of an old one.

usage: anchor_match.py LIBERTY_DIR OLD.v NEW.v CELL [CELL ...]

Both netlists are simulated with the same random values on every register
output, port and macro pin, named as in the netlists, and a new cell matches
an old one when its output and its inputs take the same values. The registers
of the changed logic keep their names from one synthesis to the next, while
combinational cells do not.
"""
import glob
import gzip
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 256
MASK = (1 << WIDTH) - 1
SOURCES = re.compile(r"(S?DFF|SDF|DHL|DLL|ICG|fakeram)")


def fail(message):
    sys.exit(f"anchor_match: {message}")


def read_liberty(directory):
    functions, inputs = {}, {}
    files = glob.glob(f"{directory}/asap7sc7p5t_*_TT_*")
    if not files:
        fail(f"no TT Liberty in {directory}")
    for path in files:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            depth, end = 1, match.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[match.end():end]
            outputs, pins = {}, []
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 3000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', head)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
                elif direction and direction.group(1) == "input":
                    pins.append(pin.group(1))
            if outputs:
                functions[match.group(1)] = {
                    pin: compile(re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']",
                                        expression.replace("!", "~").replace("*", "&").replace("+", "|")).strip(),
                                 "function", "eval")
                    for pin, expression in outputs.items()}
                inputs[match.group(1)] = pins
    return functions, inputs


def read_netlist(path):
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", open(path).read(), re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def seeded(key):
    return int.from_bytes((hashlib.sha256(key.encode()).digest() * 8)[:WIDTH // 8], "big")


def simulator(cells, functions, inputs):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in functions.get(master, {}):
            if pin in pins:
                driver[pins[pin]] = (name, pin)
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in driver:
                values[current] = seeded("net " + current)
                stack.pop()
                continue
            name, pin = driver[current]
            master, pins = cells[name]
            if SOURCES.match(master):
                values[current] = seeded(f"source {name}/{pin}")
                stack.pop()
                continue
            waiting = [pins[port] for port in inputs[master] if port in pins and pins[port] not in values]
            if waiting:
                stack.extend(waiting)
                continue
            known = {port: values[pins[port]] for port in inputs[master] if port in pins}
            values[current] = eval(functions[master][pin], {}, {"v": known}) & MASK
            stack.pop()
        return values[net]

    return value


def signature(cells, value, inputs, functions, name):
    master, pins = cells[name]
    output = next(iter(functions[master]))
    return value(pins[output]), sorted(value(pins[port]) for port in inputs[master] if port in pins)


def main():
    if len(sys.argv) < 5:
        fail("usage: anchor_match.py LIBERTY_DIR OLD.v NEW.v CELL [CELL ...]")
    functions, inputs = read_liberty(sys.argv[1])
    old, new = read_netlist(sys.argv[2]), read_netlist(sys.argv[3])
    old_value = simulator(old, functions, inputs)
    new_value = simulator(new, functions, inputs)
    by_output = defaultdict(list)
    for name, (master, pins) in new.items():
        if master in functions and not SOURCES.match(master):
            output = next(iter(functions[master]))
            if output in pins:
                by_output[new_value(pins[output])].append(name)
    missing = 0
    for anchor in sys.argv[4:]:
        if anchor not in old or old[anchor][0] not in functions:
            fail(f"{anchor} is no combinational cell of {sys.argv[2]}")
        wanted_output, wanted_inputs = signature(old, old_value, inputs, functions, anchor)
        same = [name for name in by_output[wanted_output]
                if signature(new, new_value, inputs, functions, name)[1] == wanted_inputs]
        driven = by_output[wanted_output]
        print(f"{anchor} {old[anchor][0]}: same inputs {' '.join(same) or 'none'}; "
              f"same output {' '.join(driven[:8]) or 'none'}{' ...' if len(driven) > 8 else ''}")
        missing += not driven
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
