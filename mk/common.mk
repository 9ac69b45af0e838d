# CONTENT STAMPS
# Each stage is redone when the content of its inputs changes, whatever the files' dates.
hash = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN and the scan swap has an SDFH for every flop.
# The platform overwrites DONT_USE_CELLS, so it goes on the command line with the platform's own entries.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

# FIX STAGE
# Repair on a level's extracted routed database, routing of the changed nets with every other wire held,
# then the flow's final report and GDS from the repaired database (scripts/fix_stage.tcl).
FIX_SCRIPTS := scripts/fix_stage.tcl scripts/route_changed.tcl scripts/splice_fill.tcl scripts/route_handoff.tcl

# $(call fix_stage,ORFS call,logs folder,results folder,margins)
define fix_stage
FIX_STEP=extract FIX_MARGINS='$(4)' $(1) run RUN_SCRIPT=$(ROOT)/scripts/fix_stage.tcl RUN_LOG_NAME_STEM=5_4_extract \
  > /dev/null || { grep -h 'ERROR\|^Error' $(2)/5_4_extract.log; exit 1; }
FIX_STEP=repair FIX_MARGINS='$(4)' $(1) run RUN_SCRIPT=$(ROOT)/scripts/fix_stage.tcl RUN_LOG_NAME_STEM=5_4_fix \
  > /dev/null || { grep -h 'ERROR\|^Error' $(2)/5_4_fix.log; exit 1; }
grep -h '^Routed database\|^Repair:\|^After repair\|^Fix stage' $(2)/5_4_fix.log
ROUTE_STEM=5_fix $(1) run RUN_SCRIPT=$(ROOT)/scripts/route_changed.tcl RUN_LOG_NAME_STEM=5_4_fix_route \
  > /dev/null || { grep -h 'ERROR\|^Error' $(2)/5_4_fix_route.log; exit 1; }
grep -h '^Held nets\|^Guides\|^Changed-net routing' $(2)/5_4_fix_route.log
ROUTE_STEM=5_fix ROUTE_DETAILED=1 $(1) run RUN_SCRIPT=$(ROOT)/scripts/splice_fill.tcl \
  RUN_LOG_NAME_STEM=5_4_fix_splice > /dev/null || { grep -h 'ERROR\|^Error' $(2)/5_4_fix_splice.log; exit 1; }
grep -h '^Splice' $(2)/5_4_fix_splice.log
cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
$(1) do-6_report do-gds
endef
