#!/usr/bin/env python3
"""IR-drop share across the levels"""

import argparse
import json
import sys


def fail(message):
    print(f"ir share: {message}")
    print("ir share: FAIL")
    sys.exit(1)


def drop(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        fail(f"missing report {path}")
    except json.JSONDecodeError as error:
        fail(f"unreadable report {path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")
    return report.get("name", path), float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=3.0, help="rail budget over all levels, in percent")
    parser.add_argument("reports", nargs="+", help="sign-off report.json of each level on the supply path")
    args = parser.parse_args()

    # Add the levels' drops, since a partition's rails hang from the top's grid
    total = 0.0
    for path in args.reports:
        name, value = drop(path)
        print(f"ir share: {name} {value:.3f}%")
        total += value
    print(f"ir share: {total:.3f}% over {len(args.reports)} levels against {args.limit:.3f}%")
    if total > args.limit:
        fail(f"the levels' drops add to {total:.3f}%, above the limit of {args.limit:.3f}%")
    print("ir share: PASS")


if __name__ == "__main__":
    main()
