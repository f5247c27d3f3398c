#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl")
CACHE = os.environ.get("MYTHEN_FORMAL_CACHE", os.path.join(ROOT, "build", "formal"))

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

# Lane and SRAM pin registers that may differ while no pass uses them
LEG_DIFFERS = ["u_adder_tree.quads", "u_adder_tree.sum"]
for lane in range(12):
    LEG_DIFFERS += [f"gen_lane[{lane}].{name}" for name in
                    ("coefficient", "u_multiplier.upper", "u_multiplier.lower",
                     "u_multiplier.product", "wdata")]
for sram in range(3):
    LEG_DIFFERS += [f"gen_sram[{sram}].enable", f"gen_sram[{sram}].write"]

# Registers that each partition survivor may change
# The SRAM mutants change read captures only, and the pass_step mutant
# changes the step and the updater operands. The lane captures stay in every
# list because the stage invariants cover them, which keeps the base case of
# the pass_step check short.
LANE_DIFFERS = [name for name in LEG_DIFFERS if not name.startswith("gen_sram")]
SELECT_DIFFERS = LANE_DIFFERS + ["gen_sram[1].enable", "gen_sram[1].write"]
STEP_DIFFERS = LANE_DIFFERS + ["u_sequencer.pass_step"]
STEP_DIFFERS += [f"gen_lane[{lane}].u_updater.operand" for lane in range(12)]

# Survivors, one assumption, the negative control and the harness checks
# Each entry names the level, the RTL file that the mutant copy replaces, the
# .sby file and its task. The control must be refuted, a cover reached and
# every other check proved. A copy of None puts the original in both places.
CHECKS = [
    {
        "name": "sign_tag",
        "task": "kind",
        "title": "ec_sign_store.sv, tag bit 1 of entry 15 inverted at Q",
        "top": "ec_sign_store",
        "files": ["mythen_pkg.sv", "ec_sign_store.sv"],
        "replace": ("ec_sign_store.sv", "ec_sign_store_tag.sv"),
        "sby": "sign_store.sby",
        "differs": ["tag"],
        "expect": "pass",
    },
    {
        "name": "leg_select",
        "task": "kind",
        "title": "mythen_leg.sv, SRAM 1 selected by every coefficient access",
        "top": "mythen_leg",
        "files": LEG_FILES,
        "replace": ("mythen_leg.sv", "mythen_leg_select.sv"),
        "sby": "leg_select.sby",
        "differs": SELECT_DIFFERS,
        "expect": "pass",
    },
    {
        "name": "leg_enable",
        "task": "kind",
        "title": "mythen_leg.sv, gen_sram[0].enable stuck at 1",
        "top": "mythen_leg",
        "files": LEG_FILES,
        "replace": ("mythen_leg.sv", "mythen_leg_enable.sv"),
        "sby": "leg_enable.sby",
        "differs": LANE_DIFFERS,
        "expect": "pass",
    },
    {
        "name": "reg_ack_low",
        "task": "pdr",
        "title": "ec_reg_bridge.sv, clear of ack_low stuck at 0",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", "ec_reg_bridge_ack_low.sv"),
        "sby": "reg_port.sby",
        "differs": ["ack_low"],
        "expect": "pass",
    },
    {
        "name": "reg_ack_low_spec",
        "task": "pdr_spec",
        "title": "ec_reg_bridge.sv, clear of ack_low stuck at 0, 2 or 3 core edges a reg_clk cycle",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", "ec_reg_bridge_ack_low.sv"),
        "sby": "reg_port.sby",
        "differs": ["ack_low"],
        "expect": "pass",
    },
    {
        "name": "reg_ack_low_time",
        "task": "pdr_time",
        "title": "ec_reg_bridge.sv, clear of ack_low stuck at 0, edges 7.27 and 20 ns apart",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", "ec_reg_bridge_ack_low.sv"),
        "sby": "reg_port.sby",
        "differs": ["ack_low"],
        "expect": "pass",
    },
    {
        "name": "reg_ack_low_aligned",
        "task": "pdr_aligned",
        "title": "the same, with the acknowledge and its tag taken from one core edge",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", "ec_reg_bridge_ack_low.sv"),
        "sby": "reg_port.sby",
        "differs": ["ack_low"],
        "expect": "pass",
    },
    {
        "name": "reg_answer",
        "task": "pdr_answer",
        "title": "ec_reg_bridge.sv as it is, reg_ack only for a request that the core answered, register resets spaced as the interface requires",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "pass",
    },
    {
        "name": "reg_answer_aligned",
        "task": "pdr_answer_aligned",
        "title": "the same, with the acknowledge and its tag taken from one core edge",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "pass",
    },
    {
        "name": "reg_port_same",
        "task": "pdr_spec",
        "title": "harness of reg_ack_low_spec, original against original",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "pass",
    },
    {
        "name": "reg_port_cover",
        "task": "cover_spec",
        "title": "harness of reg_ack_low_spec reaches reg_ack and a stale acknowledge",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "cover",
    },
    {
        "name": "reg_ack_low_modes",
        "task": "pdr_time_modes",
        "title": "the same as reg_ack_low_time, in functional and test mode",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", "ec_reg_bridge_ack_low.sv"),
        "sby": "reg_port.sby",
        "differs": ["ack_low"],
        "expect": "pass",
    },
    {
        "name": "reg_answer_modes",
        "task": "pdr_answer_modes",
        "title": "the same as reg_answer, in functional and test mode",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "pass",
    },
    {
        "name": "reg_stale_once",
        "task": "pdr_stale",
        "title": "edges 7.27 and 20 ns apart, a late acknowledge taken on one reg_clk sample at most",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "pass",
    },
    {
        "name": "reg_fields",
        "task": "pdr_fields",
        "title": "edges 7.27 and 20 ns apart, register resets spaced as the interface requires, the core starts no access with fields that no request carried",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "pass",
    },
    {
        "name": "reg_answer_close",
        "task": "pdr_answer_close",
        "title": "the same as reg_answer_modes, with register resets closer than the interface allows",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "fail",
    },
    {
        "name": "reg_fields_close",
        "task": "pdr_fields_close",
        "title": "the same as reg_fields, with register resets closer than the interface allows",
        "top": "ec_reg_bridge",
        "files": PORT_FILES,
        "replace": ("ec_reg_bridge.sv", None),
        "sby": "reg_port.sby",
        "expect": "fail",
    },
    {
        "name": "seq_step",
        "task": "kind",
        "title": "leg_sequencer.sv, pass_step loaded on every edge but the start",
        "top": "mythen_leg",
        "files": LEG_FILES,
        "replace": ("leg_sequencer.sv", "leg_sequencer_step.sv"),
        "sby": "leg_step.sby",
        "differs": STEP_DIFFERS,
        "expect": "pass",
    },
    {
        "name": "result_order",
        "task": "pdr",
        "title": "assumption of sign_tag: every result answers a pass of the same reset period",
        "sby": "result_order.sby",
        "property": True,
        "expect": "pass",
    },
    {
        "name": "control_done",
        "task": "bmc",
        "title": "leg_sequencer.sv, estimate done after the first group (control)",
        "top": "mythen_leg",
        "files": LEG_FILES,
        "replace": ("leg_sequencer.sv", "leg_sequencer_done.sv"),
        "sby": "leg.sby",
        "differs": LEG_DIFFERS,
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
        if name == check["replace"][0] and side == "gate" and check["replace"][1]:
            files.append(os.path.join(HERE, check["replace"][1]))
        else:
            files.append(os.path.join(RTL, name))
    if check["top"] == "mythen_leg":
        files.insert(0, os.path.join(HERE, "sram_macro.sv"))

    module = {"mythen_leg": f"leg_{side}", "ec_sign_store": f"store_{side}",
              "ec_reg_bridge": f"bridge_{side}"}[check["top"]]
    lines = [
        f"read_slang --top {check['top']} " + " ".join(files),
        f"hierarchy -top {check['top']}",
        "proc",
        "flatten",
        "opt_clean",
    ]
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
    wires, gold_map, gate_map, equal, same = [], [], [], [], []
    for name, width in shared:
        label = re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        wires.append(f"wire [{width - 1}:0] gold_s_{label};")
        wires.append(f"wire [{width - 1}:0] gate_s_{label};")
        gold_map.append(f".\\{name} (gold_s_{label}),")
        gate_map.append(f".\\{name} (gate_s_{label}),")
        equal.append(f"if ($initstate) assume (gold_s_{label} == gate_s_{label});")
        if name not in check.get("differs", []):
            same.append(f"if (aligned) assert (gold_s_{label} == gate_s_{label});")
    for name, text in (("state_wires.vh", wires), ("state_gold.vh", gold_map),
                       ("state_gate.vh", gate_map),
                       ("state_equal.vh", ["always @* begin"] + equal + ["end"]),
                       ("state_same.vh", ["always @* begin"] + same + ["end"])):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(text) + "\n")
    return len(shared)


def prove(check, task, timeout):
    folder = os.path.join(CACHE, check["name"], task)
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    if not check.get("property"):
        registers = build(check, folder)
        log(f"{check['name']}: built both copies, {registers} registers tied at the initial step")

    workdir = os.path.join(folder, "sby")
    command = ["sby", "-f", "-d", workdir, os.path.join(HERE, check["sby"]), task]
    env = dict(os.environ, MYTHEN_FORMAL_PARTS=folder, MYTHEN_FORMAL_SOURCE=HERE, MYTHEN_FORMAL_RTL=RTL)
    log(f"{check['name']}: sby {check['sby']} {task}")
    # Stop the whole run, solvers included, once it passes the time limit
    process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, env=env,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
        output += f"\nstopped after {timeout} s\n"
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
    parser.add_argument("--task", help="sby task for every check instead of its own")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    checks = [c for c in CHECKS if not arguments.names or c["name"] in arguments.names]
    os.makedirs(CACHE, exist_ok=True)
    log(f"running {len(checks)} checks, {arguments.jobs} at a time")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {c["name"]: pool.submit(prove, c, arguments.task or c["task"], arguments.timeout) for c in checks}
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
        if check["expect"] == "cover":
            verdict = {"PASS": "reached", "FAIL": "unreached"}.get(status, "undecided")
            good = status == "PASS"
        elif (arguments.task or check["task"]).startswith("bmc"):
            verdict = {"PASS": "bounded", "FAIL": "refuted"}.get(status, "undecided")
            good = status == ("PASS" if check["expect"] == "pass" else "FAIL")
        elif check["expect"] == "pass":
            verdict = {"PASS": "proved", "FAIL": "refuted"}.get(status, "undecided")
            good = status == "PASS"
        else:
            verdict = {"PASS": "proved equal", "FAIL": "refuted"}.get(status, "undecided")
            good = status == "FAIL"
        failures += 0 if good else 1
        print(f"{check['name']:<20} {arguments.task or check['task']:<18} {verdict:<11} {check['title']}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
