#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
TOLERANCE = 0.0005


def fail_to_run(message):
    print(f"drc black-box markers: FAIL (could not run: {message})")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as problem:
        fail_to_run(f"can't read {path}: {problem.strerror}")


# Supply pin rectangles of one LEF macro on one layer, with the macro's size.
def read_lef_supply(path, layer):
    macros = {}
    name = pin = current_layer = None
    supply = properties = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            properties = True
        elif properties:
            properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": None, "rects": []}
        elif name and words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin, supply, current_layer = words[1], False, None
        elif pin and words[0] == "USE":
            supply = words[1].rstrip(";") in ("POWER", "GROUND")
        elif pin and words[0] == "LAYER":
            current_layer = words[1]
        elif pin and supply and current_layer == layer and words[0] == "RECT":
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            macros[name]["rects"].append((x1, y1, x2, y2))
        elif pin and words[:2] == ["END", pin]:
            pin = None
    for macro, data in macros.items():
        if data["size"] is None:
            fail_to_run(f"macro {macro} in {path} has no SIZE")
    return macros


# Placed instances of the given masters: (name, master, x, y, orientation) in microns.
def read_def_components(path, masters):
    units = None
    found = []
    for line in read_text(path).splitlines():
        match = UNITS.match(line)
        if match:
            units = int(match.group(1))
            continue
        match = COMPONENT.match(line)
        if match and match.group(2) in masters:
            if units is None:
                fail_to_run(f"{path} places components before its UNITS line")
            name, master, x, y, orientation = match.groups()
            found.append((name, master, int(x) / units, int(y) / units, orientation))
    return found


def place(rect, size, x, y, orientation):
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orientation in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orientation not in ("N", "FN", "S", "FS"):
        fail_to_run(f"orientation {orientation} is not handled")
    return (x + x1, y + y1, x + x2, y + y2)


def inside(edge, rect):
    x1, y1, x2, y2 = edge
    left, bottom, right, top = rect
    return (left - TOLERANCE <= min(x1, x2) and max(x1, x2) <= right + TOLERANCE
            and bottom - TOLERANCE <= min(y1, y2) and max(y1, y2) <= top + TOLERANCE)


def main():
    parser = argparse.ArgumentParser(
        description="Every marker of one DRC rule must lie on a supply pin of a black-box macro "
                    "inside a hardened block.")
    parser.add_argument("--markers", required=True, help="the sign-off's drc/violations.txt")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True, help="LEF layer of the pins")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-master", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of each black-box macro")
    args = parser.parse_args()

    macros = {}
    for path in args.lef:
        macros.update(read_lef_supply(path, args.layer))
    blocks = read_def_components(args.top_def, {args.block_master})
    if not blocks:
        fail_to_run(f"no {args.block_master} in {args.top_def}")
    inner = read_def_components(args.block_def, set(macros))
    if not inner:
        fail_to_run(f"no black-box macro of {sorted(macros)} in {args.block_def}")

    # Pin rectangles of every black box in every block, in the top's coordinates.
    rects = []
    for block, _, block_x, block_y, block_orientation in blocks:
        if block_orientation != "N":
            fail_to_run(f"{block} is placed {block_orientation}; only N is handled")
        for _, master, x, y, orientation in inner:
            size = macros[master]["size"]
            for rect in macros[master]["rects"]:
                rects.append(place(rect, size, block_x + x, block_y + y, orientation))

    markers = []
    for number, line in enumerate(read_text(args.markers).splitlines(), 1):
        words = line.split()
        if not words or words[0] != args.rule:
            continue
        try:
            markers.append(tuple(float(value) for value in words[1:5]))
        except ValueError:
            fail_to_run(f"line {number} of {args.markers} is not a marker: {line!r}")
        if len(markers[-1]) != 4:
            fail_to_run(f"line {number} of {args.markers} is not a marker: {line!r}")

    outside = [marker for marker in markers if not any(inside(marker, rect) for rect in rects)]

    print(f"{len(markers)} {args.rule} markers; {len(markers) - len(outside)} on a supply pin of "
          f"{', '.join(sorted(macros))} inside {len(blocks)} {args.block_master} blocks; "
          f"{len(outside)} elsewhere")
    for marker in outside[:20]:
        print(f"FAIL marker at ({marker[0]:.3f}, {marker[1]:.3f}) to ({marker[2]:.3f}, {marker[3]:.3f}) "
              f"is on no black-box supply pin")
    if not markers:
        print(f"drc black-box markers: FAIL (no {args.rule} marker in {args.markers} to judge)")
        sys.exit(1)
    if outside:
        print("drc black-box markers: FAIL")
        sys.exit(1)
    print("drc black-box markers: PASS")


if __name__ == "__main__":
    main()
