#!/usr/bin/env python3
# Static IR drop of both levels

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
SHARE_PCT = 1.5


class Failure(Exception):
    pass


def say(text):
    print(f"ir_sum: {text}", flush=True)


def drops(level, path):
    """The level's ir_drop_pct figure and its drop on each supply net, from a sign-off report."""
    if not path.is_file():
        raise Failure(f"{level}: missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{level}: cannot read {path}: {error}")
    if "ir" in report.get("not_run", []):
        raise Failure(f"{level}: the run in {path} left out the check ir")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Failure(f"{level}: {path} has no figure ir_drop_pct")

    # Read each net's drop from its item, such as 'drop/VDD' with '0.8123 % (at most 1.5), ...'
    nets = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise Failure(f"{level}: no drop was measured on {item['name'][5:]}: {item.get('text', '')}")
        nets[item["name"][5:]] = float(match[1])
    if not nets:
        raise Failure(f"{level}: {path} gives no drop for any supply net")
    if abs(max(nets.values()) - figure) > 1e-3 * max(1.0, figure):
        raise Failure(f"{level}: ir_drop_pct is {figure:.4g} %, but the worst net drops {max(nets.values()):.4g} %")
    say(f"{level}: read {path}, verdict {report.get('verdict', 'unknown')}")
    return figure, nets


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the partition and the top level")
    parser.add_argument("--leg", type=Path, default=Path("build/signoff/mythen_leg/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/mythen_ec/report.json"))
    args = parser.parse_args()

    try:
        levels = {"mythen_leg": drops("mythen_leg", args.leg), "mythen_ec": drops("mythen_ec", args.top)}
    except Failure as failure:
        say(f"FAIL {failure}")
        say("IR SUM FAIL")
        return 1

    # Print each level against its share
    for level, (figure, nets) in levels.items():
        words = ", ".join(f"{net} {value:.3f} %" for net, value in sorted(nets.items()))
        state = "within" if figure <= SHARE_PCT else "over"
        say(f"{level}: worst {figure:.3f} % ({words}), {state} its share of {SHARE_PCT} %")

    # Add the two levels' drops on each supply net
    failed = False
    (_, leg_nets), (_, top_nets) = levels["mythen_leg"], levels["mythen_ec"]
    for net in sorted(leg_nets.keys() | top_nets.keys()):
        if net not in leg_nets or net not in top_nets:
            say(f"FAIL {net}: its drop is known at only one level")
            failed = True
            continue
        total = leg_nets[net] + top_nets[net]
        passed = total <= LIMIT_PCT
        failed |= not passed
        say(f"{'PASS' if passed else 'FAIL'} {net}: {leg_nets[net]:.3f} + {top_nets[net]:.3f} = {total:.3f} % "
            f"(at most {LIMIT_PCT} %)")
    worst = levels["mythen_leg"][0] + levels["mythen_ec"][0]
    say(f"the two worst figures add to {worst:.3f} %, whatever their nets")
    say("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
