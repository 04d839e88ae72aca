#!/usr/bin/env python3
"""The kit's DRC deck on a few windows of a layout, ahead of the full run.

Each window is clipped out of the GDS into a layout of its own, with only the layers asked for
(by default M7 to M9 and the vias between them, where the supply mesh lies, or those given), and
run through the
deck in batch mode. With a base GDS, the same windows of the base are run too, and only markers
that the base lacks are judged, for a change made on that base. Clipping cuts shapes at the window's edge, so markers within a margin of the
edge are counted apart and not judged. Fails where a window has any other marker, where the deck
leaves no report, or where a window holds no shapes on the layers kept.
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


UPPER = ((70, 0), (75, 0), (80, 0), (85, 0), (90, 0))


def clip(gds, top, box, out, keep):
    layout = db.Layout()
    layout.read(gds)
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in keep:
            layout.delete_layer(index)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"FAIL {gds} has no cell {top}")
    dbu = layout.dbu
    region = db.Box(round(box[0] / dbu), round(box[1] / dbu), round(box[2] / dbu), round(box[3] / dbu))
    window = layout.clip(cell.cell_index(), region)
    layout.cell(window).name = top
    for index in [c.cell_index() for c in layout.top_cells() if c.cell_index() != window]:
        layout.delete_cell_rec(index)
    # flat, so that every marker comes in the window's own coordinates
    layout.flatten(window, -1, True)
    shapes = 0
    for index in layout.layer_indexes():
        shapes += sum(1 for _ in layout.cell(window).begin_shapes_rec_overlapping(index, region))
    layout.write(str(out))
    return shapes


def markers(report, box, margin):
    """Markers by rule, each as its rule and coordinates, and the number that touch the window's
    edge margin."""
    tree = ElementTree.parse(report)
    counts = {}
    edge = 0
    inner = (box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin)
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        numbers = []
        for value in item.iter("value"):
            text = value.text or ""
            for word in text.replace("(", " ").replace(")", " ").replace(";", " ").replace(",", " ").replace("/", " ").split():
                try:
                    numbers.append(float(word))
                except ValueError:
                    pass
        xs, ys = numbers[0::2], numbers[1::2]
        if not xs:
            raise SystemExit(f"FAIL a marker of {category} in {report} has no coordinates")
        if min(xs) < inner[0] or max(xs) > inner[2] or min(ys) < inner[1] or max(ys) > inner[3]:
            edge += 1
            continue
        counts.setdefault(category, set()).add(tuple(numbers))
    return counts, edge


def all_layers(gds):
    layout = db.Layout()
    layout.read(gds)
    return {(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--window", action="append", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--margin", type=float, default=2.0, help="edge margin in um")
    parser.add_argument("--all-layers", action="store_true")
    parser.add_argument("--layers", help="layer/datatype pairs to keep, separated by commas")
    parser.add_argument("--against", help="a base GDS: only markers that it lacks in the same window are judged")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    out = Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for number, text in enumerate(args.window):
        box = [float(value) for value in text.split(",")]
        found = {}
        # The window of the layout and that of the base are clipped first and then checked side by
        # side, one deck process each.
        runs = []
        for role, source in [("", args.gds)] + ([("base_", args.against)] if args.against else []):
            gds = out / f"{role}window{number}.gds"
            report = out / f"{role}window{number}.lyrdb"
            report.unlink(missing_ok=True)
            keep = None if args.all_layers else UPPER
            if args.layers:
                keep = tuple(tuple(int(part) for part in pair.split("/")) for pair in args.layers.split(","))
            shapes = clip(source, args.top, box, gds, keep if keep else all_layers(source))
            log = out / f"{role}window{number}.log"
            stream = open(log, "w")
            process = subprocess.Popen(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds.resolve()}",
                                        "-rd", f"report_file={report.resolve()}"], stdout=stream, stderr=subprocess.STDOUT)
            runs.append((role, source, report, log, shapes, stream, process))
        for role, source, report, log, shapes, stream, process in runs:
            code = process.wait()
            stream.close()
            if code != 0 or not report.is_file():
                print(f"FAIL window {text}: the deck stopped on {source} (exit {code}), see {log}")
                continue
            if shapes == 0:
                print(f"FAIL window {text}: no shapes in the window of {source}")
                continue
            found[role] = (*markers(report, box, args.margin), shapes)
        if len(found) != (2 if args.against else 1):
            failed += 1
            continue
        counts, edge, shapes = found[""]
        against = ""
        if args.against:
            # Markers of a rule that the base's window breaks too are listed, not judged.
            base = found["base_"][0]
            new = {rule: items - base.get(rule, set()) for rule, items in counts.items()}
            gone = sum(len(items - counts.get(rule, set())) for rule, items in base.items())
            counts = {rule: items for rule, items in new.items() if items and rule not in base}
            known = {rule: items for rule, items in new.items() if items and rule in base}
            listed = ", ".join(f"{rule} {len(items)} (base {len(base[rule])})" for rule, items in sorted(known.items()))
            against = (f" of rules that the base's window does not break; "
                       f"{sum(len(items) for items in known.values())} new of rules that it breaks ({listed or 'none'}), "
                       f"{gone} only in the base's;")
            for rule, items in sorted(known.items()):
                for item in sorted(items):
                    print(f"     {rule} at {', '.join(f'{value:.3f}' for value in item[:4])}")
        total = sum(len(items) for items in counts.values())
        detail = ", ".join(f"{rule} {len(items)}" for rule, items in sorted(counts.items())) or "none"
        print(f"{'ok  ' if total == 0 else 'FAIL'} window {text} um: {total} markers{against} ({detail}), "
              f"{edge} more within {args.margin} um of the edge, {shapes} shapes")
        failed += total > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
