#!/usr/bin/env python3
"""Model slacks against flat slacks at one corner"""

import argparse
import re
import sys

# Pins that the top holds constant, so that only the model side times them
CONSTANT = {
    "cfg_addr[7]": "tied low at the top",
    "cfg_addr[6]": "tied low at the top",
    "scan_en": "held at 0 by the top's case analysis",
}

KINDS = {"input": ("setup", "hold"), "output": ("out_max", "out_min")}


class TableError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: {text} is not a slack") from None


def rows(path, fields):
    try:
        stream = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        for count, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != fields:
                raise TableError(f"{path}:{count}: unparsed line: {line.rstrip()}")
            yield f"{path}:{count}", parts


def read_arcs(path):
    pins, arcs = {}, {}
    for where, (instance, pin, direction, edge, max_slack, min_slack, max_end, min_end) in rows(path, 8):
        if direction not in KINDS or edge not in ("rise", "fall"):
            raise TableError(f"{where}: unknown direction {direction} or edge {edge}")
        if pins.setdefault((instance, pin), direction) != direction:
            raise TableError(f"{where}: {instance}/{pin} is given two directions")
        for kind, value, endpoint in zip(KINDS[direction], (max_slack, min_slack), (max_end, min_end)):
            key = (instance, pin, edge, kind)
            if key in arcs:
                raise TableError(f"{where}: {instance}/{pin} {edge} is given twice")
            arcs[key] = (number(value, where), endpoint)
    if not arcs:
        raise TableError(f"{path} has no arcs")
    return pins, arcs


def read_endpoints(path):
    endpoints = {}
    for where, (endpoint, kind, slack, crosses, startpoint) in rows(path, 5):
        if kind not in ("max", "min") or crosses not in ("0", "1"):
            raise TableError(f"{where}: unknown kind {kind} or crossing flag {crosses}")
        value = number(slack, where)
        if value is None:
            raise TableError(f"{where}: endpoint without a slack")
        endpoints[(endpoint, kind)] = (value, crosses == "1", startpoint)
    if not endpoints:
        raise TableError(f"{path} has no endpoints")
    return endpoints


def natural(key):
    return [[int(part) if part.isdigit() else part for part in re.split(r"(\d+)", field)] for field in key]


def judge(difference, optimistic, pessimistic):
    if difference > optimistic:
        return "OPTIMISTIC"
    if difference < -pessimistic:
        return "PESSIMISTIC"
    return "pass"


def value_text(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat-arcs", required=True)
    parser.add_argument("--model-arcs", required=True)
    parser.add_argument("--flat-endpoints", required=True)
    parser.add_argument("--model-endpoints", required=True)
    parser.add_argument("--optimistic", type=float, required=True)
    parser.add_argument("--pessimistic", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    prefix = f"compare views compare {args.corner}"

    try:
        flat_pins, flat_arcs = read_arcs(args.flat_arcs)
        model_pins, model_arcs = read_arcs(args.model_arcs)
        flat_ends = read_endpoints(args.flat_endpoints)
        model_ends = read_endpoints(args.model_endpoints)
    except TableError as error:
        print(f"{prefix}: {error}")
        print(f"{prefix}: FAIL")
        return 1

    reasons = []

    # Check that both sides have the same pins
    for side, pins, others in (("model", model_pins, flat_pins), ("flat", flat_pins, model_pins)):
        missing = sorted(f"{instance}/{pin}" for instance, pin in set(others) - set(pins))
        if missing:
            reasons.append(f"{len(missing)} pins are missing on the {side} side, such as {', '.join(missing[:5])}")
    turned = sorted(f"{instance}/{pin}" for instance, pin in set(flat_pins) & set(model_pins)
                    if flat_pins[(instance, pin)] != model_pins[(instance, pin)])
    if turned:
        reasons.append(f"{len(turned)} pins differ in direction between the sides, such as {', '.join(turned[:5])}")

    # Compare every arc
    header = f"{'instance':<6} {'pin':<16} {'edge':<4} {'kind':<7} {'flat':>8} {'model':>8} {'diff':>8}  verdict"
    arc_lines = [f"# Written by scripts/compare_views/compare.py: model less flat slack (ns) at {args.corner}",
                 f"# {header}  flat_endpoint model_endpoint"]
    untimed_lines = [f"# Written by scripts/compare_views/compare.py: arcs untimed on both sides at {args.corner}",
                     "# instance pin edge kind"]
    counts = dict.fromkeys(("compared", "pass", "OPTIMISTIC", "PESSIMISTIC", "constant", "one-sided", "untimed"), 0)
    per_kind = {}
    compared = []
    for key in sorted(set(flat_arcs) & set(model_arcs), key=natural):
        instance, pin, edge, kind = key
        flat, flat_end = flat_arcs[key]
        model, model_end = model_arcs[key]
        if flat is None and model is None:
            counts["untimed"] += 1
            untimed_lines.append(" ".join(key))
            continue
        difference = None
        if flat is None or model is None:
            if flat is None and pin in CONSTANT:
                verdict = "constant"
                counts["constant"] += 1
                model_end = f"{model_end} ({CONSTANT[pin]})"
            else:
                verdict = "MODEL-ONLY" if flat is None else "FLAT-ONLY"
                counts["one-sided"] += 1
        else:
            difference = model - flat
            verdict = judge(difference, args.optimistic, args.pessimistic)
            counts["compared"] += 1
            counts[verdict] += 1
            compared.append((difference, key, flat, model))
            group = per_kind.setdefault(kind, [])
            group.append((difference, verdict))
        diff_text = "-" if difference is None else f"{difference:+.3f}"
        arc_lines.append(f"{instance:<6} {pin:<16} {edge:<4} {kind:<7} {value_text(flat):>8} {value_text(model):>8} "
                         f"{diff_text:>8}  {verdict:<11}  {flat_end} {model_end}")
    if counts["OPTIMISTIC"]:
        reasons.append(f"{counts['OPTIMISTIC']} arcs are more than {args.optimistic:.3f} ns optimistic (see arcs.txt)")
    if counts["PESSIMISTIC"]:
        reasons.append(f"{counts['PESSIMISTIC']} arcs are more than {args.pessimistic:.3f} ns pessimistic (see arcs.txt)")
    if counts["one-sided"]:
        reasons.append(f"{counts['one-sided']} arcs are timed on one side only (see arcs.txt)")
    if not compared:
        reasons.append("no arc is timed on both sides")

    # Compare the endpoints whose worst path crosses a partition on either side
    end_lines = [f"# Written by scripts/compare_views/compare.py: model less flat endpoint slack (ns) at {args.corner}",
                 f"# {'endpoint':<58} {'kind':<4} {'flat':>8} {'model':>8} {'diff':>8}  verdict  crosses_in "
                 "flat_startpoint model_startpoint"]
    end_counts = dict.fromkeys(("compared", "pass", "OPTIMISTIC", "PESSIMISTIC", "one-sided"), 0)
    crossing = {"flat": 0, "model": 0}
    end_compared = []
    for key in sorted(set(flat_ends) | set(model_ends), key=natural):
        flat = flat_ends.get(key)
        model = model_ends.get(key)
        crosses = [side for side, entry in (("flat", flat), ("model", model)) if entry and entry[1]]
        if not crosses:
            continue
        for side in crosses:
            crossing[side] += 1
        endpoint, kind = key
        if flat is None or model is None:
            verdict = "MODEL-ONLY" if flat is None else "FLAT-ONLY"
            end_counts["one-sided"] += 1
            difference = None
        else:
            difference = model[0] - flat[0]
            verdict = judge(difference, args.optimistic, args.pessimistic)
            end_counts["compared"] += 1
            end_counts[verdict] += 1
            end_compared.append((difference, key, flat[0], model[0]))
        diff_text = "-" if difference is None else f"{difference:+.3f}"
        end_lines.append(f"{endpoint:<60} {kind:<4} {value_text(flat and flat[0]):>8} {value_text(model and model[0]):>8} "
                         f"{diff_text:>8}  {verdict:<11}  {'+'.join(crosses):<10} {flat[2] if flat else '-'} "
                         f"{model[2] if model else '-'}")
    if end_counts["OPTIMISTIC"]:
        reasons.append(f"{end_counts['OPTIMISTIC']} endpoints are more than {args.optimistic:.3f} ns optimistic "
                       "(see endpoints.txt)")
    if end_counts["PESSIMISTIC"]:
        reasons.append(f"{end_counts['PESSIMISTIC']} endpoints are more than {args.pessimistic:.3f} ns pessimistic "
                       "(see endpoints.txt)")
    if end_counts["one-sided"]:
        reasons.append(f"{end_counts['one-sided']} crossing endpoints are timed on one side only (see endpoints.txt)")
    if not end_compared:
        reasons.append("no endpoint's worst path crosses a partition")

    # Write the tables and the summary
    for name, lines in (("arcs.txt", arc_lines), ("endpoints.txt", end_lines), ("untimed.txt", untimed_lines)):
        with open(f"{args.out}/{name}", "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def worst(entries, pick):
        if not entries:
            return "none"
        difference, key, flat, model = pick(entries, key=lambda entry: entry[0])
        return f"{' '.join(key)} {difference:+.3f} (flat {flat:.3f}, model {model:.3f})"

    result = "FAIL" if reasons else "PASS"
    summary = [
        f"corner {args.corner}",
        f"bounds model less flat from {-args.pessimistic:+.3f} to {args.optimistic:+.3f} ns",
        "arcs " + ", ".join(f"{count} {name}" for name, count in counts.items()),
        f"worst_optimistic_arc {worst(compared, max)}",
        f"worst_pessimistic_arc {worst(compared, min)}",
    ]
    for kind in ("setup", "hold", "out_max", "out_min"):
        group = per_kind.get(kind, [])
        if group:
            differences = [entry[0] for entry in group]
            summary.append(f"kind {kind} {len(group)} compared, {sum(v == 'OPTIMISTIC' for _, v in group)} optimistic, "
                           f"{sum(v == 'PESSIMISTIC' for _, v in group)} pessimistic, difference "
                           f"{min(differences):+.3f} to {max(differences):+.3f}")
    summary += [
        f"endpoints crossing {crossing['flat']} flat, {crossing['model']} model; "
        + ", ".join(f"{count} {name}" for name, count in end_counts.items()),
        f"worst_optimistic_endpoint {worst(end_compared, max)}",
        f"worst_pessimistic_endpoint {worst(end_compared, min)}",
        f"result {result}",
    ]
    summary += [f"reason {reason}" for reason in reasons]
    with open(f"{args.out}/summary.txt", "w") as stream:
        stream.write("\n".join(summary) + "\n")
    for line in summary:
        print(f"{prefix}: {line}")
    print(f"{prefix}: {result}")
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
