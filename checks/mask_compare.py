#!/usr/bin/env python3
"""Compares two GDS files of one top cell layer by layer and lists the masks that differ."""
import argparse
import gzip
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db


PASS, BASE_DIFFERS, UNJUDGED = 0, 1, 2

# layer classes
# A metal layer is a routing layer or a via above the first metal, with every datatype of its
# number. Every other layer must fit one of the base groups, so that a new kit layer stops the
# comparison instead of falling silently into either class. V0, LISD and LIG lie below M1 and stay
# in the base set, because a metal-only change must leave them untouched.
METAL = re.compile(r"M[1-9]|V[1-9]|PAD", re.IGNORECASE)
BASE_GROUPS = (
    ("well", r"WELL|NWELL|PWELL|P_SUB"),
    ("fin", r"FIN"),
    ("active", r"ACTIVE|SDT"),
    ("gate", r"GATE|DUMMY|GCUT"),
    ("select and threshold", r"NSELECT|PSELECT|SLVT|LVT|RVT|SRAMVT"),
    ("local interconnect", r"LIG|LISD"),
    ("contact below M1", r"V0"),
    ("marker", r"BOUNDARY|DIE ?AREA|TEXT|COMP|SRAMDRC"),
)
PURPOSES = ("drawing", "pin", "label", "net", "blockage")


class Unjudged(Exception):
    pass


def layer_class(name):
    if METAL.fullmatch(name):
        return "metal"
    for group, pattern in BASE_GROUPS:
        if re.fullmatch(pattern, name, re.IGNORECASE):
            return "base"
    return None


def kit_names(kit):
    """{(layer, datatype): [(layer name, purpose, source)]} from the kit's KLayout files."""
    properties = kit / "asap7.lyp"
    technology_file = kit / "asap7.lyt"
    for path in (properties, technology_file):
        if not path.is_file():
            raise Unjudged(f"the kit's layer file {path} is missing")
    names = defaultdict(list)

    # layer properties: "19   / 0     M1 drawing" at source 19/0@1
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        text = (entry.findtext("name") or "").strip()
        if not text:
            continue
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source", ""))
        label = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", text)
        if not source or not label:
            raise Unjudged(f"unparsed layer {text!r} in {properties}")
        words = label.group(1).split()
        purpose = words.pop().lower() if len(words) > 1 and words[-1].lower() in PURPOSES else "drawing"
        names[(int(source.group(1)), int(source.group(2)))].append((" ".join(words), purpose, properties.name))

    # the merge's layer map: "M1.PIN : 19/251"
    # Each getter returns a copy that is freed with its owner, so every step is held in a variable.
    technology = db.Technology()
    technology.load(str(technology_file))
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*([^:\s]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not match:
            raise Unjudged(f"unparsed line in the layer map of {technology_file}: {line!r}")
        name, _, purpose = match.group(1).partition(".")
        names[(int(match.group(2)), int(match.group(3)))].append((name, purpose.lower() or "drawing", technology_file.name))
    if not names:
        raise Unjudged(f"no layer names in {kit}")
    return names


def describe(key, names):
    """(name, class) of one layer/datatype, or Unjudged where the rule cannot place it."""
    entries = names.get(key)
    if entries:
        label = f"{entries[0][0]} {entries[0][1]}"
    else:
        entries = [entry for (layer, _), found in names.items() if layer == key[0] for entry in found]
        if not entries:
            raise Unjudged(f"layer {key[0]}/{key[1]} is not in the kit's layer files")
        label = f"{entries[0][0]} datatype {key[1]}"
    classes = {(name, layer_class(name), source) for name, _, source in entries}
    for name, found, source in classes:
        if found is None:
            raise Unjudged(f"layer {key[0]}/{key[1]} ({name} in {source}) fits neither the metal nor the base rule")
    if len({found for _, found, _ in classes}) > 1:
        raise Unjudged(f"the kit's names for layer {key[0]}/{key[1]} fall in both classes: {sorted(classes)}")
    return label, classes.pop()[1]


def ends_with_endlib(path):
    """True where the stream's last record is ENDLIB, so the file was not cut short."""
    with open(path, "rb") as stream:
        compressed = stream.read(2) == b"\x1f\x8b"
        stream.seek(max(0, path.stat().st_size - 8192))
        tail = stream.read()
    if compressed:
        with gzip.open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                tail = (tail + block)[-8192:]
    # the stream may be padded with zero bytes to a whole block
    return tail.rstrip(b"\0").endswith(b"\x00\x04\x04")


def read(path, top):
    if not path.is_file():
        raise Unjudged(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Unjudged(f"{path} could not be read: {error}")
    if not ends_with_endlib(path):
        raise Unjudged(f"{path} does not end with an ENDLIB record")
    if layout.cell(top) is None:
        raise Unjudged(f"{path} has no cell {top}")
    return layout


class Content:
    """Shapes per layer/datatype of a cell and everything below it, one memo per layout."""

    def __init__(self, layout):
        self.layout = layout
        self.keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
        self.memo = {}

    def __call__(self, index):
        if index in self.memo:
            return self.memo[index]
        cell = self.layout.cell(index)
        total = Counter()
        for layer, key in self.keys.items():
            count = cell.shapes(layer).size()
            if count:
                total[key] += count
        placements = Counter()
        for instance in cell.each_inst():
            placements[instance.cell_index] += instance.size()
        for child, count in placements.items():
            for key, shapes in self(child).items():
                total[key] += count * shapes
        self.memo[index] = total
        return total


def compare(base, new):
    """Changed shapes per layer/datatype as [in base, in new], by cell, and the cells of one file."""
    changes = defaultdict(lambda: [0, 0])
    by_cell = Counter()
    content = (Content(base), Content(new))
    state = {"cell": None, "layer": None}
    problems = []

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape(side):
        def count(*_):
            changes[state["layer"]][side] += 1
            by_cell[state["cell"]] += 1
        return count

    def instance(side):
        def count(array, _):
            for key, shapes in content[side](array.cell_index).items():
                changes[key][side] += shapes * array.size()
                by_cell[state["cell"]] += shapes * array.size()
        return count

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape(0))
        setattr(diff, f"on_{kind}_in_b_only", shape(1))
    diff.on_instance_in_a_only = instance(0)
    diff.on_instance_in_b_only = instance(1)
    diff.on_dbu_differs = lambda a, b: problems.append(f"the database units differ ({a} and {b} um)")
    only = ([], [])
    diff.on_cell_in_a_only = lambda cell: only[0].append(cell.cell_index())
    diff.on_cell_in_b_only = lambda cell: only[1].append(cell.cell_index())

    # Verbose makes the diff report each shape, and a layer held by one file is compared as empty
    # in the other instead of being summarized.
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
    diff.compare(base, new, flags, 0)
    if problems:
        raise Unjudged(", ".join(problems))

    # A cell of one file alone is counted where it is placed. One that nothing places is a further
    # top cell, and counts in full.
    layouts = (base, new)
    for side in (0, 1):
        for index in only[side]:
            cell = layouts[side].cell(index)
            if cell.is_top():
                for key, shapes in content[side](index).items():
                    changes[key][side] += shapes
                    by_cell[cell.name] += shapes
    names = tuple(sorted(layouts[side].cell(index).name for index in only[side]) for side in (0, 1))
    return changes, by_cell, names


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def listing(names, limit=12):
    if not names:
        return "none"
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def layers(rows):
    names = ", ".join(row[0] for row in rows)
    return f"{len(rows)} layer{'s' if len(rows) > 1 else ''} ({names})"


def report(args, base, new, names, changes, by_cell, only):
    rows = []
    unchanged_base = []
    for key in sorted(layers_of(base) | layers_of(new) | set(changes)):
        label, found = describe(key, names)
        in_base, in_new = changes.get(key, (0, 0))
        if in_base or in_new:
            rows.append((label, f"{key[0]}/{key[1]}", found, in_base, in_new))
        elif found == "base":
            unchanged_base.append(f"{label} {key[0]}/{key[1]}")

    lines = [f"mask comparison of cell {args.top}",
             f"base: {args.base} ({args.base.stat().st_size:,} bytes, {base.cells()} cells)",
             f"new:  {args.new} ({args.new.stat().st_size:,} bytes, {new.cells()} cells)",
             f"layer names from the kit's KLayout files in {args.kit}",
             "V0, LISD and LIG lie below M1 and are base layers.",
             "Counts are shapes of a cell's own definition. An instance added, removed or moved counts "
             "every shape of its cell, flattened, on each layer. Shape properties (net names) are not compared.",
             ""]
    width = max([len(row[0]) for row in rows] + [len("layer")])
    lines.append(f"{'layer':<{width}}  {'number':<8}  {'class':<5}  {'in base':>11}  {'in new':>11}")
    for label, number, found, in_base, in_new in rows:
        lines.append(f"{label:<{width}}  {number:<8}  {found:<5}  {in_base:>11,}  {in_new:>11,}")
    metal = [row for row in rows if row[2] == "metal"]
    differing_base = [row for row in rows if row[2] == "base"]
    lines.append(f"{'total':<{width}}  {len(rows):<8}  {'':<5}  {sum(row[3] for row in rows):>11,}  {sum(row[4] for row in rows):>11,}")
    lines.append(f"layers that differ: {len(metal)} metal, {len(differing_base)} base")
    lines.append("")
    lines.append(f"cells with differences: {listing([f'{name} {count:,}' for name, count in by_cell.most_common()])}")
    lines.append(f"cells only in base: {listing(only[0])}")
    lines.append(f"cells only in new: {listing(only[1])}")
    lines.append(f"base layers compared and unchanged ({len(unchanged_base)}): {', '.join(unchanged_base) or 'none'}")
    if differing_base:
        verdict = f"FAIL: the base set differs on {layers(differing_base)}"
    elif metal:
        verdict = f"PASS: no base layer differs, the metal set differs on {layers(metal)}"
    else:
        verdict = "PASS: no layer differs"
    lines.append(verdict)
    return "\n".join(lines) + "\n", BASE_DIFFERS if differing_base else PASS


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout",
                        help="folder of the kit's asap7.lyp and asap7.lyt")
    args = parser.parse_args()
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.unlink(missing_ok=True)
    start = time.monotonic()
    try:
        names = kit_names(args.kit)
        base = read(args.base, args.top)
        new = read(args.new, args.top)
        changes, by_cell, only = compare(base, new)
        text, status = report(args, base, new, names, changes, by_cell, only)
    except Unjudged as error:
        text, status = f"mask comparison of cell {args.top}\nERROR: {error}\n", UNJUDGED
    except Exception as error:
        text, status = f"mask comparison of cell {args.top}\nERROR: the comparison stopped: {error!r}\n", UNJUDGED
    args.output.write_text(text)
    sys.stdout.write(text)
    print(f"compared in {time.monotonic() - start:.1f} s", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
