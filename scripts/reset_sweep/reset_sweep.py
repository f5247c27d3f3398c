# Register reset sweep with cell delays

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CELL_MODELS = [KIT / "verilog/sg13g2_stdcell.v", KIT / "verilog/sg13g2_udp.v"]
SUPPORT = [Path("rtl/mythen_sync.sv"), Path("rtl/mythen_reset_sync.sv")]
BENCH = Path("tb/reg_reset_sweep_tb.sv")
CASES = ("held", "control")
TOOLS = ("yosys", "sta", "iverilog", "vvp")

VERDICT = re.compile(r"^(PASS|FAIL)  (held|control) (-?\d+) ps, rst_n (-?\d+\.\d+) ns: (.+)$")
FINISH = re.compile(r"^tb/reg_reset_sweep_tb\.sv:\d+: \$finish called at \d+ \(1ps\)$")
PASSED_REQUEST = "request passed"


def stop(message):
    print(f"FAIL  {message}", flush=True)
    print("reset_sweep FAIL", flush=True)
    sys.exit(1)


def run_step(title, command, log, env=None):
    print(f"reset_sweep: {title}, log in {log}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        print("\n".join(lines[-20:]), flush=True)
        stop(f"{title} exited with {result.returncode}")


# Keep only the IOPATH delays of each cell
# Icarus reports an error for every zero INTERCONNECT and a warning for every
# TIMINGCHECK, so both are dropped. A cell left with no IOPATH is dropped whole,
# because an empty ABSOLUTE block stops the SDF parser.
def cell_sdf(source, target):
    kept = []
    cell = None
    depth = 0
    skip = 0
    iopaths = 0
    clears = 0
    for line in Path(source).read_text().splitlines():
        text = line.strip()
        change = text.count("(") - text.count(")")
        if cell is None:
            if text.startswith("(CELL") and not text.startswith("(CELLTYPE"):
                cell = [line]
                depth = change
            else:
                kept.append(line)
            continue
        depth += change
        if skip:
            skip += change
        elif text.startswith("(TIMINGCHECK"):
            skip = change
        elif not text.startswith("(INTERCONNECT"):
            cell.append(line)
        if depth == 0:
            paths = [entry for entry in cell if "(IOPATH" in entry]
            if paths:
                kept.extend(cell)
                iopaths += len(paths)
                clears += sum(1 for entry in paths if "IOPATH RESET_B Q" in entry and "(0.000::0.000)" not in entry)
            cell = None
    if cell is not None or skip:
        stop(f"{source} ends inside a block")
    Path(target).write_text("\n".join(kept) + "\n")
    return iopaths, clears


def simulate(image, case, offset):
    command = ["vvp", "-n", str(image), f"+offset_ps={offset}", f"+case={case}"]
    result = subprocess.run(command, capture_output=True, text=True)
    verdicts = []
    unparsed = []
    for line in (result.stdout + result.stderr).splitlines():
        match = VERDICT.match(line)
        if match:
            verdicts.append(match)
        elif not FINISH.match(line):
            unparsed.append(line)
    if result.returncode != 0:
        return "ERROR", f"vvp exited with {result.returncode}", None
    if unparsed:
        return "ERROR", f"unparsed line: {unparsed[0]}", None
    if len(verdicts) != 1:
        return "ERROR", f"{len(verdicts)} verdict lines", None
    verdict = verdicts[0]
    if verdict.group(2) != case or int(verdict.group(3)) != offset:
        return "ERROR", f"verdict for {verdict.group(2)} {verdict.group(3)} ps", None
    return verdict.group(1), verdict.group(5), float(verdict.group(4))


def ranges(offsets, step):
    spans = []
    for offset in sorted(offsets):
        if spans and offset - spans[-1][1] == step:
            spans[-1][1] = offset
        else:
            spans.append([offset, offset])
    return ", ".join(f"{first / 1000:.3f} to {last / 1000:.3f} ns" if first != last else f"{first / 1000:.3f} ns"
                     for first, last in spans)


def sweep_corner(corner, args, output):
    liberty = KIT / "lib" / f"sg13g2_stdcell_{CORNERS[corner]}.lib"
    if not liberty.is_file():
        stop(f"{corner}: no Liberty {liberty}")
    netlist = output / f"{corner}.v"
    raw_sdf = output / f"{corner}_sta.sdf"
    sdf = output / f"{corner}.sdf"
    image = output / f"{corner}.vvp"
    for stale in (netlist, raw_sdf, sdf, image):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, SWEEP_LIBERTY=str(liberty), SWEEP_BRIDGE=str(args.bridge),
               SWEEP_NETLIST=str(netlist), SWEEP_SDF=str(raw_sdf))

    # Synthesize the bridge alone
    run_step(f"{corner} synthesis", ["yosys", "-c", str(SCRIPTS / "synth.tcl")], output / f"{corner}_synth.log", env)
    if not netlist.is_file():
        stop(f"{corner}: synthesis wrote no {netlist}")

    # Write the cell delays
    run_step(f"{corner} SDF", ["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "sdf.tcl")],
             output / f"{corner}_sdf.log", env)
    if not raw_sdf.is_file():
        stop(f"{corner}: OpenSTA wrote no {raw_sdf}")
    iopaths, clears = cell_sdf(raw_sdf, sdf)
    if iopaths == 0 or clears == 0:
        stop(f"{corner}: {sdf} holds {iopaths} IOPATH delays and {clears} clear delays")
    print(f"reset_sweep: {corner} SDF holds {iopaths} IOPATH delays, {clears} of them flip-flop clears", flush=True)

    # Compile once for every offset
    # The late (max) value of each SDF triple is annotated. Icarus does not run the
    # cells' timing checks, so a register whose data moves inside its setup or hold
    # window takes the value at the edge rather than going unknown, and each offset
    # gives one of the two outcomes that silicon can give.
    compile_command = ["iverilog", "-g2012", "-gspecify", "-Tmax", f'-DSDF_FILE="{sdf}"', "-s", "reg_reset_sweep_tb",
                       "-o", str(image), str(netlist), *map(str, CELL_MODELS), str(BENCH)]
    run_step(f"{corner} compile", compile_command, output / f"{corner}_compile.log")
    if not image.is_file():
        stop(f"{corner}: iverilog wrote no {image}")

    # Run every offset and case
    runs = [(case, offset) for offset in range(args.first, args.last + 1, args.step) for case in CASES]
    every = -(-len(runs) // 10)
    results = {}
    failed = 0
    started = time.monotonic()
    print(f"reset_sweep: {corner} sweep, {len(runs)} runs on {args.jobs} processes", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = pool.map(lambda run: (run, simulate(image, *run)), runs)
        for count, (run, outcome) in enumerate(outcomes, start=1):
            results[run] = outcome
            if outcome[0] != "PASS":
                failed += 1
            if count % every == 0 or count == len(runs):
                print(f"reset_sweep: {corner} {count} of {len(runs)} runs, {failed} failed, "
                      f"{time.monotonic() - started:.0f} s", flush=True)

    with open(output / f"{corner}_runs.log", "w") as handle:
        for (case, offset), (verdict, detail, fall) in sorted(results.items()):
            timing = "unknown" if fall is None else f"{fall:.3f}"
            handle.write(f"{verdict}  {case} {offset} ps, rst_n {timing} ns: {detail}\n")
    return results


def judge(corner, results, step):
    offsets = sorted({offset for _, offset in results})
    errors = {run: outcome for run, outcome in results.items() if outcome[0] == "ERROR"}
    held = {offset: outcome for (case, offset), outcome in results.items() if case == "held"}
    passed = [offset for offset, (verdict, detail, _) in held.items()
              if verdict == "FAIL" and detail.startswith(PASSED_REQUEST)]
    held_other = {offset: detail for offset, (verdict, detail, _) in held.items()
                  if verdict == "FAIL" and not detail.startswith(PASSED_REQUEST)}
    control = {offset: detail for (case, offset), (verdict, detail, _) in results.items()
               if case == "control" and verdict == "FAIL"}
    falls = [fall for _, _, fall in results.values() if fall is not None]
    problems = 0
    print(f"reset_sweep: {corner} simulated {len(offsets)} offsets from {offsets[0] / 1000:.3f} to "
          f"{offsets[-1] / 1000:.3f} ns in {step} ps steps, each held and control", flush=True)

    if errors:
        (case, offset), (_, detail, _) = sorted(errors.items())[0]
        print(f"FAIL  {corner} runs: {len(errors)} of {len(results)} did not run cleanly, "
              f"first {case} {offset} ps, {detail}", flush=True)
        problems += 1
    else:
        print(f"PASS  {corner} runs: all {len(results)} gave one verdict", flush=True)

    # Check that rst_n itself falls on both sides of the edge
    if falls and min(falls) < 0.0 < max(falls):
        print(f"PASS  {corner} coverage: rst_n fell from {-min(falls):.3f} ns before to {max(falls):.3f} ns "
              f"after the reg_clk edge at 310 ns", flush=True)
    else:
        print(f"FAIL  {corner} coverage: rst_n did not fall on both sides of the reg_clk edge at 310 ns", flush=True)
        problems += 1

    if passed:
        print(f"FAIL  {corner} held: requests passed at {ranges(passed, step)} ({len(passed)} offsets)", flush=True)
        problems += 1
    if held_other:
        offset = min(held_other)
        print(f"FAIL  {corner} held: failed otherwise at {ranges(held_other, step)}, first {offset} ps, "
              f"{held_other[offset]}", flush=True)
        problems += 1
    if not passed and not held_other:
        print(f"PASS  {corner} held: no request passed and reg_ack stayed low at every offset", flush=True)

    if control:
        offset = min(control)
        print(f"FAIL  {corner} control: failed at {ranges(control, step)}, first {offset} ps, {control[offset]}",
              flush=True)
        problems += 1
    else:
        print(f"PASS  {corner} control: the new request rose once with its own fields and was acknowledged "
              f"at every offset", flush=True)
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bridge", type=Path, default=Path("rtl/ec_reg_bridge.sv"))
    parser.add_argument("--out", type=Path, default=Path("build/reset_sweep/present"))
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--first", type=int, default=-3000, help="first offset in ps")
    parser.add_argument("--last", type=int, default=1000, help="last offset in ps")
    parser.add_argument("--step", type=int, default=5, help="offset step in ps")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    corners = args.corners.split(",")
    for corner in corners:
        if corner not in CORNERS:
            stop(f"unknown corner {corner}")
    if args.step <= 0 or args.first > args.last or args.jobs <= 0:
        stop("the offsets, step or jobs make no sweep")

    # Check tools and inputs
    for tool in TOOLS:
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")
    for source in [args.bridge, *SUPPORT, BENCH, *CELL_MODELS]:
        if not Path(source).is_file():
            stop(f"no {source}")
    args.out.mkdir(parents=True, exist_ok=True)
    print(f"reset_sweep: bridge {args.bridge}, output in {args.out}", flush=True)

    started = time.monotonic()
    problems = 0
    for corner in corners:
        results = sweep_corner(corner, args, args.out)
        problems += judge(corner, results, args.step)
    print(f"reset_sweep: {time.monotonic() - started:.0f} s in all", flush=True)

    if problems:
        print(f"reset_sweep FAIL: {problems} {'check' if problems == 1 else 'checks'} failed", flush=True)
        sys.exit(1)
    print("reset_sweep PASS", flush=True)


if __name__ == "__main__":
    main()
