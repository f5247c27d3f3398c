#!/usr/bin/env python3
# Partition budgets into constraints and sign-off configuration

import argparse
import csv
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def say(text):
    print(f"apply_budgets: {text}", flush=True)


def ports_pattern(bus):
    return r"\[get_ports (?:\{" + re.escape(bus) + r"(?:\[\*\])?\}|" + re.escape(bus) + r")\]"


def read_budgets(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream) if row["max_after"]]
    if not rows:
        raise Failure(f"{path} holds no budget")
    return rows


def apply_sdc(path, rows):
    text = path.read_text()
    for row in rows:
        # Leave ports without a timed path on their first budget
        if row["note"]:
            say(f"{path}: {row['bus']} keeps {row['max_after']} ns, {row['note']}")
            continue
        bus, command = row["bus"], "input" if row["direction"] == "input" else "output"

        # Set the bus's -max on its own line
        pattern = re.compile(r"^(set_" + command + r"_delay \{\*\}\$outside -max )(-?[\d.]+)( " +
                             ports_pattern(bus) + r")$", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            raise Failure(f"{path}: {len(found)} -max lines for {bus}, not one")
        text = pattern.sub(lambda match: match.group(1) + row["max_after"] + match.group(3), text)

        # Set its -min where it has a line of its own, else keep the shared 0
        pattern = re.compile(r"^(set_" + command + r"_delay \{\*\}\$outside -min )(-?[\d.]+)( " +
                             ports_pattern(bus) + r")$", re.M)
        found = pattern.findall(text)
        if found:
            text = pattern.sub(lambda match: match.group(1) + row["min_after"] + match.group(3), text)
        elif float(row["min_after"]) != 0.0:
            raise Failure(f"{path}: {bus} needs a -min of {row['min_after']} ns but shares a line")
    path.write_text(text)
    say(f"wrote {len(rows)} budgets to {path}")


def apply_config(path, mode, rows):
    text = path.read_text()
    entries = text.split("[[timing.port]]")
    count = 0
    unset = []
    for row in rows:
        key = "input_ns" if row["direction"] == "input" else "output_ns"
        before = count
        for name in (row["bus"], row["bus"] + "*"):
            for index, entry in enumerate(entries):
                if re.search(r'^name = "' + re.escape(name) + r'"$', entry, re.M) and \
                        re.search(r'^modes = \["' + mode + r'"\]$', entry, re.M):
                    entries[index], changed = re.subn(r"^" + key + r" = \[[^]]*\]",
                                                      f"{key} = [{row['min_after']}, {row['max_after']}]",
                                                      entry, flags=re.M)
                    if changed != 1:
                        raise Failure(f"{path}: entry {name} in {mode} has no {key}")
                    count += 1
        if count == before:
            unset.append(row)

    # Give the catch-all entry the lowest budget of each direction
    for direction, key in (("input", "input_ns"), ("output", "output_ns")):
        lowest = min(float(row["max_after"]) for row in rows if row["direction"] == direction)
        for index, entry in enumerate(entries):
            if re.search(r'^name = "\*"$', entry, re.M) and re.search(r'^modes = \["' + mode + r'"\]$', entry, re.M):
                entries[index], changed = re.subn(r"^(" + key + r" = \[[^,]*, )[^]]*\]",
                                                  lambda match: f"{match.group(1)}{lowest:.2f}]", entry, flags=re.M)
                if changed != 1:
                    raise Failure(f"{path}: the catch-all entry in {mode} has no {key}")

    # Hold every bus without an entry to the catch-all's own values
    for row in unset:
        lowest = min(float(other["max_after"]) for other in rows if other["direction"] == row["direction"])
        if float(row["max_after"]) != lowest or float(row["min_after"]) != 0.0:
            raise Failure(f"{path}: {row['bus']} has no entry in {mode} mode, and its budget "
                          f"[{row['min_after']}, {row['max_after']}] is not the catch-all's")
    path.write_text("[[timing.port]]".join(entries))
    say(f"set {count} entries of {path} in {mode} mode")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", type=Path, default=Path("build/rebudget"),
                        help="folder with budgets_func.csv and budgets_shift.csv")
    parser.add_argument("--constraints", type=Path, default=Path("constraints/mythen_leg"))
    parser.add_argument("--config", type=Path, default=Path("signoff/mythen_leg.toml"))
    args = parser.parse_args()

    for mode in ("func", "shift"):
        rows = read_budgets(args.budgets / f"budgets_{mode}.csv")
        apply_sdc(args.constraints / f"{mode}.sdc", rows)
        apply_config(args.config, mode, rows)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"apply_budgets: FAIL {failure}")
        sys.exit(1)
