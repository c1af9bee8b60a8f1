#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# b1_trace.py : each outside endpoint's loss, stage by stage, to its cause
# ---------------------------------------------------------------------------
# Usage: b1_trace.py --through TRACE_DIR OUTSIDE VICTIMS
#        b1_trace.py TRACE_DIR OUTSIDE VICTIMS REPORT
#
# REPORT gets the sums and the verdict, REPORT.endpoints one line for each
# endpoint.
# TRACE_DIR holds the sessions of b1_trace.tcl (base_MODE_CORNER.paths and
# b1_MODE_CORNER.paths) for the endpoints that OUTSIDE lists (b1_compare.py:
# endpoints outside the changed nets' fanout that lose more than 1 ps).
# VICTIMS is b1_coupling.py's list of unchanged nets whose capacitance rose,
# with the changed nets that they couple to in B1's SPEF.
#
# Each path is split into the launch clock, the data path and the capture
# side. Where both designs time the same pins, every stage's change of
# delay goes to one cause: the load of its own net (a net whose load in the
# report rose, split by whether the SPEF couples it to a changed net), the
# slew that an earlier stage passed on, or neither. The capture side's
# change is split into its clock path and the library and pessimism terms.
# Where B1's worst path to an endpoint is not the base's, the first pass
# (--through) lists B1's path pin by pin, b1_trace.tcl times that path in
# both designs (.through files), and its loss, which bounds the endpoint's,
# is the one split into causes. An endpoint whose loss is not all given to
# a cause within TOLERANCE, or whose path differs with no timing of B1's
# path, is left unexplained, and the report ends in TRACE FAIL. A line of a
# report that the parser does not know stops it.
import re
import sys
from collections import defaultdict

mode_arg = sys.argv[1] if sys.argv[1] == "--through" else None
folder, outside_path, victims_path = sys.argv[2:5] if mode_arg else sys.argv[1:4]
report_path = None if mode_arg else sys.argv[4]
LOAD = 0.00001        # pF: a net's load that moved by more than 0.01 fF
SLEW = 0.00005        # ns: an input slew that moved by more than 0.05 ps
TOLERANCE = 0.0005    # ns: the part of a loss left without a cause
lines = []


def say(line=""):
    print(line)
    lines.append(line)


NUMBER = r"-?\d+\.\d+"
POINT = re.compile(rf"^\s*((?:{NUMBER}\s+){{0,3}}{NUMBER})\s+([\^v])\s+(\S+)\s+\((.+)\)$")
LABEL = re.compile(rf"^\s*((?:{NUMBER}\s+)?{NUMBER})\s+(?:[\^v] )?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:propagated|ideal)\)|clock uncertainty|clock reconvergence pessimism|"
                   r"library (?:setup|hold|recovery|removal) time|output external delay|input external delay|"
                   r"max_delay|min_delay|data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
IGNORED = re.compile(r"^(\s*|-+|\s*Cap\s+Slew\s+Delay\s+Time\s+Description|Startpoint: .*|Endpoint: .*|"
                     r"Path Group: .*|Path Type: (?:max|min)|\s+\(.*\))$")


class Path:
    def __init__(self, side, endpoint):
        self.side = side
        self.endpoint = endpoint
        self.startpoint = None
        self.port = False
        self.output_port = False
        self.sections = [[], []]      # arrival points, required points
        self.labels = [[], []]        # (label, increment) per section
        self.arrival = None
        self.required = None
        self.slack = None


def parse(path_file):
    paths = {}
    current = None
    phase = 0
    end_count = None
    for number, line in enumerate(open(path_file), 1):
        line = line.rstrip("\n")
        where = f"{path_file}:{number}"
        if line.startswith("TRACE END "):
            end_count = int(line.split()[2])
            current = None
            continue
        if line.startswith("TRACE "):
            _, side, endpoint = line.split(maxsplit=2)
            current = Path(side, endpoint)
            paths[(side, endpoint)] = current
            phase = 0
            continue
        if current is None:
            raise SystemExit(f"b1_trace: {where}: text outside a path")
        if line.startswith("Startpoint: "):
            current.startpoint = line.split()[1]
            current.port = "(input port" in line
            continue
        if line.startswith("Endpoint: "):
            current.output_port = "(output port" in line
            continue
        match = POINT.match(line)
        if match:
            values = [float(value) for value in match.group(1).split()]
            point = {"pin": match.group(3), "cell": match.group(4), "time": values[-1],
                     "incr": values[-2] if len(values) > 1 else None,
                     "slew": values[-3] if len(values) > 2 else None,
                     "cap": values[-4] if len(values) > 3 else None, "net": None, "driver": False}
            if phase > 1:
                raise SystemExit(f"b1_trace: {where}: a point after the required time")
            current.sections[phase].append(point)
            continue
        match = NET.match(line)
        if match:
            section = current.sections[phase]
            if not section:
                raise SystemExit(f"b1_trace: {where}: a net before any point")
            section[-1]["net"] = match.group(1)
            section[-1]["driver"] = True
            continue
        match = LABEL.match(line)
        if match:
            values = [float(value) for value in match.group(1).split()]
            label = match.group(2)
            if label == "data arrival time":
                if phase == 0:
                    current.arrival = values[-1]
                    phase = 1
                continue
            if label == "data required time":
                if phase == 1:
                    current.required = values[-1]
                    phase = 2
                continue
            if label.startswith("slack"):
                current.slack = values[-1]
                continue
            if phase < 2:
                current.labels[phase].append((label, values[-2] if len(values) > 1 else 0.0))
            continue
        if IGNORED.match(line):
            continue
        raise SystemExit(f"b1_trace: {where}: line not understood: {line!r}")
    if end_count is None:
        raise SystemExit(f"b1_trace: {path_file} has no end line; the session did not finish")
    if end_count != len(paths):
        raise SystemExit(f"b1_trace: {path_file} ends with {end_count} paths but holds {len(paths)}")
    for path in paths.values():
        if None in (path.startpoint, path.arrival, path.required, path.slack):
            raise SystemExit(f"b1_trace: {path_file}: path to {path.endpoint} is incomplete")
    return paths


def split_launch(path):
    # The launch clock ends at the startpoint: its clock pin, or the port
    points = path.sections[0]
    for index, point in enumerate(points):
        if point["pin"] == path.startpoint or point["pin"].startswith(path.startpoint + "/"):
            return points[:index + 1], points[index + 1:]
    raise SystemExit(f"b1_trace: path to {path.endpoint} never reaches its startpoint {path.startpoint}")


def net_loads(points):
    return {point["net"]: point["cap"] for point in points if point["driver"] and point["cap"] is not None}


def attribute(base_points, new_points, sign, causes, nets, victims, previous=None):
    """Give each stage's change of delay (times sign: +1 where a later arrival
    is a loss) to a cause. previous is the pair of points before the first,
    the launch clock pin for a data path. Returns False where the pins
    differ."""
    if [point["pin"] for point in base_points] != [point["pin"] for point in new_points]:
        return False
    base_load = net_loads(base_points)
    new_load = net_loads(new_points)
    driving = None
    for old, new in zip(base_points, new_points):
        if old["incr"] is None or new["incr"] is None:
            change = sign * ((new["time"] - old["time"]) - ((previous[1]["time"] - previous[0]["time"]) if previous else 0.0))
        else:
            change = sign * (new["incr"] - old["incr"])
        # The net whose load sets this stage: a driver's own net, or for a
        # sink pin the net that reaches it
        net = old["net"] if old["driver"] else driving
        moved = net is not None and abs(new_load.get(net, 0.0) - base_load.get(net, 0.0)) > LOAD
        slew_in = previous is not None and None not in (previous[0]["slew"], previous[1]["slew"]) and \
            abs(previous[1]["slew"] - previous[0]["slew"]) > SLEW
        if moved:
            kind = "coupled" if victims.get(net) else "load without coupling entry"
            causes[kind] += change
            nets[net] += change
        elif old["driver"] and slew_in:
            causes["slew from an earlier stage"] += change
        else:
            causes["none"] += change
        if old["driver"]:
            driving = old["net"]
        previous = (old, new)
    return True


def analyse(old, cur, side):
    """Split one path's loss into causes. Returns (loss, row, nets, same)."""
    loss = old.slack - cur.slack
    causes = defaultdict(float)
    nets = defaultdict(float)
    # sign: +1 where a later arrival is a loss (setup), -1 for hold
    sign = 1 if side == "setup" else -1
    old_launch, old_data = split_launch(old)
    new_launch, new_data = split_launch(cur)
    launch = sign * (new_launch[-1]["time"] - old_launch[-1]["time"])
    data = sign * ((cur.arrival - new_launch[-1]["time"]) - (old.arrival - old_launch[-1]["time"]))
    same = attribute(old_data, new_data, sign, causes, nets, victims, (old_launch[-1], new_launch[-1]))
    # An output port's capture clock likewise runs to the reference pin of its
    # output delay, chosen the same way; the capture change is then that of
    # the reference, and the pair is noted
    old_capture_pins = [p["pin"] for p in old.sections[1]]
    new_capture_pins = [p["pin"] for p in cur.sections[1]]
    if old_capture_pins != new_capture_pins:
        clock_pins = [pin for pin in old_capture_pins if pin.endswith("/CLK")], \
            [pin for pin in new_capture_pins if pin.endswith("/CLK")]
        if old.output_port and cur.output_port and clock_pins[0] and clock_pins[1]:
            output_references[(clock_pins[0][-1], clock_pins[1][-1])] += 1
        else:
            same = False
    # An input port's launch clock runs to the reference pin of its input
    # delay, which the constraints choose as the register clock pin nearest
    # the clock's mean arrival; the launch change is then that of the
    # reference, and the pair is noted
    if [p["pin"] for p in old_launch] != [p["pin"] for p in new_launch]:
        clock_pins = [p["pin"] for p in old_launch if p["pin"].endswith("/CLK")], \
            [p["pin"] for p in new_launch if p["pin"].endswith("/CLK")]
        if old.port and cur.port and clock_pins[0] and clock_pins[1]:
            references[(clock_pins[0][-1], clock_pins[1][-1])] += 1
        else:
            same = False
    # The capture side: its clock path to the last point, then the
    # uncertainty, pessimism, library and external delay terms
    old_capture = old.sections[1][-1]["time"] if old.sections[1] else 0.0
    new_capture = cur.sections[1][-1]["time"] if cur.sections[1] else 0.0
    capture = -sign * (new_capture - old_capture)
    library = -sign * ((cur.required - new_capture) - (old.required - old_capture))
    rest = loss - (launch + data + capture + library)
    if abs(rest) > 0.0005:
        raise SystemExit(f"b1_trace: {cur.endpoint} {side}: the parts of the path do not add up "
                         f"to its slack ({rest * 1000:+.2f} ps)")
    # Rounding of the stages goes to no cause
    causes["none"] += data - sum(causes.values())
    row = {"coupled": causes["coupled"], "no entry": causes["load without coupling entry"],
           "slew": causes["slew from an earlier stage"], "launch": launch, "capture": capture,
           "library": library, "none": causes["none"]}
    return loss, row, nets, same


victims = {}
for line in open(victims_path):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    victims[fields[0]] = fields[2] != "none"

outside = defaultdict(list)
for line in open(outside_path):
    if line.startswith("#") or not line.strip():
        continue
    corner, mode, side, name, before, after = line.split()
    outside[(corner, mode)].append((side, name, float(before), float(after)))
if not outside:
    raise SystemExit(f"b1_trace: {outside_path} lists no endpoint")
order = ("slow", "typ", "fast")
references = defaultdict(int)
output_references = defaultdict(int)
keys = sorted(outside, key=lambda key: (order.index(key[0]), key[1]))


def worst_paths(corner, mode):
    base = parse(f"{folder}/base_{mode}_{corner}.paths")
    new = parse(f"{folder}/b1_{mode}_{corner}.paths")
    for side, name, before, after in outside[(corner, mode)]:
        key = (side, name)
        if key not in base or key not in new:
            raise SystemExit(f"b1_trace: no {side} path to {name} at {corner} {mode}")
        if abs(base[key].slack - before) > 0.0002 or abs(new[key].slack - after) > 0.0002:
            raise SystemExit(f"b1_trace: {name} {side} at {corner} {mode}: the traced slack {base[key].slack:.4f} / "
                             f"{new[key].slack:.4f} is not the compared {before:.4f} / {after:.4f}")
    return base, new


# First pass (--through): where B1's worst path to an endpoint is not release
# 2.0's, list B1's path pin by pin, so that both designs time that path too
if mode_arg == "--through":
    for corner, mode in keys:
        base, new = worst_paths(corner, mode)
        rows = []
        for side, name, _, _ in outside[(corner, mode)]:
            old, cur = base[(side, name)], new[(side, name)]
            _, old_data = split_launch(old)
            _, data = split_launch(cur)
            if old.startpoint != cur.startpoint or [p["pin"] for p in old_data] != [p["pin"] for p in data]:
                rows.append(" ".join([side, name, cur.startpoint] + [p["pin"] for p in data[:-1]]))
        with open(f"{folder}/through_{mode}_{corner}.txt", "w") as file:
            file.write("".join(row + "\n" for row in rows))
        print(f"b1_trace: {corner} {mode}: {len(rows)} endpoints whose worst path differs")
    sys.exit(0)

say("Endpoints outside the changed nets' fanout that lose more than 1 ps, each loss given to its causes (ps)")
say(f"{'corner':<6} {'mode':<6} {'side':<6} {'count':>5} {'loss':>8} {'coupled':>8} {'no entry':>8} {'slew':>7} "
    f"{'launch':>7} {'capture':>8} {'library':>8} {'none':>7} {'unexpl.':>7}")
unexplained = []
worst_rows = []
fields = ("coupled", "no entry", "slew", "launch", "capture", "library", "none")
detail = [f"{'corner':<5} {'mode':<6} {'side':<6} {'endpoint':<48} {'loss':>7} "
          + " ".join(f"{field:>7}" for field in fields) + "  net of the most load change on the data path (ps)"]
changed_paths = []
net_totals = defaultdict(float)
net_hits = defaultdict(int)
for corner, mode in keys:
    base, new = worst_paths(corner, mode)
    through_list = f"{folder}/through_{mode}_{corner}.txt"
    wanted = [line.split()[:2] for line in open(through_list) if line.strip()]
    through = ({}, {})
    if wanted:
        through = (parse(f"{folder}/base_{mode}_{corner}.through"), parse(f"{folder}/b1_{mode}_{corner}.through"))
    for side in ("setup", "hold"):
        listed = [item for item in outside[(corner, mode)] if item[0] == side]
        if not listed:
            continue
        sums = defaultdict(float)
        left = 0
        for _, name, before, after in listed:
            key = (side, name)
            loss, row, nets, same = analyse(base[key], new[key], side)
            bound = None
            if not same and key in through[0] and key in through[1]:
                # Release 2.0's worst path to the endpoint is no slower than
                # B1's path timed in the base, so the endpoint loses at
                # most what B1's path lost, and that loss is the one traced
                if abs(through[1][key].slack - new[key].slack) > 0.0002:
                    raise SystemExit(f"b1_trace: {name} {side} at {corner} {mode}: B1's path timed through its pins "
                                     f"has slack {through[1][key].slack:.4f}, not its worst {new[key].slack:.4f}")
                bound, row, nets, same = analyse(through[0][key], through[1][key], side)
                changed_paths.append((corner, mode, side, name, loss, bound))
                if bound < loss - 0.0005:
                    raise SystemExit(f"b1_trace: {name} {side} at {corner} {mode}: B1's path lost "
                                     f"{bound * 1000:.1f} ps, less than the endpoint's {loss * 1000:.1f} ps")
            for field, value in row.items():
                sums[field] += value
            sums["loss"] += loss
            sums["bound"] += (bound if bound is not None else loss)
            explained = same and abs(row["none"]) <= TOLERANCE
            if not explained:
                left += 1
                unexplained.append((corner, mode, side, name, loss, row, same))
            for net, value in nets.items():
                net_totals[net] += value
                net_hits[net] += 1
            top = max(nets.items(), key=lambda item: item[1]) if nets else ("no net", 0.0)
            worst_rows.append((loss, corner, mode, side, name, row, top))
            detail.append(f"{corner:<5} {mode:<6} {side:<6} {name:<48} {loss * 1000:7.1f} "
                          + " ".join(f"{row[field] * 1000:7.1f}" for field in fields)
                          + f"  {top[0]} {top[1] * 1000:+.1f}")
        say(f"{corner:<6} {mode:<6} {side:<6} {len(listed):>5} {sums['loss'] * 1000:8.1f} {sums['coupled'] * 1000:8.1f} "
            f"{sums['no entry'] * 1000:8.1f} {sums['slew'] * 1000:7.1f} {sums['launch'] * 1000:7.1f} "
            f"{sums['capture'] * 1000:8.1f} {sums['library'] * 1000:8.1f} {sums['none'] * 1000:7.1f} {left:>7}")
say("(Where the worst path changed, the causes are those of B1's path timed in both designs, whose loss bounds the")
say("endpoint's; the columns then add up to that bound.)")

say("")
say("Input delays whose reference pin moved (register clock pin nearest the clock's mean arrival): paths")
for (before, after), count in sorted(references.items()):
    say(f"  {before} -> {after}: {count}")
if not references:
    say("  none")

say("")
say("Output delays whose reference pin moved (register clock pin nearest the clock's mean arrival): paths")
for (before, after), count in sorted(output_references.items()):
    say(f"  {before} -> {after}: {count}")
if not output_references:
    say("  none")

say("")
say("Endpoints whose worst path differs between the designs: endpoint loss, and the loss of B1's path (ps)")
for corner, mode, side, name, loss, bound in changed_paths:
    say(f"  {corner:<5} {mode:<6} {side:<6} {name:<44} {loss * 1000:6.1f} {bound * 1000:6.1f}")
if not changed_paths:
    say("  none")

say("")
say("Worst 25 losses, with the net on the data path that gave the most")
for loss, corner, mode, side, name, row, top in sorted(worst_rows, key=lambda item: -item[0])[:25]:
    kind = "coupled" if victims.get(top[0]) else ("no coupling entry" if top[0] in victims else "did not rise by 0.1 fF")
    say(f"  {corner:<5} {mode:<6} {side:<6} {name:<44} {loss * 1000:6.1f}  {top[0]} {top[1] * 1000:+.1f} ({kind})")

say("")
say("Data-path nets whose load change gave the most loss, summed over the endpoints (ps, endpoints)")
for net, value in sorted(net_totals.items(), key=lambda item: -item[1])[:20]:
    kind = "coupled" if victims.get(net) else ("no coupling entry" if net in victims else "did not rise by 0.1 fF")
    say(f"  {net:<44} {value * 1000:8.1f} {net_hits[net]:>5}  {kind}")

say("")
say(f"Endpoints not traced (path differs, or more than {TOLERANCE * 1000:.1f} ps without a cause): {len(unexplained)}")
for corner, mode, side, name, loss, row, same in unexplained[:40]:
    reason = "path differs" if not same else f"{row['none'] * 1000:+.1f} ps without a cause"
    say(f"  {corner:<5} {mode:<6} {side:<6} {name:<44} {loss * 1000:6.1f}  {reason}")
say("TRACE PASS" if not unexplained else "TRACE FAIL")

with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")
with open(report_path + ".endpoints", "w") as file:
    file.write("\n".join(detail) + "\n")
sys.exit(1 if unexplained else 0)
