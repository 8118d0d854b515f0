#!/usr/bin/env python3
# Footprint and pins of a block's LEF against a reference

import argparse
import re
import sys


def fail(text):
    print(f"LEF compare: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(path, macro):
    """Size and signal pin shapes of one macro, in um"""
    lines = read(path)
    size = None
    pins = {}
    in_macro = False
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == macro
            continue
        if not in_macro:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            match = re.fullmatch(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;\s*", line)
            if not match:
                fail(f"{path}:{number}: unread SIZE line")
            size = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            match = re.fullmatch(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*", line)
            if not match:
                fail(f"{path}:{number}: unread RECT line")
            pins[pin]["shapes"].append((layer,) + tuple(round(float(v), 3) for v in match.groups()))
    if size is None:
        fail(f"{path}: no macro {macro} with a SIZE")
    return size, pins


def read_def(path):
    """Die size and signal pin shapes of a routed DEF, in um"""
    lines = read(path)
    units = None
    size = None
    pins = {}
    in_pins = False
    name = None
    layer_box = None
    for number, line in enumerate(lines, 1):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            match = re.fullmatch(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line.strip())
            if not match or units is None:
                fail(f"{path}:{number}: unread die area")
            size = (int(match.group(1)) / units, int(match.group(2)) / units)
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
            if match:
                name = match.group(1)
                special = "SPECIAL" in match.group(2)
                direction = re.search(r"DIRECTION (\S+)", match.group(2))
                pins[name] = {"use": "POWER" if special else "SIGNAL",
                              "direction": direction.group(1) if direction else None, "shapes": []}
                continue
            match = re.fullmatch(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*", line)
            if match:
                layer_box = (match.group(1),) + tuple(int(v) for v in match.groups()[1:])
                continue
            match = re.fullmatch(r"\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;\s*", line)
            if match and layer_box:
                x, y = int(match.group(2)), int(match.group(3))
                layer, x1, y1, x2, y2 = layer_box
                pins[name]["shapes"].append((layer, round((x + x1) / units, 3), round((y + y1) / units, 3),
                                             round((x + x2) / units, 3), round((y + y2) / units, 3)))
                layer_box = None
                continue
            if re.fullmatch(r"\s*\+ (PORT|USE \S+)\s*", line) or re.fullmatch(r"\s*\+ (FIXED|PLACED) .*", line):
                continue
            fail(f"{path}:{number}: unread line in PINS: {line.strip()}")
    if size is None:
        fail(f"{path}: no die area")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("reference", help="a LEF of the same macro, or the routed DEF of the block")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    size, pins = read_lef(args.lef, args.macro)
    if args.reference.endswith(".def"):
        ref_size, ref_pins = read_def(args.reference)
    else:
        ref_size, ref_pins = read_lef(args.reference, args.macro)
    print(f"LEF compare: {args.lef} against {args.reference}, macro {args.macro}")

    faults = []
    if any(abs(a - b) > 0.0005 for a, b in zip(size, ref_size)):
        faults.append(f"size {size[0]} x {size[1]} um against {ref_size[0]} x {ref_size[1]} um")

    # Compare every signal pin by name, direction and shapes, and the supply pins by name
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    ref_signals = {name for name, pin in ref_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(ref_signals - signals):
        faults.append(f"pin {name} missing")
    for name in sorted(signals - ref_signals):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(signals & ref_signals):
        if pins[name]["direction"] != ref_pins[name]["direction"]:
            faults.append(f"pin {name} is {pins[name]['direction']}, was {ref_pins[name]['direction']}")
        if sorted(pins[name]["shapes"]) != sorted(ref_pins[name]["shapes"]):
            faults.append(f"pin {name} shapes {sorted(pins[name]['shapes'])} against {sorted(ref_pins[name]['shapes'])}")
    supplies = set(pins) - signals
    ref_supplies = set(ref_pins) - ref_signals
    if supplies != ref_supplies:
        faults.append(f"supply pins {sorted(supplies)} against {sorted(ref_supplies)}")

    print(f"LEF compare: {len(signals)} signal pins, {len(supplies)} supply pins, size {size[0]} x {size[1]} um")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"{len(faults)} differences")
    print(f"LEF compare: PASS footprint and {len(signals)} signal pins equal the reference")


if __name__ == "__main__":
    main()
