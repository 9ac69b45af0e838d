# MAKE SIGNOFF
# Both levels from their sources to GDS, signoff at each level, then the project's own scripts, and the
# partition ECO (mk/eco.mk) at both levels. Each stage is a make of its own, so that each reads the stamps
# the stage before it left.
SIGNOFF_DIR := build/signoff
PARTITION_VARS := -D work=$(PARTITION_RESULTS)
TOP_VARS := -D work=$(TOP_RESULTS) -D views=$(PARTITION_VIEWS)

.PHONY: signoff signoff-partition signoff-top signoff-levels

# The partition's signoff and the ECO's layout run beside the top's flow, and the top's signoff beside the
# scripts that read only the flow's results and beside the ECO's build. The top's signoff waits for the
# partition's, since its power, ir and levels checks read the partition's report: in run m9 the top's last
# rounds ended before the partition's signoff, and those three checks found no report. The ECO top starts
# from a copy of the finished frozen top, so it waits for that top. The flow's own makes run one job at a
# time (-j1), since its stage targets must not run side by side. The cell check reads both levels' signoff
# reports, so it comes after them.
SIGNOFF_PARTITION_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 8

.PHONY: signoff-top-flow signoff-eco-layout signoff-scripts signoff-eco signoff-eco-top

signoff:
	$(MAKE) --no-print-directory -j1 partition
	$(MAKE) --no-print-directory -j1 views
	status=0; \
	$(MAKE) --no-print-directory -k -j3 signoff-partition signoff-top-flow signoff-eco-layout || status=1; \
	if test -f $(ECO_LAYOUT_STAMP); then eco=signoff-eco-build; \
	else eco=; echo "FAIL the ECO's layout did not finish, so the ECO was not signed off"; status=1; fi; \
	if test -f $(TOP_FINAL_STAMP); then \
	  $(MAKE) --no-print-directory -k -j3 signoff-top signoff-scripts $$eco || status=1; \
	  $(MAKE) --no-print-directory -j1 cell-check || status=1; \
	  if test -n "$$eco"; then $(MAKE) --no-print-directory signoff-eco-top || status=1; fi; \
	else echo "FAIL the top's flow did not finish, so neither its signoff, the scripts nor the ECO top ran"; status=1; fi; \
	exit $$status

signoff-top-flow:
	$(MAKE) --no-print-directory -j1 top

# The ECO's layout calls the flow's report and GDS targets in one make, which must not run them side by
# side: as a goal of the make above, at -j3, its GDS merge started before the report had written the
# DEF (run e12).
signoff-eco-layout:
	$(MAKE) --no-print-directory -j1 eco-layout

signoff-scripts:
	$(MAKE) --no-print-directory -j1 -k flat-timing clock-check sims

# THE ECO IN MAKE SIGNOFF
# After its layout, the ECO's sign-offs under the ECO's configuration and the partition's own run beside
# its views and the top on them (signoff-eco-build); the ECO top's sign-off reads the second's report, so
# it follows both, with flat timing (signoff-eco-top). Each step is tried after a failed one, as far as
# its inputs stand. make signoff-eco runs all of it on a finished frozen design.
.PHONY: signoff-eco-build signoff-eco-layout-signoffs signoff-eco-layout-top

signoff-eco:
	$(MAKE) --no-print-directory -j1 eco-layout
	status=0; \
	$(MAKE) --no-print-directory signoff-eco-build || status=1; \
	$(MAKE) --no-print-directory signoff-eco-top || status=1; \
	exit $$status

signoff-eco-build:
	$(MAKE) --no-print-directory -k -j2 signoff-eco-layout-signoffs signoff-eco-layout-top

signoff-eco-layout-signoffs:
	status=0; \
	$(MAKE) --no-print-directory -j1 eco-signoff || status=1; \
	$(MAKE) --no-print-directory -j1 eco-signoff-partition || status=1; \
	exit $$status

signoff-eco-layout-top:
	$(MAKE) --no-print-directory -j1 eco-views
	$(MAKE) --no-print-directory -j1 eco-top

signoff-eco-top:
	status=0; \
	$(MAKE) --no-print-directory -j1 eco-signoff-top || status=1; \
	$(MAKE) --no-print-directory -j1 eco-flat || status=1; \
	exit $$status

signoff-levels: signoff-partition signoff-top

# A miss on the pending list leaves exit 0; a failure stops make only after both levels and the scripts ran.
signoff-partition:
	signoff run signoff/precoder_partition.toml $(PARTITION_VARS) -j $(SIGNOFF_PARTITION_JOBS) --record \
	  --out $(SIGNOFF_DIR)/precoder_partition

signoff-top:
	signoff run signoff/precoder_top.toml $(TOP_VARS) -j $(SIGNOFF_TOP_JOBS) --record \
	  --out $(SIGNOFF_DIR)/precoder_top

# LAYOUT PICTURES
# Small pictures of both routed levels for the documents, rebuilt from the final databases.
.PHONY: images
images:
	LAYOUT_ODB=$(PARTITION_FINAL).odb LAYOUT_IMAGE=doc/images/precoder_partition_routed.png LAYOUT_WIDTH=400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
	LAYOUT_ODB=$(TOP_RESULTS)/6_final.odb LAYOUT_IMAGE=doc/images/precoder_top_routed.png LAYOUT_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
