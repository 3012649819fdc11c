#!/usr/bin/env python3
"""Writes the top's bump feed points into signoff/rre_top.toml.

The chip's bump sites lie on a 50 um grid (doc/plan.rst, Power): columns at x = 25 + 50 i um
alternate VDD and VSS, VDD on even columns, and rows at y = 25 + 50 j um for j = 0 to 4. Each 16 um
pad sits over a group of M9 straps (flow/pdn_top.tcl), and feeds every strap of it, so each strap
under a pad gets three feed points: the pad's centre row and 8 um either side of it.

The block between the two marker lines of the configuration is replaced; the rest stays as it is.
Run from the project's root: python3 scripts/bump_sources.py
"""
import sys

CONFIG = "signoff/rre_top.toml"
BEGIN = "# BEGIN bump feed points, written by scripts/bump_sources.py"
END = "# END bump feed points"

BUMP_PITCH = 50.0
COLUMNS = 10
ROWS = 5
PAD_REACH = 8.0
# The M9 group under each pad, as flow/settings/rre_top.tcl gives it.
GROUP_STRAPS = 5
STRAP_STEP = 3.0


def feed_points(net_parity):
    points = []
    for column in range(COLUMNS):
        if column % 2 != net_parity:
            continue
        centre_x = BUMP_PITCH / 2 + column * BUMP_PITCH
        for strap in range(GROUP_STRAPS):
            x = centre_x + (strap - (GROUP_STRAPS - 1) / 2) * STRAP_STEP
            for row in range(ROWS):
                centre_y = BUMP_PITCH / 2 + row * BUMP_PITCH
                points.append([(x, centre_y + dy) for dy in (-PAD_REACH, 0.0, PAD_REACH)])
    return points


def block():
    lines = [BEGIN]
    for net, parity in (("VDD", 0), ("VSS", 1)):
        lines.append(f"sources.{net} = [")
        for triple in feed_points(parity):
            lines.append("  " + ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in triple) + ",")
        lines.append("]")
    lines.append(END)
    return lines


def main():
    with open(CONFIG) as handle:
        text = handle.read().split("\n")
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"{CONFIG}: the marker lines must each stand once")
    start, stop = text.index(BEGIN), text.index(END)
    if stop < start:
        sys.exit(f"{CONFIG}: the end marker stands before the begin marker")
    with open(CONFIG, "w") as handle:
        handle.write("\n".join(text[:start] + block() + text[stop + 1:]))


if __name__ == "__main__":
    main()
