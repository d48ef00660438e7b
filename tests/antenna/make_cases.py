"""Small GDS cases for scripts/gds_antenna.drc, written at test time (no GDS is committed).

    $PYTHON_EXE tests/antenna/make_cases.py OUT_DIR

Each case is one transistor gate (poly 0.15 x 0.42 um over diff, 0.063 um2) whose poly is contacted and
joined up to a met3 wire 100 um long and 0.3 um wide, drawn as two overlapping pieces from a 0.4 um via2
pad. The merged met3 outline is 201.2 um long, so the side area is 201.2 x 0.8 = 161.0 um2, a ratio of 2,555
against the technology LEF's 400 with no diffusion (counting the two pieces apart would give about 3,070).

  long_met3    nothing else on the net: fails at met3 (ratio 2,555, limit 400)
  diode_li1    a 1 um2 diffusion joined by li1: limit 2,609 + 0.9775 x 400 = 3,000, passes
  diode_met4   the same diffusion joined only through met4: fails at met3, as the diffusion is not yet
               joined when met3 is etched
  short_met3   the met3 wire 10 um long (ratio 270): passes

Expected results are in tests/antenna/expected.txt.
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon1": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """Contact and vias from li1 up to `top` at (x, y), with landing pads."""
    order = [("mcon", "met1", 0.17, 0.32), ("via", "met2", 0.15, 0.32), ("via2", "met3", 0.2, 0.4),
             ("via3", "met4", 0.2, 0.4)]
    box(cell, layout, "li1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    for cut, metal, size, pad in order:
        box(cell, layout, cut, x - size / 2, y - size / 2, x + size / 2, y + size / 2)
        box(cell, layout, metal, x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        if metal == top:
            return


def make_case(name, length, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    # transistor: diff 1.0 x 0.42, poly 0.15 wide across it, contacted above
    box(cell, layout, "diff", 0.0, 0.0, 1.0, 0.42)
    box(cell, layout, "poly", 0.425, -0.13, 0.575, 1.2)
    box(cell, layout, "poly", 0.3, 0.8, 0.7, 1.2)
    box(cell, layout, "licon1", 0.415, 0.915, 0.585, 1.085)
    stack(cell, layout, 0.5, 1.0, "met3")
    # met3 wire in two overlapping pieces, 0.3 um wide, from the via2 pad
    box(cell, layout, "met3", 0.5, 0.85, 0.5 + 0.6 * length, 1.15)
    box(cell, layout, "met3", 0.5 + 0.4 * length, 0.85, 0.5 + length, 1.15)
    if diode:
        # 1 um2 diffusion, contacted, at x = 20
        box(cell, layout, "diff", 20.0, -1.0, 21.0, 0.0)
        box(cell, layout, "licon1", 20.415, -0.585, 20.585, -0.415)
        box(cell, layout, "li1", 20.3, -0.7, 20.7, 1.2)
        if diode == "li1":
            box(cell, layout, "li1", 0.3, 0.8, 20.7, 1.2)
        else:
            # up to met4 at x = 20 on a met3 island of its own, and down from met4 to the wire at x = 50
            stack(cell, layout, 20.5, -0.5, "met4")
            box(cell, layout, "met4", 20.3, -0.7, 50.7, -0.3)
            box(cell, layout, "met4", 50.3, -0.7, 50.7, 1.2)
            box(cell, layout, "via3", 50.4, 0.9, 50.6, 1.1)
    return layout


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    cases = {"long_met3": (100.0, None), "diode_li1": (100.0, "li1"), "diode_met4": (100.0, "met4"),
             "short_met3": (10.0, None)}
    for name, (length, diode) in cases.items():
        make_case(name, length, diode).write(os.path.join(out_dir, name + ".gds"))
        print(f"{name}.gds")


if __name__ == "__main__":
    main()
