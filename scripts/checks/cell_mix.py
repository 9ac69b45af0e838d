import argparse
import hashlib
import json
import os
import re
import sys

import odb

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAME = {"SL": "slvt", "L": "lvt", "R": "rvt", "SRAM": "sram_vt"}
DROP_TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?) % \(at most ")

parser = argparse.ArgumentParser()
parser.add_argument("--partition-odb", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--partition-report", required=True, help="signoff report.json of the partition")
parser.add_argument("--top-report", required=True, help="signoff report.json of the top")
parser.add_argument("--out", required=True)
parser.add_argument("--max-slvt-pct", type=float, default=28.0)
parser.add_argument("--max-ir-pct", type=float, default=3.0)
arguments = parser.parse_args()

estimate = os.environ.get("PRC_ESTIMATE") == "1"
failures = []
lines = []


def result(key, value):
    key = f"estimate.cells.{key}" if estimate else f"cells.{key}"
    lines.append(f"{key}={value}")
    print(f"{key}={value}")


def fail(message):
    print(f"FAIL {message}")
    result("failure", message)
    failures.append(message)


def finish():
    result("status", "fail" if failures else "pass")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
        return None
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        fail(f"{path} holds no design")
        return None
    return database.getChip().getBlock()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# CELL COUNTS
# Standard cells by threshold voltage, without taps, fill and decaps. Blocks are counted apart.
def count(block, level):
    counts = {name: 0 for name in VT_NAME.values()}
    blocks = {}
    used_um2 = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
        if master.isBlock():
            blocks.setdefault(master.getName(), []).append(inst.getName())
            used_um2 += area
            continue
        if kind in PHYSICAL_ONLY:
            continue
        match = VT_SUFFIX.search(master.getName())
        if not master.isCore() or not match:
            fail(f"{level}: {inst.getName()} is a {master.getName()} ({kind}), which is neither a block nor an ASAP7 cell")
            continue
        counts[VT_NAME[match.group(1)]] += 1
        used_um2 += area
    return counts, blocks, used_um2


partition = load(arguments.partition_odb)
top = load(arguments.top_odb)
if partition is None or top is None:
    finish()

partition_counts, partition_blocks, partition_used = count(partition, "partition")
top_counts, top_blocks, _ = count(top, "top")

copies = sorted(top_blocks.pop("precoder_partition", []))
expected = [f"u_partition_{index}" for index in range(8)]
if copies != expected:
    fail(f"the top holds {copies} as precoder_partition, expected {expected}")
if top_blocks:
    fail(f"the top holds other blocks: {sorted(top_blocks)}")
srams = sum(len(names) for names in partition_blocks.values())
if srams != 5:
    fail(f"the partition holds {srams} blocks, expected 5 SRAMs")

for level, counts in (("partition", partition_counts), ("top", top_counts)):
    for name, value in counts.items():
        result(f"{level}.{name}", value)
total = {name: top_counts[name] + len(expected) * partition_counts[name] for name in VT_NAME.values()}
cells = sum(total.values())
result("all_levels.cells", cells)
if cells == 0:
    fail("no standard cells were counted")
else:
    share = 100.0 * total["slvt"] / cells
    result("all_levels.slvt", total["slvt"])
    result("all_levels.slvt_pct", f"{share:.2f}")
    result("partition.slvt_pct", f"{100.0 * partition_counts['slvt'] / max(1, sum(partition_counts.values())):.2f}")
    result("top.slvt_pct", f"{100.0 * top_counts['slvt'] / max(1, sum(top_counts.values())):.2f}")
    if share > arguments.max_slvt_pct:
        fail(f"SLVT share {share:.2f}% of {cells} cells, limit {arguments.max_slvt_pct:g}%")

# UTILIZATION
# Cells and SRAMs over the core area, as the floorplan check counts them. Reported, not judged here.
core = partition.getCoreArea()
core_um2 = core.dx() * core.dy() / partition.getDbUnitsPerMicron() ** 2
result("partition.core_um2", f"{core_um2:.1f}")
result("partition.utilization_pct", f"{100.0 * partition_used / core_um2:.2f}")


# STATIC IR DROP
# Each level's drop per rail comes from its own signoff run, and the drops add from the top's
# supply sources through a partition's pins to its cells.
def drops(path, odb_path, level):
    if not os.path.isfile(path):
        fail(f"{level}: no signoff report at {path}, so the IR drop has not been measured")
        return {}
    with open(path) as stream:
        report = json.load(stream)
    stored = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if stored and sha256(odb_path) not in stored.values():
        fail(f"{level}: {path} was run on {sorted(stored)}, not on {odb_path}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{level}: {path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
        return {}
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            fail(f"{level}: {item['name']} gives no drop: '{item.get('text', '')}'")
            continue
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        fail(f"{level}: the ir check of {path} gives no drop per rail (status {check.get('status')})")
    return found


partition_drops = drops(arguments.partition_report, arguments.partition_odb, "partition")
top_drops = drops(arguments.top_report, arguments.top_odb, "top")
if partition_drops and top_drops:
    if set(partition_drops) != set(top_drops):
        fail(f"the levels have different rails: partition {sorted(partition_drops)}, top {sorted(top_drops)}")
    for rail in sorted(set(partition_drops) & set(top_drops)):
        both = partition_drops[rail] + top_drops[rail]
        result(f"ir.{rail}.partition_pct", f"{partition_drops[rail]:.3f}")
        result(f"ir.{rail}.top_pct", f"{top_drops[rail]:.3f}")
        result(f"ir.{rail}.both_levels_pct", f"{both:.3f}")
        if both > arguments.max_ir_pct:
            fail(f"static drop on {rail} is {both:.3f}% over both levels, limit {arguments.max_ir_pct:g}%")

finish()
