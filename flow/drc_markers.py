#!/usr/bin/env python3
"""Reads the report of a KLayout deck (.lyrdb) and lists its markers by rule.

Exit 0 when every rule of the deck ran and none has a marker, 1 otherwise. A report
that is missing, cannot be parsed, names another top cell or declares fewer rules
than --rules fails too.
"""
import argparse
import re
import sys
from xml.etree import ElementTree

POINT = re.compile(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report", help="the deck's .lyrdb")
    parser.add_argument("--top", required=True, help="top cell that the report must name")
    parser.add_argument("--rules", type=int, required=True, help="how many rules the deck declares")
    parser.add_argument("--name", default="drc", help="name that the output lines start with")
    parser.add_argument("--shown", type=int, default=6, help="places shown for each rule")
    args = parser.parse_args()

    def fail(text):
        print(f"{args.name}: FAIL {text}")
        sys.exit(1)

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report {args.report}: {error}")
    if root.findtext("top-cell") != args.top:
        fail(f"{args.report} is a report on {root.findtext('top-cell')!r}, not on {args.top}")
    rules = [category.findtext("name").strip("'\"") for category in root.iterfind("categories/category")]
    if len(rules) != args.rules:
        fail(f"{args.report} declares {len(rules)} rules, and the deck has {args.rules}")
    if root.find("items") is None:
        fail(f"{args.report} has no items section")
    places = {rule: [] for rule in rules}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        if rule not in places:
            fail(f"a marker of {rule!r}, which the report does not declare")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in POINT.findall(text)]
        if not points:
            fail(f"a marker of {rule} without a place: {text[:80]!r}")
        xs, ys = zip(*points)
        places[rule].append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    markers = sum(len(found) for found in places.values())
    for rule in rules:
        found = sorted(places[rule])
        if not found:
            print(f"{args.name}: {rule} no marker")
            continue
        shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in found[:args.shown])
        more = f" and {len(found) - args.shown} more" if len(found) > args.shown else ""
        print(f"{args.name}: FAIL {rule} {len(found)} markers, at {shown} um{more}")
    if markers:
        print(f"{args.name}: FAIL {markers} markers in {sum(bool(found) for found in places.values())} of {len(rules)} rules")
        sys.exit(1)
    print(f"{args.name}: PASS {len(rules)} rules, no marker")


if __name__ == "__main__":
    main()
