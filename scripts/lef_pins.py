# ==================================================================
# lef_pins.py
# Outline and pins of two abstract views compared
# ==================================================================
#
# Exits 0 when both views have the same size and every pin the same
# direction, layer and shapes, and 1 otherwise. The summary gives the
# pins on each side, counted by the edge that a pin's shape touches.

import re
import sys


def fail(message):
    print(f"lef_pins: {message}")
    sys.exit(2)


def read_view(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE line")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    fail(f"{path}: unparsed shape of pin {name}: {line.strip()}")
                shapes.append((layer, tuple(round(float(v), 4) for v in words[1:])))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    if not pins:
        fail(f"{path} has no pin")
    return (width, height), pins


def side(pins, name, size):
    width, height = size
    sides = set()
    for layer, (x_low, y_low, x_high, y_high) in pins[name][1]:
        if x_high >= width:
            sides.add("east")
        if x_low <= 0:
            sides.add("west")
        if y_high >= height:
            sides.add("north")
        if y_low <= 0:
            sides.add("south")
    return "/".join(sorted(sides)) or "inside"


if len(sys.argv) != 3:
    fail("usage: lef_pins.py FIRST.lef SECOND.lef")
first_size, first = read_view(sys.argv[1])
second_size, second = read_view(sys.argv[2])

differ = 0
if first_size != second_size:
    print(f"size {first_size[0]} x {first_size[1]} against {second_size[0]} x {second_size[1]} um")
    differ += 1
for name in sorted(set(first) | set(second)):
    if name not in first or name not in second:
        print(f"pin {name} only in {'the first' if name in first else 'the second'} view")
        differ += 1
    elif first[name] != second[name]:
        print(f"pin {name}: {first[name]} against {second[name]}")
        differ += 1

signal = [name for name in first if name not in ("VDD", "VSS")]
counts = {}
for name in signal:
    where = side(first, name, first_size)
    counts[where] = counts.get(where, 0) + 1
print("lef_pins: size %.3f x %.3f um, %d pins, signal pins by side: %s" % (
    first_size[0], first_size[1], len(first),
    ", ".join(f"{where} {count}" for where, count in sorted(counts.items()))))
if differ:
    print(f"lef_pins: {differ} differences")
    sys.exit(1)
print("lef_pins: the views have the same outline and pins")
