"""Writes the two layouts that make drc-own-fail runs the metal spacing deck on.

Generated at each run, not committed:
  klayout -b -r signoff/decks/metal_spacing_cases.py -rd folder=FOLDER
writes FOLDER/good.gds and FOLDER/bad.gds, each with top cell quad_agent.

good.gds holds, on every metal M1 to M7, a line end facing the side of a
long wire at exactly the layer's smallest gap, and two long wires side by
side at that gap: nothing may be reported.

bad.gds holds the same pairs 3 nm closer on M3 only: an 18 nm line end
(a short edge) facing a supply stripe at 15 nm, as in the routed layout,
and two long wires at 15 nm. The deck must report M3.S.1 for both and
nothing on any other layer.
"""

from pathlib import Path

import pya as db

LAYERS = {"M1": (19, 18), "M2": (20, 18), "M3": (30, 18), "M4": (40, 24), "M5": (50, 24), "M6": (60, 32), "M7": (70, 32)}
TOO_CLOSE_NM = 3


def write(path, closer):
    layout = db.Layout()
    layout.dbu = 0.00025  # the kit's GDS unit, in um
    top = layout.create_cell("quad_agent")
    nm = round(0.001 / layout.dbu)
    for row, (name, (number, floor)) in enumerate(LAYERS.items()):
        gap = floor - (TOO_CLOSE_NM if name in closer else 0)
        shapes = top.shapes(layout.layer(number, 0))
        y0 = row * 1000 * nm
        # A wide stripe, and a wire of the layer's width running up to it:
        # the wire's end (18 to 32 nm long) faces the stripe's side.
        shapes.insert(db.Box(0, y0, 2000 * nm, y0 + 100 * nm))
        shapes.insert(db.Box(500 * nm, y0 + (100 + gap) * nm, (500 + floor) * nm, y0 + 400 * nm))
        # Two long wires side by side.
        shapes.insert(db.Box(1000 * nm, y0 + (100 + gap) * nm, 1800 * nm, y0 + (100 + gap + floor) * nm))
    layout.write(str(path))


folder = Path(folder)  # noqa: F821, given by klayout -rd folder=
folder.mkdir(parents=True, exist_ok=True)
write(folder / "good.gds", closer=())
write(folder / "bad.gds", closer=("M3",))
print(f"wrote {folder / 'good.gds'} and {folder / 'bad.gds'}")
