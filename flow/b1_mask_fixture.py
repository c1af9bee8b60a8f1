# ---------------------------------------------------------------------------
# b1_mask_fixture.py : copy of a top GDS with one Metal5 box added
# ---------------------------------------------------------------------------
import os

import pya

layout = pya.Layout()
layout.read(os.environ["FIXTURE_IN"])
top = layout.top_cell()
top.shapes(layout.layer(67, 0)).insert(pya.Box(100000, 100000, 102000, 100500))
layout.write(os.environ["FIXTURE_OUT"])
