#!/usr/bin/env python3
"""Count and list the markers of a KLayout report database, by rule."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?")
TAGGED = re.compile(r"\[#(\w+)\] float: (\S+)")

# The antenna deck's ratio property for each rule suffix; its markers carry
# every ratio computed so far, so the rule's own is picked by name.
RATIO = {"Metal1": "m1_ratio", "Via1": "sum_v1", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
         "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO.update({f"Metal{n}": f"sum_m1_m{n}" for n in range(2, 6)})
RATIO.update({f"Via{n}": f"sum_v1_v{n}" for n in range(2, 5)})


def read(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"{path}: cannot read the report ({error})")
    if root.tag != "report-database" or root.find("items") is None:
        sys.exit(f"{path}: not a KLayout report database with an items section")
    categories = root.find("categories")
    rules = [] if categories is None else [category.findtext("name") for category in categories.iter("category")]
    findings = []
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        findings.append((rule, item.findtext("cell") or "", values))
    return rules, findings


def place(values):
    """Bounding box of the first shape's points, in um."""
    for value in values:
        kind, _, text = value.partition(": ")
        if kind in ("polygon", "box", "edge", "edge-pair", "path"):
            numbers = [float(number) for number in NUMBER.findall(text)]
            xs, ys = numbers[0::2], numbers[1::2]
            if xs and ys:
                return f"{min(xs):.3f} {min(ys):.3f} {max(xs):.3f} {max(ys):.3f}"
    return "-"


def ratio(rule, values):
    tags = dict(TAGGED.findall(" ".join(values)))
    name = RATIO.get(rule.rpartition("_")[2])
    return float(tags[name]) if name in tags else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--most", type=int, default=200, help="markers listed at most")
    arguments = parser.parse_args()

    rules, findings = read(arguments.report)
    counts = {}
    for rule, _, _ in findings:
        counts[rule] = counts.get(rule, 0) + 1
    print(f"{arguments.report}: {len(findings)} markers of {len(counts)} rules, {len(rules)} rules in the deck")
    for rule, count in sorted(counts.items()):
        print(f"  {rule:24} {count}")

    places = {}
    for rule, cell, values in findings:
        worst = ratio(rule, values)
        key = (cell, place(values))
        if worst is not None and (places.get(key) is None or worst > places[key]):
            places[key] = worst
        else:
            places.setdefault(key, None)
    ratios = [value for value in places.values() if value is not None]
    print(f"  {len(places)} places" + (f", the highest ratio {max(ratios):.1f}" if ratios else ""))

    print("rule\tcell\tx0 y0 x1 y1 um\tratio")
    for rule, cell, values in findings[:arguments.most]:
        worst = ratio(rule, values)
        print(f"{rule}\t{cell}\t{place(values)}\t{'-' if worst is None else f'{worst:.1f}'}")
    if len(findings) > arguments.most:
        print(f"... {len(findings) - arguments.most} more")


if __name__ == "__main__":
    main()
