"""Summarises a strict antenna run: every item fails, grouped by gate on the cumulative ratio."""
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

report, level = sys.argv[1], sys.argv[2]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna_strict {level}: FAIL (no report: {error})")
    sys.exit(1)
items = root.find("items")
if root.find("categories") is None or items is None:
    print(f"antenna_strict {level}: FAIL (the report has no categories or items)")
    sys.exit(1)

# ITEMS
counts = collections.Counter()
gates = {}
for item in items.iter("item"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    counts[category] += 1
    if not category.startswith("Ant.b_"):
        continue
    values = {}
    box = None
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon:"):
            points = [tuple(map(float, pair.split(","))) for pair in re.findall(r"[-\d.]+,[-\d.]+", text)]
            box = (min(x for x, _ in points), min(y for _, y in points))
    if box is None:
        print(f"antenna_strict {level}: FAIL (an item without a gate polygon in {category})")
        sys.exit(1)
    total = max(value for name, value in values.items() if name.startswith("sum_"))
    key = (cell, round(box[0] / 20), round(box[1] / 20), round(total, 3))
    gates.setdefault(key, (cell, box, total, values))

# SUMMARY
for category, count in sorted(counts.items()):
    print(f"{category:20s} {count:5d} items")
for cell, box, total, values in sorted(gates.values(), key=lambda gate: -gate[2]):
    layers = ", ".join(f"{name[:-6]} {value:.1f}" for name, value in sorted(values.items())
                       if name.endswith("_ratio") and value >= 1.0)
    print(f"gate in {cell} at ({box[0]:.2f}, {box[1]:.2f}) um: cumulative ratio {total:.1f} ({layers})")
if counts:
    print(f"antenna_strict {level}: FAIL ({sum(counts.values())} items, {len(gates)} gates over the cumulative limit)")
    sys.exit(1)
print(f"antenna_strict {level}: PASS")
