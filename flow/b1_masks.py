# ---------------------------------------------------------------------------
# b1_masks.py : changed masks of the B1 top against its base top
# ---------------------------------------------------------------------------
# Run by klayout -b -r with MASK_BASE, MASK_NEW, MASK_REPORT and MASK_TOP.
# Every layer of the top cell's own wiring, its via cells included, is
# compared by XOR. The cells below (standard cells, tiles, memories) are
# compared as placed instances. A difference on a layer outside Metal1 to
# Metal4 and Via1 to Via3, or in the instances, fails.
import os
import sys

import pya

LAYERS = {
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3",
    (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1",
    (133, 0): "TopVia2", (134, 0): "TopMetal2",
}
ALLOWED = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"}

report = open(os.environ["MASK_REPORT"], "w")


def say(line):
    print(line)
    report.write(line + "\n")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(os.environ["MASK_TOP"])
    if top is None:
        say(f"MASK CHECK FAIL: {path} has no cell {os.environ['MASK_TOP']}")
        sys.exit(1)
    return layout, top


base_layout, base_top = read(os.environ["MASK_BASE"])
new_layout, new_top = read(os.environ["MASK_NEW"])


def wiring(layout, top, layer_index):
    shapes = top.begin_shapes_rec(layer_index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")])
    shapes.select_cells([top.cell_index()])
    return pya.Region(shapes)


def placements(layout, top):
    result = set()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            result.add((name, str(instance.trans)))
    return result


# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
say(f"{'layer':<10} {'gds':>7} {'added':>7} {'removed':>8}  verdict")
failures = 0
changed = []
numbers = set()
for layout in (base_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        numbers.add((info.layer, info.datatype))
for number in sorted(numbers):
    name = LAYERS.get(number, f"{number[0]}/{number[1]}")
    base_index = base_layout.find_layer(*number)
    new_index = new_layout.find_layer(*number)
    base_region = wiring(base_layout, base_top, base_index) if base_index is not None else pya.Region()
    new_region = wiring(new_layout, new_top, new_index) if new_index is not None else pya.Region()
    added = (new_region - base_region).merged().count()
    removed = (base_region - new_region).merged().count()
    if added or removed:
        changed.append(name)
        verdict = "changed" if name in ALLOWED else "FAIL, outside Metal1 to Metal4"
        if name not in ALLOWED:
            failures += 1
    else:
        verdict = "unchanged"
    say(f"{name:<10} {number[0]:>4}/{number[1]:<2} {added:>7} {removed:>8}  {verdict}")

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
base_cells = placements(base_layout, base_top)
new_cells = placements(new_layout, new_top)
cells_added = len(new_cells - base_cells)
cells_removed = len(base_cells - new_cells)
say(f"cell placements: {len(base_cells)} in the base, {cells_added} added, {cells_removed} removed or moved")
if cells_added or cells_removed:
    failures += 1
if not base_cells:
    say("no cell placements read from the base, so nothing was compared")
    failures += 1

say(f"changed layers: {', '.join(changed) if changed else 'none'}")
say("MASK CHECK PASS" if failures == 0 else "MASK CHECK FAIL")
report.close()
sys.exit(1 if failures else 0)
