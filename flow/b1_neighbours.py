# ---------------------------------------------------------------------------
# b1_neighbours.py : how near the changed wires lie to the nets that rose
# ---------------------------------------------------------------------------
# Usage: openroad -python -exit flow/b1_neighbours.py
#   with NEIGHBOUR_ODB (B1's final database), NEIGHBOUR_CHANGED (its changed
#   nets), NEIGHBOUR_VICTIMS (b1_coupling.py's list of unchanged nets whose
#   capacitance rose) and NEIGHBOUR_REPORT.
#
# A net can gain load from a changed wire without a coupling entry in the
# SPEF: the extraction of this flow (OpenRCX) puts the capacitance between
# wires on different layers into each net's ground capacitance, as
# b1_ground.py finds for these nets with no coupling grounded. For every
# unchanged net this measures the gap from its wires to the nearest changed
# wire on the same layer or the layer above or below (0 where they cross),
# and the report sets the nets that rose without a coupling entry against
# all nets and against those with one. A changed net missing from the
# database, or a victim without wires, stops it.
import os
import sys
from collections import defaultdict

import odb

REACH = 2000          # database units (nm): how far a changed wire is looked for
BIN = 10000           # nm: grid of the changed wires' index

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["NEIGHBOUR_ODB"])
block = database.getChip().getBlock()
changed = [line.strip() for line in open(os.environ["NEIGHBOUR_CHANGED"]) if line.strip()]
victims = {}
for line in open(os.environ["NEIGHBOUR_VICTIMS"]):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    victims[fields[0]] = (float(fields[1]), fields[2] != "none")
if not changed or not victims:
    sys.exit("b1_neighbours: no changed net or no victim read")

levels = {layer.getName(): layer.getRoutingLevel() for layer in database.getTech().getLayers()
          if layer.getRoutingLevel() > 0}


def wires(net):
    """Wire rectangles of a net as (level, x0, y0, x1, y1), vias left out."""
    wire = net.getWire()
    if wire is None:
        return []
    result = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            result.append((levels[box.getTechLayer().getName()], box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return result


def gap(first, second):
    dx = max(second[1] - first[3], first[1] - second[3], 0)
    dy = max(second[2] - first[4], first[2] - second[4], 0)
    return (dx * dx + dy * dy) ** 0.5


index = defaultdict(list)
changed_names = set()
for name in changed:
    net = block.findNet(name) or block.findNet(name.replace("\\", ""))
    if net is None:
        sys.exit(f"b1_neighbours: changed net {name} is not in the database")
    changed_names.add(net.getName())
    for rect in wires(net):
        for bx in range((rect[1] - REACH) // BIN, (rect[3] + REACH) // BIN + 1):
            for by in range((rect[2] - REACH) // BIN, (rect[4] + REACH) // BIN + 1):
                index[(rect[0], bx, by)].append((rect, net.getName().replace("\\", "")))
if not index:
    sys.exit("b1_neighbours: the changed nets have no wires")


occupied = {(bx, by) for _, bx, by in index}


def may_reach(net):
    """False where the net's wires lie wholly in bins without a changed wire."""
    wire = net.getWire()
    if wire is None:
        return False
    box = wire.getBBox()
    if box is None:
        return True
    if hasattr(box, "xMin") is False:
        box = box[0] if isinstance(box, (list, tuple)) and box else None
        if box is None:
            return True
    x0, x1 = box.xMin() // BIN, box.xMax() // BIN
    y0, y1 = box.yMin() // BIN, box.yMax() // BIN
    if (x1 - x0 + 1) * (y1 - y0 + 1) > 4000:
        return True
    return any((bx, by) in occupied for bx in range(x0, x1 + 1) for by in range(y0, y1 + 1))


def nearest(net):
    """(gap in nm, relation, changed net) of the nearest changed wire within REACH."""
    best = None
    for rect in wires(net):
        for level in (rect[0] - 1, rect[0], rect[0] + 1):
            bx, by = ((rect[1] + rect[3]) // 2) // BIN, ((rect[2] + rect[4]) // 2) // BIN
            seen = set()
            for cx in (bx - 1, bx, bx + 1):
                for cy in (by - 1, by, by + 1):
                    for other, name in index.get((level, cx, cy), ()):
                        if id(other) in seen:
                            continue
                        seen.add(id(other))
                        distance = gap(rect, other)
                        if distance <= REACH and (best is None or distance < best[0]):
                            relation = "same layer" if level == rect[0] else "layer above" if level > rect[0] else "layer below"
                            best = (distance, relation, name)
    return best


near = {}
signal = []
for net in block.getNets():
    name = net.getName().replace("\\", "")
    if net.getName() in changed_names or net.getSigType() in ("POWER", "GROUND"):
        continue
    signal.append(name)
    found = nearest(net) if may_reach(net) else None
    if found is not None:
        near[name] = found
plain = {net.getName().replace("\\", "") for net in block.getNets()}
for name in victims:
    if name not in plain:
        sys.exit(f"b1_neighbours: victim net {name} is not in the database")

lines = []


def say(line=""):
    print(line)
    lines.append(line)


def within(names, limit):
    return sum(1 for name in names if name in near and near[name][0] <= limit)


without = sorted((name for name, (rise, coupled) in victims.items() if not coupled), key=lambda name: -victims[name][0])
coupled = [name for name, (rise, coupled) in victims.items() if coupled]
say(f"Unchanged signal nets: {len(signal)}; with a wire within {REACH / 1000:.1f} um of a changed wire on the same layer "
    "or the layer above or below: " + str(len(near)))
say(f"{'set':<46} {'nets':>5} {'<=0.5um':>8} {'<=1um':>6} {'<=2um':>6}")
for title, names in (("rose, coupling entry to a changed net", coupled),
                     ("rose, no coupling entry", without),
                     ("every unchanged signal net", signal)):
    say(f"{title:<46} {len(names):>5} {within(names, 500):>8} {within(names, 1000):>6} {within(names, 2000):>6}")
rose = set(victims)
say(f"Nets with a changed wire within 0.5 um that rose by more than 0.1 fF: {within(rose, 500)} of {within(near, 500)}")
say("")
say("Nets that rose without a coupling entry, with the nearest changed wire")
say(f"{'net':<44} {'rise fF':>8} {'gap um':>7}  relation, changed net")
for name in without:
    if name in near:
        distance, relation, other = near[name]
        say(f"{name:<44} {victims[name][0]:8.2f} {distance / 1000:7.3f}  {relation}, {other}")
    else:
        say(f"{name:<44} {victims[name][0]:8.2f} {'>' + str(REACH / 1000):>7}  none within reach")
far = [name for name in without if name not in near]
say(f"Nets that rose without a coupling entry and without a changed wire within {REACH / 1000:.1f} um: {len(far)}")

with open(os.environ["NEIGHBOUR_REPORT"], "w") as file:
    file.write("\n".join(lines) + "\n")
