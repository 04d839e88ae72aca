#!/usr/bin/env python3
"""Writes the small layouts on which the mask comparison is tried.

The shapes are made up and lie on the ASAP7 layer numbers. Each file names this script in its
library name and carries no time stamp, so that a second run gives the same bytes.
"""
import argparse
from pathlib import Path

import klayout.db as db


GENERATOR = "tests/cases/mask_cases.py"
SITE = 216
ROW = 1080

WELL = (1, 0)
FIN = (2, 0)
GATE = (7, 0)
GATE_CUT = (10, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
PSELECT = (13, 0)
LIG = (16, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M1_PIN = (19, 251)
M2 = (20, 0)
V1 = (21, 0)
V2 = (25, 0)
M3 = (30, 0)
M3_PIN = (30, 251)
M4 = (40, 0)
SLVT = (97, 0)
BOUNDARY = (100, 0)


def draw(layout, cell, layer, *shapes):
    index = layout.layer(*layer)
    for shape in shapes:
        cell.shapes(index).insert(shape)


def standard_cell(layout, name, sites, pins):
    cell = layout.create_cell(name)
    width = sites * SITE
    draw(layout, cell, BOUNDARY, db.Box(0, 0, width, ROW))
    draw(layout, cell, WELL, db.Box(0, ROW // 2, width, ROW))
    draw(layout, cell, FIN, *(db.Box(0, y, width, y + 28) for y in range(60, ROW, 216)))

    # gates on every inner site edge, cut at mid row
    for x in range(SITE, width, SITE):
        draw(layout, cell, GATE, db.Box(x - 32, 40, x + 32, ROW - 40))
        draw(layout, cell, LIG, db.Box(x - 36, 500, x + 36, 580))
    draw(layout, cell, GATE_CUT, db.Box(0, ROW - 60, width, ROW + 60))

    draw(layout, cell, ACTIVE, db.Box(60, 120, width - 60, 420), db.Box(60, 660, width - 60, 960))
    draw(layout, cell, NSELECT, db.Box(0, 0, width, ROW // 2))
    draw(layout, cell, PSELECT, db.Box(0, ROW // 2, width, ROW))
    draw(layout, cell, SLVT, db.Box(0, 0, width, ROW))

    # source and drain straps down to the supply rails
    for x in range(SITE // 2, width, SITE):
        draw(layout, cell, LISD, db.Box(x - 28, 100, x + 28, 980))
        draw(layout, cell, V0, db.Box(x - 36, 700, x + 36, 772))
    draw(layout, cell, M1, db.Box(0, -36, width, 36), db.Box(0, ROW - 36, width, ROW + 36))

    # one M1 pin per input, labelled
    for number, pin in enumerate(pins):
        x = SITE * (number + 1)
        pin_box = db.Box(x - 36, 300, x + 36, 780)
        draw(layout, cell, M1, pin_box)
        draw(layout, cell, M1_PIN, pin_box, db.Text(pin, db.Trans(x, 540)))
    return cell


def via(layout, name, cut, lower, upper):
    cell = layout.create_cell(name)
    draw(layout, cell, cut, db.Box(-36, -36, 36, 36))
    draw(layout, cell, lower, db.Box(-72, -36, 72, 36))
    draw(layout, cell, upper, db.Box(-36, -72, 36, 72))
    return cell


def base_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    inverter = standard_cell(layout, "inverter", 3, ["A"])
    nand = standard_cell(layout, "nand", 4, ["A", "B"])
    filler = standard_cell(layout, "filler", 1, [])
    via12 = via(layout, "via12", V1, M1, M2)
    via23 = via(layout, "via23", V2, M2, M3)

    # a hardened block of two rows, the lower one flipped onto the shared rail
    block = layout.create_cell("block")
    block.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    block.insert(db.CellInstArray(nand.cell_index(), db.Trans(3 * SITE, 0)))
    block.insert(db.CellInstArray(nand.cell_index(), db.Trans(db.Trans.M0, 0, 0)))
    block.insert(db.CellInstArray(filler.cell_index(), db.Trans(db.Trans.M0, 4 * SITE, 0),
                                  db.Vector(SITE, 0), db.Vector(0, 0), 3, 1))
    draw(layout, block, M2, db.Box(0, 500, 7 * SITE, 572))
    block.insert(db.CellInstArray(via12.cell_index(), db.Trans(SITE, 536)))
    block.insert(db.CellInstArray(via12.cell_index(), db.Trans(4 * SITE, 536)))

    # the top: two blocks, a row of its own cells and a little routing
    top = layout.create_cell("top")
    block_width = 8 * SITE
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 2 * ROW)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M90, 3 * block_width, 2 * ROW)))
    row = [inverter, nand, inverter, nand]
    x = 0
    for cell in row:
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 4 * ROW)))
        x += cell.bbox().width()
    top.insert(db.CellInstArray(filler.cell_index(), db.Trans(x, 4 * ROW), db.Vector(SITE, 0), db.Vector(0, 0), 4, 1))
    draw(layout, top, M2, db.Box(SITE - 36, 4 * ROW + 500, 9 * SITE, 4 * ROW + 572))
    draw(layout, top, M3, db.Box(9 * SITE - 36, 2 * ROW, 9 * SITE + 36, 4 * ROW + 572))
    draw(layout, top, M3, db.Polygon([db.Point(0, 0), db.Point(0, 600), db.Point(400, 600),
                                      db.Point(400, 72), db.Point(3 * block_width, 72),
                                      db.Point(3 * block_width, 0)]))
    draw(layout, top, M3_PIN, db.Box(0, 0, 72, 600), db.Text("in", db.Trans(36, 300)))
    draw(layout, top, M4, db.Path([db.Point(0, 5 * ROW), db.Point(3 * block_width, 5 * ROW)], 96))
    top.insert(db.CellInstArray(via12.cell_index(), db.Trans(SITE, 4 * ROW + 536)))
    top.insert(db.CellInstArray(via23.cell_index(), db.Trans(9 * SITE, 4 * ROW + 536)))
    return layout


def metal_only(layout):
    """Reroutes one net: an M2 wire and a via to a new M1 pin, and a longer M3 wire."""
    top = layout.cell("top")
    draw(layout, top, M2, db.Box(5 * SITE - 36, 4 * ROW + 716, 12 * SITE, 4 * ROW + 788))
    top.insert(db.CellInstArray(layout.cell("via12").cell_index(), db.Trans(5 * SITE, 4 * ROW + 752)))
    m3 = layout.layer(*M3)
    old = db.Box(9 * SITE - 36, 2 * ROW, 9 * SITE + 36, 4 * ROW + 572)
    top.shapes(m3).erase(next(shape for shape in top.shapes(m3).each() if shape.is_box() and shape.box == old))
    draw(layout, top, M3, db.Box(9 * SITE - 36, 2 * ROW, 9 * SITE + 36, 4 * ROW + 788))
    return layout


def metal_speck(layout):
    """The metal-only change with a 10 nm square of M2 left above the new wire."""
    top = layout.cell("top")
    draw(layout, top, M2, db.Box(8 * SITE, 4 * ROW + 900, 8 * SITE + 40, 4 * ROW + 940))
    return layout


def cell_moved(layout):
    """Moves the top's first nand one site to the east."""
    top = layout.cell("top")
    nand = layout.cell("nand").cell_index()
    instance = min((inst for inst in top.each_inst() if inst.cell_index == nand), key=lambda inst: inst.trans.disp.x)
    instance.transform(db.Trans(SITE, 0))
    return layout


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = f"written by {GENERATOR}"
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    write(base_layout(), args.folder / "mask_base.gds")
    write(metal_only(base_layout()), args.folder / "mask_metal_only.gds")
    write(cell_moved(base_layout()), args.folder / "mask_cell_moved.gds")
    write(metal_speck(metal_only(base_layout())), args.folder / "mask_metal_speck.gds")


if __name__ == "__main__":
    main()
