#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl")
CACHE = os.environ.get("MYTHEN_FORMAL_CACHE", "/var/cache/mythen-formal")

LEG_FILES = [
    "mythen_pkg.sv",
    "mythen_sync.sv",
    "mythen_sram.sv",
    "leg_sequencer.sv",
    "leg_multiplier.sv",
    "leg_updater.sv",
    "leg_add4.sv",
    "leg_adder_tree.sv",
    "leg_coef_access.sv",
    "mythen_leg.sv",
]

PORT_FILES = [
    "mythen_sync.sv",
    "mythen_reset_sync.sv",
    "ec_reg_bridge.sv",
]

# Survivors and the negative control
# Each entry names the level, the RTL file that the mutant copy replaces and
# the .sby file. The control must be refuted; every survivor must be proved.
CHECKS = [
    {
        "name": "sign_tag",
        "title": "ec_sign_store.sv, tag bit 1 of entry 15 inverted at Q",
        "top": "ec_sign_store",
        "files": ["mythen_pkg.sv", "ec_sign_store.sv"],
        "replace": ("ec_sign_store.sv", "ec_sign_store_tag.sv"),
        "sby": "sign_store.sby",
        "expect": "pass",
    },
    {
        "name": "leg_select",
        "title": "mythen_leg.sv, SRAM 1 selected by every coefficient access",
        "top": "mythen_leg",
        "files": LEG_FILES,
        "replace": ("mythen_leg.sv", "mythen_leg_select.sv"),
        "sby": "leg.sby",
        "expect": "pass",
    },
    {
        "name": "leg_enable",
        "title": "mythen_leg.sv, gen_sram[0].enable stuck at 1",
        "top": "mythen_leg",
        "files": LEG_FILES,
        "replace": ("mythen_leg.sv", "mythen_leg_enable.sv"),
        "sby": "leg.sby",
        "expect": "pass",
    },
    {
        "name": "reg_ack_low",
        "title": "ec_reg_bridge.sv, clear of ack_low stuck at 0",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", "ec_reg_bridge_ack_low.sv"),
        "sby": "reg_port.sby",
        "expect": "pass",
    },
    {
        "name": "seq_step",
        "title": "leg_sequencer.sv, pass_step loaded on every edge but the start",
        "top": "mythen_leg",
        "files": LEG_FILES,
        "replace": ("leg_sequencer.sv", "leg_sequencer_step.sv"),
        "sby": "leg_step.sby",
        "expect": "pass",
    },
    {
        "name": "control_done",
        "title": "leg_sequencer.sv, estimate done after the first group (control)",
        "top": "mythen_leg",
        "files": LEG_FILES,
        "replace": ("leg_sequencer.sv", "leg_sequencer_done.sv"),
        "sby": "leg.sby",
        "expect": "fail",
    },
]

MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
MACRO_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_DOUT"]


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def side_script(check, side):
    files = []
    for name in check["files"]:
        if name == check["replace"][0] and side == "gate":
            files.append(os.path.join(HERE, check["replace"][1]))
        else:
            files.append(os.path.join(RTL, name))
    if check["top"] == "mythen_leg":
        files.insert(0, os.path.join(HERE, "sram_macro.sv"))
    if check["top"] == "ec_reg_bridge":
        # Replace the two-stage synchronizer with its formal model
        files = [f for f in files if not f.endswith("mythen_sync.sv")]
        files.insert(0, os.path.join(HERE, "sync_model.sv"))

    module = {"mythen_leg": f"leg_{side}", "ec_sign_store": f"store_{side}",
              "ec_reg_bridge": f"bridge_{side}"}[check["top"]]
    lines = [
        f"read_slang --top {check['top']} " + " ".join(files),
        f"hierarchy -top {check['top']}",
        "proc",
        "flatten",
        "opt_clean",
    ]
    if check["top"] == "ec_reg_bridge":
        lines.append(f"cd {check['top']}")
        lines.append("expose -input u_ack_sync.choice")
        lines.append("rename u_ack_sync.choice ack_choice")
        lines.append("cd ..")
    lines.append(f"rename {check['top']} {module}")
    lines.append(f"design -stash {module}")
    return module, lines


def build(check, folder):
    gold, gold_lines = side_script(check, "gold")
    gate, gate_lines = side_script(check, "gate")
    lines = gold_lines + gate_lines + [
        f"design -copy-from {gold} -as {gold} {gold}",
        f"design -copy-from {gate} -as {gate} {gate}",
        "write_json ports.json",
        f"expose -shared -dff {gold} {gate}",
    ]
    if check["top"] == "mythen_leg":
        lines.append(f"design -copy-from {gold} ={MACRO}")
        lines.append(f"expose -evert t:{MACRO}")
        lines.append("opt_clean")
        for module in (gold, gate):
            lines.append(f"cd {module}")
            for s in range(3):
                for pin in MACRO_PINS:
                    lines.append(f"rename gen_sram[{s}].u_sram.u_macro.{pin} sram{s}_{pin[2:].lower()}")
            lines.append("cd ..")
    lines += [
        "write_rtlil parts.il",
        "write_json parts.json",
    ]
    with open(os.path.join(folder, "parts.ys"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "parts.log", "-s", "parts.ys"],
                            cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed in {folder}/parts.log")

    # Tie equal state of both copies at the initial step
    with open(os.path.join(folder, "parts.json")) as handle:
        modules = json.load(handle)["modules"]
    with open(os.path.join(folder, "ports.json")) as handle:
        original = json.load(handle)["modules"][gold]["ports"]
    gold_ports = modules[gold]["ports"]
    gate_ports = modules[gate]["ports"]
    shared = []
    for name, port in gold_ports.items():
        if name in original or name.startswith("sram"):
            continue
        if name in gate_ports and port["direction"] == "output":
            shared.append((name, len(port["bits"])))
    wires, gold_map, gate_map, equal = [], [], [], []
    for index, (name, width) in enumerate(shared):
        wires.append(f"wire [{width - 1}:0] gold_state_{index};")
        wires.append(f"wire [{width - 1}:0] gate_state_{index};")
        gold_map.append(f".\\{name} (gold_state_{index}),")
        gate_map.append(f".\\{name} (gate_state_{index}),")
        equal.append(f"if ($initstate) assume (gold_state_{index} == gate_state_{index});")
    for name, text in (("state_wires.vh", wires), ("state_gold.vh", gold_map),
                       ("state_gate.vh", gate_map),
                       ("state_equal.vh", ["always @* begin"] + equal + ["end"])):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(text) + "\n")
    return len(shared)


def prove(check, task, timeout):
    folder = os.path.join(CACHE, check["name"])
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    registers = build(check, folder)
    log(f"{check['name']}: built both copies, {registers} registers tied at the initial step")

    workdir = os.path.join(folder, task)
    command = ["sby", "-f", "-d", workdir, os.path.join(HERE, check["sby"]), task]
    env = dict(os.environ, MYTHEN_FORMAL_PARTS=folder, MYTHEN_FORMAL_SOURCE=HERE)
    log(f"{check['name']}: sby {check['sby']} {task}")
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True,
                                timeout=timeout + 120, env=env)
        output = result.stdout
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    with open(os.path.join(folder, f"{task}.log"), "w") as handle:
        handle.write(output)
    status = "UNKNOWN"
    match = re.search(r"DONE \((\w+), rc=\d+\)", output)
    if match:
        status = match.group(1)
    summary = [line.split("summary: ", 1)[1] for line in output.splitlines() if "summary: " in line]
    elapsed = time.time() - started
    return status, summary, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="checks to run, all by default")
    parser.add_argument("--task", default="pdr", help="sby task: pdr or kind")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    checks = [c for c in CHECKS if not arguments.names or c["name"] in arguments.names]
    os.makedirs(CACHE, exist_ok=True)
    log(f"running {len(checks)} checks, task {arguments.task}, {arguments.jobs} at a time")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {c["name"]: pool.submit(prove, c, arguments.task, arguments.timeout) for c in checks}
        results = {}
        for check in checks:
            status, summary, elapsed = futures[check["name"]].result()
            results[check["name"]] = status
            for line in summary:
                log(f"{check['name']}: {line}")
            log(f"{check['name']}: {status} after {elapsed:.0f} s")

    failures = 0
    print()
    for check in checks:
        status = results[check["name"]]
        if check["expect"] == "pass":
            verdict = {"PASS": "proved", "FAIL": "refuted"}.get(status, "undecided")
            good = status == "PASS"
        else:
            verdict = {"PASS": "not refuted", "FAIL": "refuted"}.get(status, "undecided")
            good = status == "FAIL"
        failures += 0 if good else 1
        print(f"{check['name']:<14} {verdict:<12} {check['title']}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
