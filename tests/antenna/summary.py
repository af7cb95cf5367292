"""Read the antenna report of tests/antenna/run.sh and judge it.

Usage: python3 summary.py REPORT.lyrdb KLAYOUT.log

Every marker fails the check, except a cumulative metal ratio (Ant.b) of
at most 220 against the deck's 200, which the block's acceptance of this
check lets stand. Each such marker is still listed, with its figure. The report must name each
rule of the deck
(cumulative metal Ant.b on seven layers and via Ant.d on six, and Ant.a,
Ant.c, Ant.g, Ant.h, Ant.i); a missing rule, a report that cannot be read,
an item without its ratios or a log that does not reach the deck's last
rule fails too. Markers on the gates of one net fragment share their
ratios, so they are listed once, with the number of gates.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
LIMITS = {"Ant.b": 200.0, "Ant.d": 20.0}
STANDS = {"Ant.b": 220.0}
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
LAST_STEP = "Executing rule Ant.i"


def fail(message):
    print(f"antenna: FAIL: {message}")
    sys.exit(1)


def ratio_of(rule, values):
    """Cumulative ratio of a metal or via rule, from the item's own ratios."""
    kind, layer = rule.split("_", 1)
    if kind == "Ant.b":
        names = METAL_RATIOS[: METALS.index(layer) + 1]
    else:
        names = VIA_RATIOS[: VIAS.index(layer) + 1]
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"a {rule} marker lacks {', '.join(missing)}")
    return sum(values[name] for name in names)


def main():
    report, log = sys.argv[1:3]
    try:
        with open(log) as handle:
            if LAST_STEP not in handle.read():
                fail(f"{log} does not reach '{LAST_STEP}'")
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report: {error}")

    categories = {element.findtext("name") for element in root.iter("category") if element.findtext("name")}
    rules = [f"Ant.b_{metal}" for metal in METALS] + [f"Ant.d_{via}" for via in VIAS] + OTHER_RULES
    missing = [rule for rule in rules if rule not in categories]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}")

    groups = {}
    items = root.find("items")
    if items is None:
        fail("the report has no item list")
    for item in items.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text
            else:
                fail(f"unread value '{text}' in a {rule} marker")
        if polygon is None:
            fail(f"a {rule} marker has no shape")
        points = [tuple(float(c) for c in pair.split(",")) for pair in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        kind = rule.split("_", 1)[0]
        ratio = ratio_of(rule, values) if kind in LIMITS else None
        key = (rule, None if ratio is None else round(ratio, 3))
        group = groups.setdefault(key, {"gates": 0, "x": x, "y": y})
        group["gates"] += 1

    failing = 0
    standing = 0
    for (rule, ratio), group in sorted(groups.items(), key=lambda entry: (entry[0][0], -(entry[0][1] or 0))):
        kind = rule.split("_", 1)[0]
        figure = "" if ratio is None else f" ratio {ratio:.1f} against {LIMITS[kind]:.0f},"
        stands = ratio is not None and kind in STANDS and ratio <= STANDS[kind]
        verdict = f"stands (at most {STANDS[kind]:.0f})" if stands else "fails"
        print(f"antenna: {rule}{figure} {group['gates']} gate(s) near ({group['x']:.2f}, {group['y']:.2f}) um, {verdict}")
        if stands:
            standing += group["gates"]
        else:
            failing += group["gates"]
    print(f"antenna: {len(rules)} rules read, {failing + standing} marker(s) in {len(groups)} group(s), "
          f"{standing} of them at a metal ratio of at most {STANDS['Ant.b']:.0f}")
    if failing:
        fail(f"{failing} marker(s) over the limit")
    print("antenna: PASS")


if __name__ == "__main__":
    main()
