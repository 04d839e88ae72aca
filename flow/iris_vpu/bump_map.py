#!/usr/bin/env python3
"""The top's bump map as sign-off's power sources.

Writes the [power] section of signoff/iris_vpu.toml between its two marker lines (--write), or
fails where the file differs from what it would write or where a pad of the file's map leaves the
die (--check). Columns follow the M9 straps of flow/iris_vpu/floorplan_pdn.tcl, and the rows are
centred on the die of flow/iris_vpu/config.mk.
"""
import argparse
import re
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
CONFIG_MK = FLOW / "config.mk"
GRID_TCL = FLOW / "floorplan_pdn.tcl"

PAD = 16.0
STEPS = 5               # points along each strap under a pad
RAILS = ("VSS", "VDD")  # VSS holds the south-west bump

BEGIN = "# --- bump map: written by flow/iris_vpu/bump_map.py, do not edit ---"
END = "# --- end of bump map ---"
POINT = re.compile(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]')


def area(name):
    match = re.search(rf"^export {name}\s*=\s*(.+)$", CONFIG_MK.read_text(), re.MULTILINE)
    if not match:
        raise SystemExit(f"FAIL {CONFIG_MK} sets no {name}")
    return tuple(float(value) for value in match.group(1).split())


def straps():
    """Each rail's M9 groups as the grid script lays them: one stripe per rail, its net named once per strap."""
    found = {}
    for line in GRID_TCL.read_text().splitlines():
        if not line.startswith("add_pdn_stripe") or "-layer M9" not in line:
            continue
        options = dict(re.findall(r"-(\w+) (\{[^}]*\}|\S+)", line))
        nets = options["nets"].strip("{}").split()
        if len(set(nets)) != 1:
            raise SystemExit(f"FAIL {GRID_TCL}: an M9 stripe names more than one net: {line}")
        found[nets[0]] = {key: float(options[key]) for key in ("width", "spacing", "pitch", "offset")}
        found[nets[0]]["count"] = len(nets)
    if set(found) != set(RAILS):
        raise SystemExit(f"FAIL {GRID_TCL} gives M9 stripes for {sorted(found)}, not for {' and '.join(RAILS)}")
    return found


def columns(stripe, core):
    """Strap centres of each of a rail's groups, west to east."""
    groups = []
    while True:
        x0 = core[0] + stripe["offset"] + len(groups) * stripe["pitch"]
        group = [x0 + index * (stripe["width"] + stripe["spacing"]) for index in range(int(stripe["count"]))]
        if group[-1] + stripe["width"] / 2 > core[2]:
            return groups
        groups.append(group)


def layout():
    """Each rail's bumps as (centre x, centre y, points), from the grid and the outline."""
    die = area("DIE_AREA")
    core = area("CORE_AREA")
    grid = straps()
    pitch = grid["VSS"]["pitch"]
    step = grid["VDD"]["offset"] - grid["VSS"]["offset"]
    if grid["VDD"]["pitch"] != pitch or abs(2 * step - pitch) > 1e-6:
        raise SystemExit(f"FAIL {GRID_TCL}: VDD groups do not stand halfway between VSS groups")

    # rows, both rails together, centred on the die's height
    height = die[3] - die[1]
    count = int((height - PAD) // step) + 1
    first = die[1] + (height - PAD - (count - 1) * step) / 2 + PAD / 2
    heights = [first + index * step for index in range(count)]

    # Each strap under a pad gets the middles of five equal slices of the pad. The straps stop at
    # the core's edge, 1.08 um inside the die, and points out to the pad's edge would miss them.
    slice_um = PAD / STEPS
    offsets = [(index - (STEPS - 1) / 2) * slice_um for index in range(STEPS)]

    bumps = {}
    for order, net in enumerate(RAILS):
        bumps[net] = []
        rows = heights[order::2]
        for group in columns(grid[net], core):
            centre = group[len(group) // 2]
            for row in rows:
                pad = [(round(x, 2), round(row + dy, 2)) for x in group for dy in offsets]
                if min(y for _, y in pad) < core[1] or max(y for _, y in pad) > core[3]:
                    raise SystemExit(f"FAIL {net} bump at ({centre:.2f}, {row:.2f}) has points beyond the straps' ends")
                bumps[net].append((centre, row, pad))
    return bumps, die


def section(bumps):
    lines = [
        BEGIN,
        "# Each rail's bumps stand on a 50 um pitch, VDD 25 um from VSS in both directions, and the",
        "# rows are centred on the die so that every 16 um pad lies within it. A bump is given by 25",
        "# points on the five 2 um M9 straps of its own net under the pad, five on each strap at the",
        "# middles of five equal slices of the pad. One line is one bump.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for _, _, pad in bumps[net]:
            lines.append("  " + ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in pad) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def summary(bumps):
    counts = []
    for net in ("VDD", "VSS"):
        columns = len({round(x, 2) for x, _, _ in bumps[net]})
        rows = len({round(y, 2) for _, y, _ in bumps[net]})
        counts.append(f"{net} {columns} columns x {rows} rows = {len(bumps[net])} bumps")
    return ", ".join(counts)


def pads_in_die(body, die):
    """Failures of the written map: every line must be one full bump whose pad lies within the die."""
    failures = []
    net = None
    bumps = 0
    for number, line in enumerate(body.splitlines(), 1):
        start = re.match(r"^sources\.(\w+) = \[", line)
        if start:
            net = start.group(1)
            continue
        points = [(float(x), float(y)) for _, x, y in POINT.findall(line)]
        if not points:
            continue
        bumps += 1
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        where = f"{net} bump on line {number} of the map"
        if len(points) != STEPS * STEPS or len(xs) != STEPS or len(ys) != STEPS:
            failures.append(f"FAIL {where}: {len(points)} points on {len(xs)} straps at {len(ys)} heights, "
                            f"not {STEPS} x {STEPS}")
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        edges = {
            "west": die[0] - (centre_x - PAD / 2),
            "south": die[1] - (centre_y - PAD / 2),
            "east": centre_x + PAD / 2 - die[2],
            "north": centre_y + PAD / 2 - die[3],
        }
        for edge, beyond in edges.items():
            if beyond > 1e-6:
                failures.append(f"FAIL {where}: its {PAD:g} um pad, centred on its points at ({centre_x:.2f}, "
                                f"{centre_y:.2f}), reaches {beyond:.2f} um beyond the die's {edge} edge")
        outside = [point for point in points
                   if max(abs(point[0] - centre_x), abs(point[1] - centre_y)) > PAD / 2 + 1e-6]
        if outside:
            failures.append(f"FAIL {where}: {len(outside)} points lie outside its pad, among them {outside[0]}")
    if not bumps:
        failures.append("FAIL the map holds no bump")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="the top's sign-off configuration")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()
    path = Path(args.config)
    text = path.read_text()
    if text.count(BEGIN) != 1 or text.count(END + "\n") != 1:
        print(f"FAIL {path} has no single bump map between its markers")
        return 1
    head, rest = text.split(BEGIN)
    old, tail = rest.split(END + "\n")

    bumps, die = layout()
    body = section(bumps)
    counts = summary(bumps)
    failures = pads_in_die(body, die)
    if failures:
        print("\n".join(failures))
        print(f"FAIL flow/iris_vpu/bump_map.py would write pads beyond the die ({counts})")
        return 1
    new = head + body + tail

    if args.write:
        path.write_text(new)
        print(f"wrote {path}: {counts}")
        return 0
    failures = pads_in_die(old, die)
    if new != text:
        failures.append(f"FAIL {path}: the bump map differs from flow/iris_vpu/bump_map.py's ({counts})")
    if failures:
        print("\n".join(failures))
        return 1
    print(f"ok   {path}: bump map as flow/iris_vpu/bump_map.py writes it, every pad within the die ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
