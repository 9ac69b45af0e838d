# MAKE SIGNOFF
# Both levels from their sources to GDS, signoff at each level, then the project's own scripts.
# Each stage is a make of its own, so that each reads the stamps the stage before it left.
SIGNOFF_DIR := build/signoff
PARTITION_VARS := -D work=$(PARTITION_RESULTS)
TOP_VARS := -D work=$(TOP_RESULTS) -D views=$(PARTITION_VIEWS)

.PHONY: signoff signoff-partition signoff-top signoff-levels

# The partition's signoff runs beside the top's flow, and the top's signoff beside the scripts that read
# only the flow's results. The top's signoff waits for the partition's, since its power, ir and levels
# checks read the partition's report: in run m9 the top's last rounds ended before the partition's
# signoff, and those three checks found no report. The flow's own makes run one job at a time (-j1), since
# its stage targets must not run side by side. The cell check reads both signoff reports, so it comes last.
SIGNOFF_PARTITION_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 8

.PHONY: signoff-top-flow signoff-scripts

signoff:
	$(MAKE) --no-print-directory -j1 partition
	$(MAKE) --no-print-directory -j1 views
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-partition signoff-top-flow || status=1; \
	if test -f $(TOP_FINAL_STAMP); then \
	  $(MAKE) --no-print-directory -k -j2 signoff-top signoff-scripts || status=1; \
	  $(MAKE) --no-print-directory -j1 cell-check || status=1; \
	else echo "FAIL the top's flow did not finish, so neither its signoff nor the scripts ran"; status=1; fi; \
	exit $$status

signoff-top-flow:
	$(MAKE) --no-print-directory -j1 top

signoff-scripts:
	$(MAKE) --no-print-directory -j1 -k flat-timing clock-check sims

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
