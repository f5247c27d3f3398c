#!/usr/bin/env python3
# Synchronizer mean time between failures

import argparse
import concurrent.futures
import csv
import json
import math
import os
import re
import shutil
import string
import subprocess
import sys
import threading
import time
from pathlib import Path

import numpy

HERE = Path(__file__).resolve().parent
CELL = "sg13g2_sdfrbpq_1"
WIRE_FF = 2.5
SECONDS_PER_YEAR = 365.25 * 24 * 3600

CORNERS = {
    "slow": {"section": "mos_ss", "supply": 1.08, "temperature": 125, "liberty": "sg13g2_stdcell_slow_1p08V_125C.lib"},
    "typical": {"section": "mos_tt", "supply": 1.2, "temperature": 25, "liberty": "sg13g2_stdcell_typ_1p20V_25C.lib"},
}

EVENTS = {
    "data_rise": {"data_from": 0, "data_to": 1, "reset_from": 1, "reset_to": 1, "direction": "RISE"},
    "data_fall": {"data_from": 1, "data_to": 0, "reset_from": 1, "reset_to": 1, "direction": "FALL"},
    "reset_release": {"data_from": 1, "data_to": 1, "reset_from": 0, "reset_to": 1, "direction": "RISE"},
}
EVENT_KINDS = {"data": ["data_rise", "data_fall"], "reset": ["reset_release"]}

# Offsets past the balance point, in seconds
SWEEP = numpy.logspace(-15, -10, 21)
FIT_LIMIT = 1e-13
BISECT_WIDTH = 1e-19

print_lock = threading.Lock()


class Failure(Exception):
    pass


def say(text):
    with print_lock:
        print(text, flush=True)


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Failure("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2"
    paths = {
        "ngspice_dir": kit / "libs.tech/ngspice",
        "spiceinit": kit / "libs.tech/ngspice/.spiceinit",
        "models": kit / "libs.tech/ngspice/models/cornerMOSlv.lib",
        "cells": kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
        "liberty": kit / "libs.ref/sg13g2_stdcell/lib",
    }
    for name, path in paths.items():
        if not path.exists():
            raise Failure(f"kit file missing: {path}")
    for osdi in ["psp103.osdi", "psp103_nqs.osdi", "r3_cmc.osdi", "mosvar.osdi"]:
        if not (paths["ngspice_dir"] / "osdi" / osdi).is_file():
            raise Failure(f"kit OSDI model missing: {osdi}")
    return paths


def d_pin_capacitance(liberty):
    text = liberty.read_text()
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % CELL, text)
    if not start:
        raise Failure(f"{CELL} not found in {liberty.name}")
    body = text[start.end():]
    pin = re.search(r"pin\s*\(\s*\"?D\"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([0-9.eE+-]+)", body)
    if not pin:
        raise Failure(f"D pin capacitance of {CELL} not found in {liberty.name}")
    return float(pin.group(1)) * 1e-12


class Simulator:
    def __init__(self, kit, out):
        self.kit = kit
        self.out = out
        self.template = string.Template((HERE / "flop.sp").read_text())
        self.count = 0
        self.count_lock = threading.Lock()
        self.stop = threading.Event()

    def run(self, corner, event, offset, load):
        if self.stop.is_set():
            raise Failure("stopped after another failure")
        with self.count_lock:
            self.count += 1
            number = self.count
        settings = dict(CORNERS[corner])
        settings.update(EVENTS[event])
        settings["offset"] = repr(float(offset))
        settings["load"] = repr(float(load))
        deck = self.template.substitute(settings)
        name = f"{corner}_{event}_{number:04d}"
        deck_path = self.out / "decks" / f"{name}.sp"
        deck_path.write_text(deck)

        # Run from the kit's ngspice directory, so that its .spiceinit is read in place
        environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
        result = subprocess.run(
            ["ngspice", "-b", str(deck_path)],
            cwd=self.kit["ngspice_dir"],
            env=environment,
            capture_output=True,
            text=True,
            timeout=300,
        )
        log = result.stdout + result.stderr
        (self.out / "logs" / f"{name}.log").write_text(log)
        if result.returncode != 0:
            raise Failure(f"ngspice exited with {result.returncode} on {deck_path}")

        final = re.search(r"^qend\s*=\s*([-0-9.eE+]+)", log, re.M)
        if not final:
            raise Failure(f"no qend measurement in {name}.log")
        supply = CORNERS[corner]["supply"]
        level = float(final.group(1)) / supply
        if 0.1 < level < 0.9:
            raise Failure(f"Q unresolved at the end of {name} ({level:.2f} of the supply)")
        captured = (level > 0.5) == (EVENTS[event]["direction"] == "RISE")
        delay = re.search(r"^tcq\s*=\s*([-0-9.eE+]+)", log, re.M)
        if captured and not delay:
            raise Failure(f"Q switched but tcq was not measured in {name}.log")
        return captured, float(delay.group(1)) if captured else None


def characterize(simulator, corner, event, load):
    tag = f"{corner}/{event}"
    say(f"{tag}: start, load {load * 1e15:.2f} fF")

    # Find the nominal delay and bracket the balance point
    late, early = -0.2e-9, 1.0e-9
    captured, nominal = simulator.run(corner, event, early, load)
    if not captured:
        raise Failure(f"{tag}: not captured with the event 1 ns ahead of the clock")
    captured, _ = simulator.run(corner, event, late, load)
    if captured:
        raise Failure(f"{tag}: captured with the event 0.2 ns after the clock")
    say(f"{tag}: nominal clock-to-Q {nominal * 1e12:.2f} ps")

    # Bisect to the balance point
    steps = 0
    while early - late > BISECT_WIDTH:
        middle = 0.5 * (early + late)
        if middle in (early, late):
            break
        captured, _ = simulator.run(corner, event, middle, load)
        if captured:
            early = middle
        else:
            late = middle
        steps += 1
    balance = early
    say(f"{tag}: balance offset {balance * 1e12:.9f} ps after {steps} steps")

    # Sweep the offset past the balance point
    points = []
    for excess in SWEEP:
        captured, delay = simulator.run(corner, event, balance + excess, load)
        if not captured:
            raise Failure(f"{tag}: not captured {excess:.1e} s past the balance point")
        points.append((excess, delay))
        say(f"{tag}: offset +{excess:.2e} s  clock-to-Q {delay * 1e12:.3f} ps")

    # Fit the metastable region
    fit = [(x, y) for x, y in points if x <= FIT_LIMIT]
    x = numpy.log([p[0] for p in fit])
    y = numpy.array([p[1] for p in fit])
    slope, intercept = numpy.polyfit(x, y, 1)
    residual = y - (slope * x + intercept)
    tau = -slope
    if not tau > 0:
        raise Failure(f"{tag}: clock-to-Q does not rise as the offset shrinks")
    spread = float(numpy.max(numpy.abs(residual)))
    if spread > 0.02 * tau:
        raise Failure(f"{tag}: fit residual {spread * 1e12:.3f} ps exceeds 2% of tau")

    # Take the window where the fitted line meets the nominal delay, on both sides
    window = 2.0 * math.exp((intercept - nominal) / tau)
    say(f"{tag}: tau {tau * 1e12:.3f} ps, T0 {window * 1e12:.3f} ps, residual {spread * 1e15:.1f} fs")
    return {
        "corner": corner,
        "event": event,
        "load": load,
        "nominal": nominal,
        "balance": balance,
        "tau": tau,
        "window": window,
        "residual": spread,
        "fit_points": len(fit),
        "points": points,
    }


def read_synchronizers(path, overrides):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            rows.append(row)
    if not rows:
        raise Failure(f"no synchronizers in {path}")
    names = {row["name"] for row in rows}
    for override in overrides:
        name, _, value = override.rpartition("=")
        if name not in names:
            raise Failure(f"--resolution names an unknown synchronizer: {name!r}")
        for row in rows:
            if row["name"] == name:
                row["resolution_ns"] = value
                row["basis"] = "set on the command line"

    for row in rows:
        try:
            row["period"] = float(row["period_ns"]) * 1e-9
            row["resolution"] = float(row["resolution_ns"]) * 1e-9
            row["rate"] = float(row["edge_rate_mhz"]) * 1e6
        except ValueError as error:
            raise Failure(f"{row['name']}: {error}")
        if row["event"] not in EVENT_KINDS:
            raise Failure(f"{row['name']}: unknown event {row['event']!r}")
        if not 0 < row["resolution"] < row["period"]:
            raise Failure(f"{row['name']}: resolution time {row['resolution_ns']} ns is outside the clock period")
        if not 0 < row["rate"] <= 1 / row["period"]:
            raise Failure(f"{row['name']}: edge rate {row['edge_rate_mhz']} MHz is outside (0, clock frequency]")
    return rows


def mtbf_log10_years(fit, row):
    exponent = row["resolution"] / fit["tau"]
    rate = fit["window"] * (1 / row["period"]) * row["rate"]
    return (exponent - math.log(rate) - math.log(SECONDS_PER_YEAR)) / math.log(10)


def years(log10):
    mantissa, power = divmod(log10, 1)
    return f"{10 ** power:.2f}e{int(mantissa):+d}"


def main():
    parser = argparse.ArgumentParser(description="Synchronizer MTBF from an ngspice characterization of " + CELL)
    parser.add_argument("--synchronizers", default=str(HERE / "synchronizers.csv"))
    parser.add_argument("--resolution", action="append", default=[], metavar="NAME=NS",
                        help="override one synchronizer's resolution time in ns")
    parser.add_argument("--target-years", type=float, default=1e4)
    parser.add_argument("--out", default="build/mtbf")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    started = time.time()

    # Check the inputs before any simulation
    rows = read_synchronizers(options.synchronizers, options.resolution)
    if shutil.which("ngspice") is None:
        raise Failure("ngspice not found")
    kit = kit_paths()
    out = Path(options.out).resolve()
    for folder, pattern in [("decks", "*.sp"), ("logs", "*.log")]:
        (out / folder).mkdir(parents=True, exist_ok=True)
        for stale in (out / folder).glob(pattern):
            stale.unlink()
    version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout
    say("mtbf: " + (re.search(r"ngspice-\S+", version) or re.search(r".*", version)).group(0) + f", kit {kit['ngspice_dir'].parent.parent}")

    # Load the Q pin with one D pin and a short wire
    loads = {}
    for corner, settings in CORNERS.items():
        pin = d_pin_capacitance(kit["liberty"] / settings["liberty"])
        loads[corner] = pin + WIRE_FF * 1e-15
        say(f"mtbf: {corner} D pin {pin * 1e15:.3f} fF + wire {WIRE_FF} fF")

    # Characterize every corner and event
    simulator = Simulator(kit, out)
    jobs = [(corner, event) for corner in CORNERS for event in EVENTS]
    fits = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(options.jobs, 3)) as pool:
        futures = {pool.submit(characterize, simulator, corner, event, loads[corner]): (corner, event) for corner, event in jobs}
        try:
            for future in concurrent.futures.as_completed(futures):
                fits[futures[future]] = future.result()
        except BaseException:
            simulator.stop.set()
            raise
    (out / "fits.json").write_text(json.dumps({f"{c}/{e}": v for (c, e), v in fits.items()}, indent=1))

    # Print the fits
    say("")
    say(f"{'corner':8} {'event':14} {'tcq ps':>8} {'tau ps':>8} {'T0 ps':>9} {'points':>6}")
    for corner, event in jobs:
        fit = fits[(corner, event)]
        say(f"{corner:8} {event:14} {fit['nominal'] * 1e12:8.2f} {fit['tau'] * 1e12:8.3f} {fit['window'] * 1e12:9.3f} {fit['fit_points']:6d}")

    # Print the MTBF table with the worse event of each kind
    say("")
    say(f"{'synchronizer':42} {'clock':8} {'t_r ns':>7} {'f_d MHz':>8} {'slow years':>11} {'typical years':>13}  result")
    failed = []
    for row in rows:
        results = {}
        for corner in CORNERS:
            results[corner] = min(mtbf_log10_years(fits[(corner, event)], row) for event in EVENT_KINDS[row["event"]])
        worst = min(results.values())
        verdict = "PASS" if worst >= math.log10(options.target_years) else "FAIL"
        if verdict == "FAIL":
            failed.append(row["name"])
        say(f"{row['name']:42} {row['clock']:8} {row['resolution'] * 1e9:7.3f} {row['rate'] / 1e6:8.3f} "
            f"{years(results['slow']):>11} {years(results['typical']):>13}  {verdict}")

    say("")
    say(f"mtbf: {simulator.count} ngspice runs in {time.time() - started:.0f} s, target {options.target_years:.0e} years")
    if failed:
        say("mtbf: FAIL below target: " + ", ".join(failed))
        return 1
    say("mtbf: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"mtbf: FAIL {error}", flush=True)
        sys.exit(2)
    except Exception as error:
        print(f"mtbf: FAIL {type(error).__name__}: {error}", flush=True)
        sys.exit(2)
