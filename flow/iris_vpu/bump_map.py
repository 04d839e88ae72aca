#!/usr/bin/env python3
"""The top's bump map as sign-off's power sources.

Writes the [power] section of signoff/iris_vpu.toml between its two marker lines (--write), or
fails where the file differs from what it would write (--check). The geometry follows the M9 grid
of flow/iris_vpu/floorplan_pdn.tcl: bumps on a 50 um pitch, VDD 25 um from VSS in both
directions, each bump a 16 um pad over a group of five 2 um M9 straps of its own net on a 3 um
pitch. A bump is given by 25 points: on each strap of its group, five points 4 um apart along the
strap's middle, within the pad. Points beyond the straps' north end are pulled back onto it.
"""
import argparse
import sys
from pathlib import Path

CORE_X0 = 1.08          # core's west edge, from which the flow counts strap offsets
FIRST_OFFSETS = (6.2, 9.2, 12.2, 15.2, 18.2)   # VSS strap centres in each 50 um period
PITCH = 50.0
NET_STEP = 25.0         # VDD groups and bump rows stand 25 um from VSS
CORE_X1 = 450.036
STRAP_Y_MAX = 415.71    # last point on the M9 straps' north end (core edge 415.80)
Y_STEPS = (-8.0, -4.0, 0.0, 4.0, 8.0)
FIRST_ROW = 13.28       # the first VSS bump row, level with the first VSS group's centre
DIE_Y1 = 416.88

BEGIN = "# --- bump map: written by flow/iris_vpu/bump_map.py, do not edit ---"
END = "# --- end of bump map ---"


def columns(shift):
    """Strap centres of each of a net's groups, west to east."""
    groups = []
    period = 0
    while True:
        straps = [CORE_X0 + off + shift + period * PITCH for off in FIRST_OFFSETS]
        if straps[-1] + 1.0 > CORE_X1:
            return groups
        groups.append(straps)
        period += 1


def rows(shift):
    found = []
    y = FIRST_ROW + shift
    while y - 8.0 < DIE_Y1:
        found.append(y)
        y += PITCH
    return found


def points(shift):
    bumps = []
    for straps in columns(shift):
        centre = straps[len(straps) // 2]
        for row in rows(shift):
            pad = []
            for x in straps:
                for dy in Y_STEPS:
                    point = (round(x, 2), round(min(row + dy, STRAP_Y_MAX), 2))
                    if point not in pad:
                        pad.append(point)
            bumps.append((centre, row, pad))
    return bumps


def section():
    lines = [
        BEGIN,
        "# Each rail's bumps stand on a 50 um pitch, VDD 25 um from VSS in both directions. A bump is a",
        "# 16 um pad over a group of five 2 um M9 straps of its own net, 3 um apart, and is given by",
        "# five points 4 um apart along the middle of each strap under it (25 points; fewer where the",
        "# pad overhangs the straps' north end). One line is one bump.",
        "[power]",
    ]
    totals = {}
    for net, shift in (("VDD", NET_STEP), ("VSS", 0.0)):
        bumps = points(shift)
        totals[net] = (len(columns(shift)), len(rows(shift)), len(bumps))
        lines.append(f"sources.{net} = [")
        for centre, row, pad in bumps:
            lines.append("  " + ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in pad) + ",")
        lines.append("]")
    lines.append(END)
    summary = ", ".join(f"{net} {c} columns x {r} rows = {n} bumps" for net, (c, r, n) in totals.items())
    return "\n".join(lines) + "\n", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the top's sign-off configuration")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()
    path = Path(args.config)
    text = path.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print(f"FAIL {path} has no single bump map between its markers")
        return 1
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END + "\n")
    body, summary = section()
    new = head + body + tail
    if args.write:
        path.write_text(new)
        print(f"wrote {path}: {summary}")
        return 0
    if new != text:
        print(f"FAIL {path}: the bump map differs from flow/iris_vpu/bump_map.py's ({summary})")
        return 1
    print(f"ok   {path}: bump map as flow/iris_vpu/bump_map.py writes it ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
