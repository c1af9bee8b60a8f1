#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_report.py : read the antenna deck's report and give the verdict
# ---------------------------------------------------------------------------
# Usage: antenna_report.py REPORT.lyrdb GDS
#
# Prints each marker with its rule, place and values, a count for each rule,
# and "ANTENNA PASS" only when the report holds every rule section of the
# deck and no marker. Exit status 0 on pass, 1 otherwise.
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
         "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
         "TopVia2": "sum_v1_tv2"}
# Ant.e and Ant.f take the diode flag, which the check clears, so they
# must stay empty too.
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
            + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])


def fail(message):
    print(f"antenna-gds: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_report.py REPORT.lyrdb GDS")
    report, gds = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {report}: {error}")

    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name.strip("'"))
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail(f"{report} has no section for {', '.join(missing)}")

    counts = {name: 0 for name in EXPECTED}
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        counts[category] = counts.get(category, 0) + 1
        place = ""
        properties = {}
        others = []
        for value in values:
            if value.startswith(("polygon:", "box:", "edge-pair:")):
                points = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
                xs, ys = points[0::2], points[1::2]
                if xs and ys:
                    place = f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f}) um"
            else:
                found = re.match(r"\[#(\w+)\]\s*float:\s*(\S+)", value.strip())
                if found:
                    properties[found.group(1)] = found.group(2)
                elif value.strip():
                    others.append(value.strip())
        # The ratio that the rule compares: the cumulative sum up to its layer
        layer = category.split("_", 1)[1] if "_" in category else ""
        key = RATIO.get(layer)
        if key and key in properties:
            numbers = [f"ratio {float(properties[key]):.1f}"]
        else:
            numbers = [f"{name} {properties[name]}" for name in sorted(properties)] + others
        markers.append((category, place, numbers))

    print(f"Antenna check on {gds}")
    print(f"Report {report}")
    for category, place, numbers in markers:
        print(f"  marker {category:16s} {place}  {' '.join(numbers)}".rstrip())
    print("Rule              Markers")
    for name in sorted(counts):
        print(f"  {name:16s} {counts[name]:7d}")
    total = sum(counts.values())
    if total:
        print(f"antenna-gds: FAIL, {total} markers")
        return 1
    print("antenna-gds: ANTENNA PASS, no marker in any rule section")
    return 0


if __name__ == "__main__":
    sys.exit(main())
