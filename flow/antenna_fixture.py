# ---------------------------------------------------------------------------
# antenna_fixture.py : bad input of the GDS antenna check
# ---------------------------------------------------------------------------
# Usage: klayout -b -r flow/antenna_fixture.py -rd out=FILE.gds
#
# Writes a GDS whose top cell "antenna_fixture" holds two sg13g2_inv_1 from
# the kit's library, read at run time:
#   - "bare": its input A has a 600 um Metal1 wire and nothing else, far over
#     the limit of 200 at Metal1
#   - "guarded": the same wire, with an sg13g2_antennanp beside the gate
#     joined by the same Metal1
# The check must mark the bare gate's net and no other, so the fixture shows
# that it fails on a missing diode and that a diode joined by the metal
# protects.
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
library = pya.Layout()
library.read(kit)

layout = pya.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_fixture")
metal1 = layout.layer(8, 0)


def copy_cell(name):
    source = library.cell(name)
    if source is None:
        raise RuntimeError(f"{name} is not in {kit}")
    target = layout.create_cell(name)
    target.copy_tree(source)
    return target


inverter = copy_cell("sg13g2_inv_1")
diode = copy_cell("sg13g2_antennanp")


def um(value):
    return int(round(value / layout.dbu))


# Two rows 50 um apart. Pin A of sg13g2_inv_1 is the Metal1 box
# (0.31, 1.52) to (0.625, 1.85) in its LEF; the wire leaves it to the west.
for row, guarded in ((0, False), (1, True)):
    y = row * 50.0
    x = 700.0
    top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(um(x), um(y))))
    top.shapes(metal1).insert(pya.Box(um(x - 600.0), um(y + 1.55), um(x + 0.60), um(y + 1.82)))
    if guarded:
        # The diode's pin A has the Metal1 box (0.38, 1.13) to (0.63, 2.68);
        # the diode sits 10 um west of the inverter on the same wire.
        top.insert(pya.CellInstArray(diode.cell_index(), pya.Trans(um(x - 10.0), um(y))))

layout.write(out)
print(f"antenna_fixture: wrote {out}")
