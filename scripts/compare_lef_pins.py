#!/usr/bin/env python3
import argparse
import re
import sys


def read_macro(path, cell):
    """Size and pins of one macro: {pin: (direction, use, {(layer, rect), ...})}."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == cell
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == cell:
            inside = False
        elif words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = [None, None, set()]
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin][1] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                sys.exit(f"{path}:{number}: RECT of pin {pin} before any LAYER")
            try:
                rect = tuple(round(float(value), 4) for value in words[1:5])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable RECT")
            pins[pin][2].add((layer, rect))
        elif pin is not None and words[0] == "POLYGON":
            sys.exit(f"{path}:{number}: polygon pins are not compared")
        elif pin is not None and not words[0].startswith("ANTENNA") and words[0] not in ("PORT", "END", "SHAPE"):
            sys.exit(f"{path}:{number}: unexpected line in pin {pin}: {line.strip()}")
    if size is None or not pins:
        sys.exit(f"{path}: no macro {cell} with a size and pins")
    return size, pins


parser = argparse.ArgumentParser(description="pin names, directions, layers and shapes of a macro in two LEFs")
parser.add_argument("--cell", required=True)
parser.add_argument("--released", required=True, help="the LEF that the chip top holds")
parser.add_argument("--new", required=True, help="the LEF that is to replace it")
parser.add_argument("--signal-only", action="store_true", help="leave supply pins out")
args = parser.parse_args()

old_size, old_pins = read_macro(args.released, args.cell)
new_size, new_pins = read_macro(args.new, args.cell)
if args.signal_only:
    for pins in (old_pins, new_pins):
        for name in [name for name, (_, use, _) in pins.items() if use in ("POWER", "GROUND")]:
            del pins[name]

problems = []
if old_size != new_size:
    problems.append(f"size {old_size[0]} x {old_size[1]} became {new_size[0]} x {new_size[1]}")
for name in sorted(set(old_pins) - set(new_pins)):
    problems.append(f"pin {name} is missing")
for name in sorted(set(new_pins) - set(old_pins)):
    problems.append(f"pin {name} is new")
for name in sorted(set(old_pins) & set(new_pins)):
    old_direction, old_use, old_shapes = old_pins[name]
    new_direction, new_use, new_shapes = new_pins[name]
    if (old_direction, old_use) != (new_direction, new_use):
        problems.append(f"pin {name}: {old_direction} {old_use} became {new_direction} {new_use}")
    if old_shapes != new_shapes:
        moved = sorted(old_shapes ^ new_shapes)
        problems.append(f"pin {name}: shapes differ, first {moved[0][0]} {moved[0][1]}")

shapes = sum(len(pin[2]) for pin in old_pins.values())
for line in problems[:20]:
    print(f"LEF pins {args.cell}: {line}")
if len(problems) > 20:
    print(f"LEF pins {args.cell}: {len(problems) - 20} more differences")
if problems:
    print(f"LEF PINS FAIL {args.cell}: {len(problems)} differences in {len(old_pins)} pins")
    sys.exit(1)
print(f"LEF PINS PASS {args.cell}: size {new_size[0]} x {new_size[1]}, {len(new_pins)} pins and {shapes} shapes as released")
