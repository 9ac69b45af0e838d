# CONTENT STAMPS
# Each stage is redone when the content of its inputs changes, whatever the files' dates.
hash = $(shell (cat $(1); echo '$(2)') | sha256sum | cut -c1-16)

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN and the scan swap has an SDFH for every flop.
# The platform overwrites DONT_USE_CELLS, so it goes on the command line with the platform's own entries.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

# FIX STAGE
# Repair on a level's extracted routed database, routing of the changed nets with every other wire held,
# up to eight rounds of the router's checker around the changed wires with a net at each marker routed
# again (scripts/route_recheck.tcl), then the flow's final report and GDS from the repaired database.
FIX_SCRIPTS := scripts/fix_stage.tcl scripts/route_changed.tcl scripts/splice_fill.tcl scripts/route_handoff.tcl \
  scripts/route_recheck.tcl scripts/route_check_box.tcl
# A round after a clean check does nothing, so the rounds past convergence cost nothing.
FIX_RECHECK_ROUNDS := 1 2 3 4 5 6 7 8
# Tiles and halo in um; boxes of at most RECHECK_ROWS tiles, under about 8 GB each at the partition
RECHECK_TILE := 20
RECHECK_ROWS := 3
RECHECK_HALO := 2
RECHECK_GCELL := 3
RECHECK_JOBS := 2
# What the fix stamps carry of the recheck
FIX_RECHECK = rounds $(FIX_RECHECK_ROUNDS) tile $(RECHECK_TILE) rows $(RECHECK_ROWS) halo $(RECHECK_HALO) \
  gcell $(RECHECK_GCELL)
# The lists of nets that the stage and the rounds before round N changed, and the blockages of the
# rounds before round N
recheck_lists = 5_fix_nets.txt $(foreach round,$(wordlist 2,$(1),$(FIX_RECHECK_ROUNDS)),5_fix_r$(shell expr $(round) - 1)_nets.txt)
recheck_blockages = $(foreach round,$(wordlist 2,$(1),$(FIX_RECHECK_ROUNDS)),5_fix_r$(shell expr $(round) - 1)_blockages.txt)

# $(call fix_stage,ORFS call,logs folder,results folder,margins,router settings)
define fix_stage
rm -f $(3)/done_recheck
FIX_STEP=extract FIX_MARGINS='$(4)' $(1) run RUN_SCRIPT=$(ROOT)/scripts/fix_stage.tcl RUN_LOG_NAME_STEM=5_4_extract \
  > /dev/null || { grep -h 'ERROR\|^Error' $(2)/5_4_extract.log; exit 1; }
FIX_STEP=repair FIX_MARGINS='$(4)' $(1) run RUN_SCRIPT=$(ROOT)/scripts/fix_stage.tcl RUN_LOG_NAME_STEM=5_4_fix \
  > /dev/null || { grep -h 'ERROR\|^Error' $(2)/5_4_fix.log; exit 1; }
grep -h '^Routed database\|^Repair:\|^After repair\|^Fix stage' $(2)/5_4_fix.log
ROUTE_STEM=5_fix $(5) $(1) run RUN_SCRIPT=$(ROOT)/scripts/route_changed.tcl RUN_LOG_NAME_STEM=5_4_fix_route \
  > /dev/null || { grep -h 'ERROR\|^Error' $(2)/5_4_fix_route.log; exit 1; }
grep -h '^Held nets\|^Guides\|^Changed-net routing' $(2)/5_4_fix_route.log
ROUTE_STEM=5_fix ROUTE_DETAILED=1 $(1) run RUN_SCRIPT=$(ROOT)/scripts/splice_fill.tcl \
  RUN_LOG_NAME_STEM=5_4_fix_splice > /dev/null || { grep -h 'ERROR\|^Error' $(2)/5_4_fix_splice.log; exit 1; }
grep -h '^Splice' $(2)/5_4_fix_splice.log
$(foreach round,$(FIX_RECHECK_ROUNDS),$(call fix_recheck,$(1),$(2),$(3),5_fix_r$(round),$(call recheck_lists,$(round)),$(call recheck_blockages,$(round)),$(5))$(newline))cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
$(1) do-6_report do-gds
endef

define newline


endef

# One round of the recheck: the router's checker around the changed wires, then one changed net at each
# marker routed again, with a blockage over the marker, and spliced. A round after a clean check does nothing.
# $(call fix_recheck,ORFS call,logs folder,results folder,stem,lists of changed nets,earlier blockages,router settings[,command])
# A command given runs after a check with markers and before their routing.
define fix_recheck
if [ ! -f $(3)/done_recheck ] ; then RECHECK_STEM=$(4) RECHECK_NET_FILES='$(5)' RECHECK_BLOCKAGE_FILES='$(6)' RECHECK_TILE=$(RECHECK_TILE) \
  RECHECK_ROWS=$(RECHECK_ROWS) RECHECK_HALO=$(RECHECK_HALO) RECHECK_GCELL=$(RECHECK_GCELL) RECHECK_JOBS=$(RECHECK_JOBS) \
  $(1) run RUN_SCRIPT=$(ROOT)/scripts/route_recheck.tcl \
  RUN_LOG_NAME_STEM=$(4)_check > /dev/null || { grep -h 'ERROR\|^Error' $(2)/$(4)_check.log; exit 1; }; \
  grep -h '^Recheck' $(2)/$(4)_check.log; \
  if [ "$$(cat $(3)/$(4)_markers.txt)" = 0 ]; then touch $(3)/done_recheck; else \
  $(if $(8),$(8) || exit 1;) ROUTE_STEM=$(4) ROUTE_BLOCKAGES='$(6) $(4)_blockages.txt' $(7) $(1) run RUN_SCRIPT=$(ROOT)/scripts/route_changed.tcl RUN_LOG_NAME_STEM=$(4)_route > /dev/null \
    || { grep -h 'ERROR\|^Error' $(2)/$(4)_route.log; exit 1; }; \
  grep -h '^Changed-net routing' $(2)/$(4)_route.log; \
  ROUTE_STEM=$(4) ROUTE_DETAILED=1 $(1) run RUN_SCRIPT=$(ROOT)/scripts/splice_fill.tcl RUN_LOG_NAME_STEM=$(4)_splice \
    > /dev/null || { grep -h 'ERROR\|^Error' $(2)/$(4)_splice.log; exit 1; }; \
  grep -h '^Splice' $(2)/$(4)_splice.log; fi; fi
endef

# PAIR ROUND
# A marker that the rounds leave between two pins of one cell is handed from net to net against the
# rounds' own blockages (run e10: rounds 7 to 10). Here the nets of each marker left lose their wires
# together and are routed without blockages (scripts/pair_route.tcl), and a last check under the stem
# PREFIX_last counts what remains for sign-off to judge. Lists and blockages are file patterns in the
# results folder.
# $(call pair_round,ORFS call,logs folder,results folder,stem prefix,list patterns,blockage patterns,router settings)
pair_check = RECHECK_STEM=$(4) RECHECK_NET_FILES="$$(cd $(3) && ls -v $(5) 2> /dev/null)" \
  RECHECK_BLOCKAGE_FILES="$$(cd $(3) && ls -v $(6) 2> /dev/null)" RECHECK_TILE=$(RECHECK_TILE) \
  RECHECK_ROWS=$(RECHECK_ROWS) RECHECK_HALO=$(RECHECK_HALO) RECHECK_GCELL=$(RECHECK_GCELL) RECHECK_JOBS=$(RECHECK_JOBS) \
  $(1) run RUN_SCRIPT=$(ROOT)/scripts/route_recheck.tcl RUN_LOG_NAME_STEM=$(4)_check > /dev/null \
  || { grep -h 'ERROR\|^Error' $(2)/$(4)_check.log; exit 1; }; \
  grep -h '^Recheck' $(2)/$(4)_check.log

define pair_round
if [ ! -f $(3)/done_recheck ]; then \
  $(call pair_check,$(1),$(2),$(3),$(4)_pair,$(5),$(6)); \
  if [ "$$(cat $(3)/$(4)_pair_markers.txt)" = 0 ]; then touch $(3)/done_recheck; else \
  ROUTE_STEM=$(4)_pair $(1) run RUN_SCRIPT=$(ROOT)/scripts/pair_route.tcl RUN_LOG_NAME_STEM=$(4)_pair_nets \
    > /dev/null || { grep -h 'ERROR\|^Error' $(2)/$(4)_pair_nets.log; exit 1; }; \
  grep -h '^Pair round' $(2)/$(4)_pair_nets.log; \
  ROUTE_STEM=$(4)_pair $(7) $(1) run RUN_SCRIPT=$(ROOT)/scripts/route_changed.tcl \
    RUN_LOG_NAME_STEM=$(4)_pair_route > /dev/null || { grep -h 'ERROR\|^Error' $(2)/$(4)_pair_route.log; exit 1; }; \
  grep -h '^Changed-net routing' $(2)/$(4)_pair_route.log; \
  ROUTE_STEM=$(4)_pair ROUTE_DETAILED=1 $(1) run RUN_SCRIPT=$(ROOT)/scripts/splice_fill.tcl \
    RUN_LOG_NAME_STEM=$(4)_pair_splice > /dev/null || { grep -h 'ERROR\|^Error' $(2)/$(4)_pair_splice.log; exit 1; }; \
  grep -h '^Splice' $(2)/$(4)_pair_splice.log; \
  $(call pair_check,$(1),$(2),$(3),$(4)_last,$(5) $(4)_pair_nets.txt,$(6)); \
  fi; fi
endef
