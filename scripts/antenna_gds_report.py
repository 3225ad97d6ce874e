#!/usr/bin/env python3
"""Reads the report of the strict antenna deck (scripts/antenna_gds.sh) and lists every gate over a limit.

Usage: antenna_gds_report.py LYRDB TEXT

Each marker of an Ant.b rule is a gate whose cumulative metal ratio up to that layer reached the limit;
the gate is listed once, with the first layer at which it did and its worst ratio. Markers of other
rules are listed as they stand. Exit status 1 for any marker, for a report that cannot be read, or
for one without the Ant.b categories; 0 only for a report that ran every category and holds no marker.
"""
import re
import sys
import xml.etree.ElementTree as ET

CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
ORDER = list(CUMULATIVE)


def main(path, text):
    try:
        root = ET.parse(path).getroot()
    except Exception as error:  # any unreadable report fails the check
        print(f"antenna_gds: FAILED: cannot read {path}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"antenna_gds: FAILED: {path} has no categories or items section")
        return 1
    names = [c.findtext("name") for c in categories.iter("category") if c.findtext("name")]
    missing = [layer for layer in ORDER if f"Ant.b_{layer}" not in names]
    if missing:
        print(f"antenna_gds: FAILED: {path} lacks the Ant.b categories of {', '.join(missing)}")
        return 1
    gates = {}
    others = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text for v in item.iter("value") if v.text]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if layer in CUMULATIVE and polygon and CUMULATIVE[layer] in ratios:
            points = [tuple(map(float, p.split(","))) for p in polygon[len("polygon: ("):-1].split(";")]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            gate = gates.setdefault((round(x, 3), round(y, 3)), {"first": layer, "worst": 0.0, "layer": layer})
            if ORDER.index(layer) < ORDER.index(gate["first"]):
                gate["first"] = layer
            if ratios[CUMULATIVE[layer]] > gate["worst"]:
                gate["worst"] = ratios[CUMULATIVE[layer]]
                gate["layer"] = layer
        else:
            others.append(f"{category}: {' | '.join(values)}")
    with open(text, "w") as handle:
        handle.write(f"rules checked: {len(names)}\n")
        handle.write(f"gates over the Ant.b limit: {len(gates)}\n")
        for (x, y), gate in sorted(gates.items(), key=lambda entry: -entry[1]["worst"]):
            handle.write(f"  gate at ({x:.2f}, {y:.2f}) um: {gate['worst']:.1f} up to {gate['layer']}, "
                         f"first over at {gate['first']}\n")
        handle.write(f"other markers: {len(others)}\n")
        for line in others:
            handle.write(f"  {line}\n")
    print(f"antenna_gds: {len(gates)} gates over the Ant.b limit, {len(others)} other markers, "
          f"{len(names)} rules checked; list in {text}")
    with open(text) as handle:
        for line in list(handle)[1:25]:
            print("  " + line.rstrip()[:300])
    if gates or others:
        print("antenna_gds: FAILED")
        return 1
    print("antenna_gds: PASSED")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
