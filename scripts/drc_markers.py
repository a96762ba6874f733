#!/usr/bin/env python3
# =============================================================================
# drc_markers.py : DRC markers by rule over the checked windows
# =============================================================================

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"DRC FAIL: {message}")
    sys.exit(1)


def window_number(path):
    match = re.search(r"(\d+)$", path.stem)
    return int(match.group(1)) if match else -1


def strip_quotes(text):
    text = text or ""
    if len(text) >= 2 and text[0] == text[-1] == "'":
        return text[1:-1]
    return text


def read_report(path, counts, places, descriptions):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"{path}: {error}")
    if root.tag != "report-database":
        fail(f"{path}: not a marker database (root {root.tag})")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{path}: no categories or items section")

    # The deck writes some rules under a blank name (M1.S.2) or with the
    # description run into the name (LIG.LISD.S.7), so the rule is taken
    # from the text before the first colon and a doubled name is halved.
    rules = {}
    for category in categories.iter("category"):
        name = category.findtext("name", "")
        description = category.findtext("description", "").strip()
        text = name.strip() or description
        rule, _, rest = text.partition(" : ")
        rule = rule.strip()
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
        if not rule:
            fail(f"{path}: a rule with neither name nor description")
        rules[name] = rule
        descriptions.setdefault(rule, (description.partition(" : ")[2] if description else rest).strip())

    markers = 0
    for item in items.findall("item"):
        category = strip_quotes(item.findtext("category"))
        if category not in rules:
            fail(f"{path}: a marker of unknown rule {category!r}")
        rule = rules[category]
        multiplicity = item.findtext("multiplicity", "1").strip() or "1"
        if not multiplicity.isdigit():
            fail(f"{path}: multiplicity {multiplicity!r} of {rule}")
        counts[rule] = counts.get(rule, 0) + int(multiplicity)
        places.setdefault(rule, set()).add(" ".join(value.text or "" for value in item.iter("value")))
        markers += int(multiplicity)
    return markers


def main():
    parser = argparse.ArgumentParser(description="Count DRC markers by rule.")
    parser.add_argument("drc_dir", type=pathlib.Path, help="the sign-off run's drc folder")
    arguments = parser.parse_args()

    if not arguments.drc_dir.is_dir():
        fail(f"no folder {arguments.drc_dir}")
    reports = sorted(arguments.drc_dir.glob("*.lyrdb"), key=window_number)
    if not reports:
        fail(f"no .lyrdb report in {arguments.drc_dir}")

    # reports by window
    counts = {}
    places = {}
    descriptions = {}
    clean = 0
    for report in reports:
        if read_report(report, counts, places, descriptions) == 0:
            clean += 1

    # Neighbouring windows overlap, so a marker near a window's edge can be
    # reported by both. The distinct column counts each place once.
    total = sum(counts.values())
    distinct = sum(len(rule_places) for rule_places in places.values())
    rule_width = max([len(rule) for rule in counts] + [5])
    print(f"{len(reports)} reports, {len(reports) - clean} with markers")
    print()
    print(f"{'rule':<{rule_width}}  {'markers':>8}  {'distinct':>8}  description")
    for rule, count in sorted(counts.items(), key=lambda entry: (-entry[1], entry[0])):
        description = descriptions.get(rule) or "-"
        print(f"{rule:<{rule_width}}  {count:>8}  {len(places[rule]):>8}  {description}")
    print(f"{'total':<{rule_width}}  {total:>8}  {distinct:>8}  {len(counts)} rules")
    print()
    print(f"DRC DONE: {total} markers ({distinct} distinct) in {len(counts)} rules over {len(reports)} windows")


if __name__ == "__main__":
    main()
