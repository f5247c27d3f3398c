#!/usr/bin/env python3
# Partition port budgets from flat timing

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def say(text):
    print(f"rebudget: {text}", flush=True)


def slack(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unreadable slack '{text}' in {where}")


def read_csv(path, columns):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or any(column not in rows[0] for column in columns):
        raise Failure(f"{path} lacks the columns {', '.join(columns)}")
    return rows


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_sides(flat_folder, partition_folder, mode, corner):
    """Slack of each port in each context, and of the partition alone, at one corner."""
    flat = defaultdict(dict)
    path = flat_folder / f"{mode}_{corner}" / "ports.csv"
    for row in read_csv(path, ["context", "port", "direction", "setup_ns", "hold_ns"]):
        flat[row["port"]][row["context"]] = (slack(row["setup_ns"], path), slack(row["hold_ns"], path))
    alone = {}
    path = partition_folder / f"partition_{mode}_{corner}.csv"
    for row in read_csv(path, ["port", "direction", "setup_ns", "hold_ns"]):
        alone[row["port"]] = (row["direction"], slack(row["setup_ns"], path), slack(row["hold_ns"], path))
    if set(flat) != set(alone):
        raise Failure(f"the ports of the flat run and the partition's own run differ at the {corner} corner: "
                      f"{sorted(set(flat) ^ set(alone))[:5]}")
    return flat, alone


def read_budgets(path):
    """Each port's -max and -min delay in the constraints that a sign-off run read."""
    budgets = defaultdict(dict)
    pattern = re.compile(r"^set_(?:input|output)_delay\s+(-?[\d.]+)\s.*\s-(max|min)\s.*\[get_ports \{([^}]+)\}\]\s*$")
    if not path.is_file():
        raise Failure(f"missing file {path}")
    for line in path.read_text().splitlines():
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = pattern.match(line)
            if not match:
                raise Failure(f"unparsed line in {path}: {line}")
            value, kind, port = match.groups()
            budgets[port][kind] = float(value)
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, default=Path("build/rebudget/flat"),
                        help="flat timing output with MODE_slow/ports.csv and MODE_fast/ports.csv")
    parser.add_argument("--partition", type=Path, default=Path("build/rebudget"),
                        help="folder with partition_MODE_slow.csv and partition_MODE_fast.csv")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--sdc", type=Path, required=True,
                        help="the partition's constraints as its sign-off run read them, at the slow corner")
    parser.add_argument("--bounded", default="core_rst_n",
                        help="comma-separated ports that a set_max_delay bounds in place of a budget")
    parser.add_argument("--first", default="",
                        help="MAX,MIN: the first budget of every port, recorded as the budget before in place of "
                             "the constraints' own values")
    parser.add_argument("--out", type=Path, default=Path("build/rebudget/budgets.csv"))
    args = parser.parse_args()

    budgets = read_budgets(args.sdc)

    # Count the move from the first budget
    # The top's share and the partition's limit do not depend on the budget that the runs read,
    # since the budget and the partition's own slack move together, so only the recorded
    # budget before changes.
    first = None
    if args.first:
        try:
            first = tuple(float(value) for value in args.first.split(","))
        except ValueError:
            raise Failure(f"unreadable --first '{args.first}'")
        if len(first) != 2:
            raise Failure(f"--first takes MAX,MIN, not '{args.first}'")
    flat_slow, alone_slow = read_sides(args.flat, args.partition, args.mode, "slow")
    flat_fast, alone_fast = read_sides(args.flat, args.partition, args.mode, "fast")

    # Find, for each bus, what the top takes in its worst context and what the partition can give
    # With the same partition paths in both runs, the top's share of a port is the budget plus
    # the partition's own slack less the flat slack, in each context.
    buses = defaultdict(lambda: {"bits": 0, "direction": None, "top": None, "partition": None,
                                 "top_min": None, "max": set(), "min": set()})
    for port in sorted(alone_slow):
        direction, part_setup, _ = alone_slow[port]
        _, _, part_hold = alone_fast[port]
        entry = buses[bus(port)]
        entry["bits"] += 1
        entry["direction"] = direction
        if port not in budgets:
            continue
        if set(budgets[port]) != {"max", "min"}:
            raise Failure(f"{port} lacks a -max or -min delay in {args.sdc}")
        budget_max, budget_min = budgets[port]["max"], budgets[port]["min"]
        entry["max"].add(budget_max)
        entry["min"].add(budget_min)
        if part_setup is None and part_hold is None:
            continue
        for context, (flat_setup, _) in sorted(flat_slow[port].items()):
            if part_setup is None or flat_setup is None:
                continue
            top = budget_max + part_setup - flat_setup
            if entry["top"] is None or top > entry["top"][0]:
                entry["top"] = (top, context, port)
            limit = budget_max + part_setup
            if entry["partition"] is None or limit < entry["partition"][0]:
                entry["partition"] = (limit, port)
        for context, (_, flat_hold) in sorted(flat_fast[port].items()):
            if part_hold is None or flat_hold is None:
                continue
            top_min = budget_min - part_hold + flat_hold
            if entry["top_min"] is None or top_min < entry["top_min"][0]:
                entry["top_min"] = (top_min, context, port)

    # Split each bus's slack evenly between the two levels, and keep the -min budget unless the
    # top delivers earlier than it in some context
    rows = []
    for name, entry in sorted(buses.items()):
        row = {"bus": name, "direction": entry["direction"], "bits": entry["bits"]}
        if name in args.bounded.split(",") or not entry["max"]:
            note = "bounded by set_max_delay" if name in args.bounded.split(",") else "no input or output delay"
            row.update(max_before="", min_before="", max_after="", min_after="", top_ns="", top_context="", top_port="",
                       partition_ns="", partition_port="", top_min_ns="", top_min_context="", note=note)
            rows.append(row)
            continue
        if len(entry["max"]) > 1 or len(entry["min"]) > 1:
            raise Failure(f"{name}: its bits have different budgets in {args.sdc}")
        before_max, before_min = entry["max"].pop(), entry["min"].pop()
        if first is not None:
            before_max, before_min = first
        row.update(max_before=f"{before_max:.2f}", min_before=f"{before_min:.2f}")
        if entry["top"] is None or entry["partition"] is None:
            row.update(max_after=f"{before_max:.2f}", min_after=f"{before_min:.2f}", top_ns="", top_context="",
                       top_port="", partition_ns="", partition_port="", top_min_ns="", top_min_context="",
                       note=f"no timed path in {args.mode} mode")
            rows.append(row)
            continue
        top, context, port = entry["top"]
        limit, limit_port = entry["partition"]
        if top >= limit:
            raise Failure(f"{name}: the top takes {top:.3f} ns in {context} and the partition gives at most "
                          f"{limit:.3f} ns, so flat timing misses")
        after = round((top + limit) / 2, 2)
        low = before_min
        if entry["top_min"] is not None and entry["top_min"][0] < before_min:
            low = math.floor(entry["top_min"][0] * 100) / 100
        top_min = entry["top_min"]
        row.update(max_after=f"{after:.2f}", min_after=f"{low:.2f}", top_ns=f"{top:.3f}", top_context=context,
                   top_port=port, partition_ns=f"{limit:.3f}", partition_port=limit_port,
                   top_min_ns=f"{top_min[0]:.3f}" if top_min else "", top_min_context=top_min[1] if top_min else "",
                   note="")
        rows.append(row)
        say(f"{name}: -max {before_max:.2f} -> {after:.2f} ns (top {top:.3f} in {context}, partition up to "
            f"{limit:.3f}), -min {before_min:.2f} -> {low:.2f} ns")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as stream:
        writer = csv.DictWriter(stream, list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote {len(rows)} buses to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"rebudget: FAIL {failure}")
        sys.exit(1)
