#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

FAIL = 1
ERROR = 2


class CannotRun(Exception):
    pass


def run(command, log_path, what, timeout):
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{what} timed out after {timeout} s (log {log_path})")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        raise CannotRun(f"{what} failed with exit code {result.returncode} (log {log_path}):\n{text[-3000:]}")
    return text, time.time() - started


def sources(rtl, folders):
    files = []
    for folder in folders:
        found = sorted(glob.glob(os.path.join(rtl, folder, "*.v")))
        if not found:
            raise CannotRun(f"no RTL in {os.path.join(rtl, folder)}")
        files += found
    return files


# The RTL instantiates the kit's clock gate, whose model and primitives come from the kit.
def kit_models():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise CannotRun("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = os.path.join(flow, "platforms", "asap7", "verilog", "stdcell")
    models = []
    for group in ("INVBUF", "SEQ"):
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise CannotRun(f"no {group} cell models in {folder}")
        models += ["-l", found[0]]
    return models


# A netlist runs on cell models made from the kit's Liberty. The kit's Verilog models update a
# flop at once, so a flop whose clock passes a buffer or clock gate would take data of the same edge.
def netlist_sources(netlist, rtl, work):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import scan_shift
    models = sources(rtl, ["models"])
    try:
        design, cells, extra = scan_shift.load_design([netlist], models, work)
    except scan_shift.CannotRun as problem:
        raise CannotRun(str(problem))
    if "precoder_partition" not in design.modules:
        raise CannotRun(f"no module precoder_partition in {netlist}")
    return [cells, extra] + models + [netlist]


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    parser.add_argument("--top", default="precoder_top", choices=["precoder_top", "precoder_partition"])
    parser.add_argument("--netlist", help="partition netlist to check in place of its RTL")
    parser.add_argument("--rtl", default="rtl", help="RTL folder with common, partition, top and models")
    parser.add_argument("--bench", default="tb/four_state_tb.v")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=800, help="clk cycles checked after reset")
    parser.add_argument("--reset-ns", type=int, default=100, help="reset length from power-up at the top")
    parser.add_argument("--reset-cycles", type=int, default=48, help="reset length at the partition")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        if not os.path.isfile(args.bench):
            raise CannotRun(f"no bench {args.bench}")
        if args.reset_ns < 60:
            raise CannotRun("the reset must be held for at least the specification's 60 ns")
        if args.top == "precoder_top":
            if args.netlist:
                raise CannotRun("the netlist option is for the partition")
            bench, files = "four_state_tb", sources(args.rtl, ["common", "partition", "top", "models"])
            plusargs = [f"+reset_ns={args.reset_ns}"]
        elif args.netlist:
            bench, files = "four_state_partition_tb", netlist_sources(args.netlist, args.rtl, args.work)
            plusargs = [f"+reset_cycles={args.reset_cycles}"]
        else:
            bench, files = "four_state_partition_tb", sources(args.rtl, ["common", "partition", "models"])
            plusargs = [f"+reset_cycles={args.reset_cycles}"]
        image = os.path.join(args.work, "four_state.vvp")
        models = [] if args.netlist else kit_models()
        command = ["iverilog", "-g2005", "-s", bench, "-o", image] + models + [args.bench] + files
        log, seconds = run(command, os.path.join(args.work, "compile.log"), "Icarus compile", args.timeout)
        # The kit's clock gate model has an ifnone on an edge path, which Icarus reports and skips.
        other = [line for line in log.splitlines() if line.strip() and "ifnone with an edge-sensitive" not in line]
        if other:
            raise CannotRun("Icarus reported:\n" + "\n".join(other[:20]))
        print(f"FIGURE four_state_compile_seconds {seconds:.0f}")

        log, seconds = run(["vvp", "-n", image, f"+cycles={args.cycles}"] + plusargs,
                           os.path.join(args.work, "simulation.log"), "Icarus simulation", args.timeout)
        print(f"FIGURE four_state_simulation_seconds {seconds:.0f}")
    except CannotRun as problem:
        print(str(problem))
        print("FOUR-STATE ERROR: the check could not run")
        return ERROR

    lines = log.splitlines()
    for line in lines:
        if line.startswith(("UNKNOWN", "FIGURE", "FOUR-STATE")):
            print(line)
    cycles = [int(match.group(1)) for match in (re.match(r"FIGURE four_state_cycles (\d+)$", line) for line in lines) if match]
    verdicts = [line for line in lines if line.startswith("FOUR-STATE ")]
    if cycles != [args.cycles] or len(verdicts) != 1:
        print("FOUR-STATE ERROR: the simulation log lacks its cycle count or verdict")
        return ERROR
    if verdicts[0] != "FOUR-STATE PASS" or any(line.startswith("UNKNOWN") for line in lines):
        return FAIL
    return 0


if __name__ == "__main__":
    sys.exit(main())
