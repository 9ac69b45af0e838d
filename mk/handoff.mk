# HAND-OFF
# The frozen and the ECO design, each in a folder of its own with a MANIFEST. HANDOFF_BUILD=0 only
# collects and checks what the flow has already built.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_BUILD ?= 1

ifeq ($(filter 0 1,$(HANDOFF_BUILD)),)
$(error HANDOFF_BUILD is '$(HANDOFF_BUILD)', not 0 or 1)
endif

# ECO INPUTS
# eco-layout (mk/eco.mk) leaves the ECO partition's flow in ECO_WORK, laid out as PARTITION_WORK, its
# views in ECO_VIEWS and the ECO top in ECO_TOP_WORK.

# FILES OF ONE DESIGN
# $(call handoff_files,partition results,partition views,top results,flat timing folder)
# Each entry is the hand-off name and its source. SDCs and budgets come from the modes that the
# sign-off configurations name.
handoff_files = \
  db/precoder_partition.odb=$(1)/6_final.odb \
  db/precoder_top.odb=$(3)/6_final.odb \
  gds/precoder_partition.gds=$(2)/precoder_partition.gds \
  gds/precoder_top.gds=$(3)/6_final.gds \
  lef/precoder_partition.lef=$(2)/precoder_partition.lef \
  $(foreach corner,slow typical fast,lib/precoder_partition_$(corner).lib=$(2)/precoder_partition_$(corner).lib) \
  netlist/precoder_partition.v=$(2)/precoder_partition.v \
  netlist/precoder_top.v=$(3)/6_final.v \
  spef/precoder_partition.spef=$(2)/precoder_partition.spef \
  spef/precoder_top.spef=$(3)/6_final.spef \
  timing/flat_timing.txt=$(4)/flat_timing.txt

# $(call handoff_collect,design,partition configuration,files)
handoff_collect = python3 -c "$$HANDOFF_COLLECT" --root $(ROOT) --out $(HANDOFF)/$(1) \
  --top-config signoff/precoder_top.toml --partition-config $(2) --flat-runs '$(FLAT_RUNS)' $(3)

.PHONY: handoff handoff-frozen handoff-eco

# Both designs are collected even when the first fails, so that one run lists everything missing.
handoff:
	status=0; \
	for target in handoff-frozen handoff-eco; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# FROZEN DESIGN
# Each stage is a make of its own, because the top's stamps read the views' stamp when make starts.
# Flat timing that fails still goes into the hand-off as its report; a missing report stops it.
handoff-frozen:
ifeq ($(HANDOFF_BUILD),1)
	$(MAKE) --no-print-directory partition
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory flat-timing || echo "handoff: flat timing of the frozen design fails, see its report"
endif
	@$(call handoff_collect,frozen,signoff/precoder_partition.toml,\
	  $(call handoff_files,$(PARTITION_RESULTS),$(PARTITION_VIEWS),$(TOP_RESULTS),$(CHECKS)))

# ECO DESIGN
handoff-eco:
ifeq ($(HANDOFF_BUILD),1)
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory eco-flat || echo "handoff: flat timing of the ECO design fails, see its report"
endif
	@$(call handoff_collect,eco,$(ECO_CONFIG),\
	  $(call handoff_files,$(ECO_RESULTS),$(ECO_VIEWS),$(ECO_TOP_RESULTS),$(ECO_CHECKS)))

# COLLECTION
# Every file is checked before any is copied. With one missing, the design's folder is removed, so
# that no partial or stale hand-off is left; otherwise the folder is written beside the old one and
# takes its place.
define HANDOFF_COLLECT
import argparse, hashlib, os, re, shutil, subprocess, sys, tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--root")
parser.add_argument("--out")
parser.add_argument("--top-config")
parser.add_argument("--partition-config")
parser.add_argument("--flat-runs")
parser.add_argument("files", nargs="*")
arguments = parser.parse_args()
design = os.path.basename(arguments.out)

entries = []
missing = []
for pair in arguments.files:
    name, source = pair.split("=", 1)
    entries.append((name, source))

# SDC BY MODE
for folder, config in (("sdc", arguments.top_config), ("budgets", arguments.partition_config)):
    path = os.path.join(arguments.root, config)
    if not os.path.isfile(path):
        missing.append((folder + "/", "configuration %s not found" % config))
        continue
    with open(path, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    if not modes:
        missing.append((folder + "/", "%s names no mode" % config))
    for mode in modes:
        if not mode.get("sdc"):
            missing.append((folder + "/", "mode %s of %s names no SDC" % (mode.get("name"), config)))
        for sdc in mode.get("sdc", []):
            entries.append(("%s/%s" % (folder, os.path.basename(sdc)), os.path.join(arguments.root, sdc)))

for name, source in entries:
    if not os.path.isfile(source):
        missing.append((name, source))
    elif os.path.getsize(source) == 0:
        missing.append((name, source + " is empty"))

# FLAT TIMING RESULTS
# Every mode and corner needs its status line from extracted parasitics, written after the netlists
# and parasitics that it read. A failing result is handed over as it stands.
timing = dict(entries)["timing/flat_timing.txt"]
if os.path.isfile(timing):
    text = open(timing).read()
    inputs = [source for name, source in entries if name.startswith(("netlist/", "spef/")) and os.path.isfile(source)]
    if inputs and os.path.getmtime(timing) < max(os.path.getmtime(source) for source in inputs):
        missing.append(("timing/flat_timing.txt", "%s is older than the netlists and parasitics" % timing))
    for run in arguments.flat_runs.split():
        tag = run.replace(":", "_")
        line = re.search(r"(?m)^(estimate\.)?" + tag + r"\.status=(\w+)", text)
        if line is None:
            missing.append(("timing/flat_timing.txt", "no status of %s in %s" % (tag, timing)))
        elif line.group(1):
            missing.append(("timing/flat_timing.txt", "%s is from estimated parasitics" % tag))
        elif line.group(2) != "pass":
            print("handoff %s: flat timing %s is %s" % (design, tag, line.group(2)))

if missing:
    shutil.rmtree(arguments.out, ignore_errors=True)
    for name, reason in missing:
        print("handoff %s: MISSING %s (%s)" % (design, name, reason))
    print("handoff %s: FAIL, %d of %d files missing or unusable; no hand-off written"
          % (design, len(set(name for name, reason in missing)), len(entries)))
    sys.exit(1)

# COPY AND MANIFEST
staging = arguments.out + ".partial"
shutil.rmtree(staging, ignore_errors=True)
lines = []
for name, source in sorted(entries):
    target = os.path.join(staging, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    digest = hashlib.sha256()
    with open(target, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    lines.append("%-40s %14d  %s" % (name, os.path.getsize(target), digest.hexdigest()))

commit = subprocess.run(["git", "-C", arguments.root, "describe", "--always", "--dirty"],
                        capture_output=True, text=True).stdout.strip() or "unknown"
with open(os.path.join(staging, "MANIFEST"), "w") as manifest:
    manifest.write("# Written by make handoff: the %s design at commit %s; file, bytes, sha256\n" % (design, commit))
    manifest.write("\n".join(lines) + "\n")

shutil.rmtree(arguments.out, ignore_errors=True)
os.rename(staging, arguments.out)
print("handoff %s: %d files in %s" % (design, len(lines), arguments.out))
endef

handoff-frozen handoff-eco: export HANDOFF_COLLECT := $(HANDOFF_COLLECT)
