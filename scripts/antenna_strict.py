#!/usr/bin/env python3
"""Antenna markers of the stricter deck"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"antenna strict: {message}")
    print("antenna strict: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=220.0, help="largest metal-to-gate ratio that may stand")
    parser.add_argument("--rule-limit", type=float, default=200.0, help="the kit's ratio limit, for the listing")
    parser.add_argument("report", help="marker database written by the stricter antenna deck")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except FileNotFoundError:
        fail(f"missing report {args.report}")
    except ElementTree.ParseError as error:
        fail(f"unreadable report {args.report}: {error}")
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        fail(f"{args.report} is not a marker database")

    # Judge each marker by the largest cumulative ratio it carries
    worst = 0.0
    over = []
    nets = set()
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category.startswith("Ant.b_"):
            fail(f"marker of rule {category or 'unknown'}, which this check does not judge")
        ratios = []
        location = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                location = text.split(":", 1)[1].strip()
                continue
            match = re.match(r"\[#(\w+)\] float: ([-0-9.eE+]+)$", text)
            if not match:
                fail(f"unparsed value '{text}' in a {category} marker")
            if match.group(1) != "has_diode":
                ratios.append(float(match.group(2)))
        if not ratios or location is None:
            fail(f"a {category} marker without ratio or location")
        ratio = max(ratios)
        worst = max(worst, ratio)
        nets.add(round(ratio, 3))
        print(f"antenna strict: {category} ratio {ratio:.1f} at {location}")
        if ratio > args.limit:
            over.append((category, ratio, location))

    count = len(items.findall("item"))
    print(f"antenna strict: {count} markers, {len(nets)} distinct ratios, largest {worst:.1f} "
          f"(rule {args.rule_limit:.0f}, may stand to {args.limit:.0f})")
    if over:
        fail(f"{len(over)} markers above {args.limit:.0f}, such as {over[0][0]} ratio {over[0][1]:.1f} at {over[0][2]}")
    print("antenna strict: PASS")


if __name__ == "__main__":
    main()
