#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN_FLOP = re.compile(r"^\s*SDF\w+\s+\S+\s*\(.*?\);", re.S | re.M)


class Broken(Exception):
    pass


def edit_scan_flop(source, target, pin, value):
    """Copy a netlist with one pin of the middle scan flop in file order tied to a constant."""
    with open(source) as handle:
        text = handle.read()
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        raise Broken(f"no scan flop in {source}")
    flop = flops[len(flops) // 2]
    block = flop.group(0)
    edited, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({value})", block)
    if count != 1 or edited == block:
        raise Broken(f"pin {pin} found {count} times on {block.split()[1]}")
    with open(target, "w") as handle:
        handle.write(text[:flop.start()] + edited + text[flop.end():])
    print(f"bad input: {block.split()[1]} .{pin} tied to {value} in {target}")


def hold_register(source, target, port, models, work):
    """Copy a netlist with the register behind an output port fed from its own output, so that it
    keeps its power-up state like a register without reset."""
    sys.path.insert(0, HERE)
    import scan_shift
    try:
        design, _, _ = scan_shift.load_design([source], models, work)
    except scan_shift.CannotRun as problem:
        raise Broken(str(problem))
    view = design.view("precoder_partition")
    net = view.find((port, None))
    for _ in range(8):
        drivers = view.drivers.get(net, [])
        if len(drivers) != 1:
            raise Broken(f"{len(drivers)} drivers on {scan_shift.net_name(net)}")
        index, _ = drivers[0]
        cell = view.classes[index]
        if cell in ("buffer", "inverter"):
            net = view.connection(index, "A")
            continue
        if cell != "scan_flop":
            raise Broken(f"{port} is driven by {view.instance(index)[1]}, not by a register")
        break
    else:
        raise Broken(f"no register found behind {port}")
    name = view.instance(index)[1]
    with open(source) as handle:
        text = handle.read()
    for flop in SCAN_FLOP.finditer(text):
        block = flop.group(0)
        if block.split()[1].lstrip("\\") != name:
            continue
        output = re.search(r"\.QN\(([^()]*)\)", block)
        edited, count = re.subn(r"\.D\([^()]*\)", lambda _: f".D({output.group(1)})", block)
        if count != 1:
            raise Broken(f"pin D found {count} times on {name}")
        with open(target, "w") as handle:
            handle.write(text[:flop.start()] + edited + text[flop.end():])
        print(f"bad input: {name} .D fed from its own QN in {target}")
        return
    raise Broken(f"{name} not found in {source}")


# The removed reset must belong to a register that holds its own value. Icarus takes the else
# branch of an unknown reset, so a register written every cycle or by a case default becomes
# known anyway.
def remove_reset(rtl, target):
    """Copy the RTL with the reset of the spine slices' valid register removed."""
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(rtl, target)
    path = os.path.join(target, "top", "prc_spine_slice.v")
    with open(path) as handle:
        text = handle.read()
    branch = re.search(r"if \(!rst_n\) begin(\n.*?)\n\s*end else begin", text, re.S)
    if branch is None:
        raise Broken(f"no reset branch in {path}")
    body, count = re.subn(r"\n\s*main_valid <= 1'b0;", "", branch.group(1))
    if count != 1:
        raise Broken(f"the reset of main_valid found {count} times in {path}")
    with open(path, "w") as handle:
        handle.write(text[:branch.start(1)] + body + text[branch.end(1):])
    print(f"bad input: reset of main_valid removed in {path}")


def expect_failure(command, signature):
    """The check must fail as a check (exit 1) and say why, not crash or skip."""
    print("$ " + " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    print("\n".join("  " + line for line in lines[-12:]))
    if result.returncode != 1:
        raise Broken(f"exit code {result.returncode} on a bad input, where 1 was expected")
    if not any(re.search(signature, line) for line in lines):
        raise Broken(f"no line matching '{signature}' in the output")
    print(f"failed as expected ({signature})")


def main():
    parser = argparse.ArgumentParser(description="Show that the scan and four-state checks fail on bad inputs.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="partition netlist for the scan check")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--rtl", default="rtl")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    try:
        if args.netlist and not os.path.isfile(args.netlist):
            raise Broken(f"no netlist {args.netlist}")
        if args.netlist:
            scan = [sys.executable, os.path.join(HERE, "scan_shift.py"), "--top", "precoder_partition"]
            for model in args.model:
                scan += ["--model", model]

            broken = os.path.join(args.work, "broken_chain.v")
            edit_scan_flop(args.netlist, broken, "SI", "1'b0")
            expect_failure(scan + ["--netlist", broken, "--work", os.path.join(args.work, "broken_chain"),
                                   "--trace-only"], r"scan successors")

            disabled = os.path.join(args.work, "scan_enable_tied.v")
            edit_scan_flop(args.netlist, disabled, "SE", "1'b0")
            expect_failure(scan + ["--netlist", disabled, "--work", os.path.join(args.work, "scan_enable_tied")],
                           r"mismatches from cycle")

            held = os.path.join(args.work, "output_register_held.v")
            hold_register(args.netlist, held, "out_valid", args.model, os.path.join(args.work, "cells"))
            expect_failure([sys.executable, os.path.join(HERE, "four_state.py"), "--top", "precoder_partition",
                            "--netlist", held, "--work", os.path.join(args.work, "four_state_netlist")],
                           r"^UNKNOWN .* out_valid")

        no_reset = os.path.join(args.work, "rtl_no_reset")
        remove_reset(args.rtl, no_reset)
        expect_failure([sys.executable, os.path.join(HERE, "four_state.py"), "--rtl", no_reset,
                        "--work", os.path.join(args.work, "four_state")], r"^UNKNOWN .* m_axis_prj_tvalid")
    except Broken as problem:
        print(f"SIMS SELFTEST FAIL: {problem}")
        return 1
    print("SIMS SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
