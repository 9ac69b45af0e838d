# SIMULATIONS OF THE NETLISTS
SIMS_WORK := $(BUILD)/sims
SIMS_THREADS := 4
SIMS_MODELS := --model rtl/models/fakeram_256x128.v --model rtl/models/fakeram7_128x64.v
SCAN_PARTITION_NETLIST ?= $(PARTITION_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
# Reset and handshake synchronizers stay out of the chains, as the top flow's SCAN_EXCLUDE keeps them (plan, Scan)
SCAN_TOP_NON_SCAN ?= *u_reset_control* *u_apb_slave.u_*_sync.* *u_registers.u_*_sync.*
PLACED_NETLIST := $(SIMS_WORK)/placed/precoder_partition.v

SCAN_SHIFT := python3 scripts/sims/scan_shift.py --threads $(SIMS_THREADS) $(SIMS_MODELS)


.PHONY: sims scan-shift scan-shift-partition scan-shift-top scan-shift-placed four-state four-state-partition \
  sims-selftest

sims: scan-shift four-state four-state-partition

scan-shift: scan-shift-partition scan-shift-top

scan-shift-partition:
	$(SCAN_SHIFT) --top precoder_partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --work $(SIMS_WORK)/scan_partition

# The top's netlist holds the partitions as cells, so the partition's netlist is read beside it.
scan-shift-top:
	$(SCAN_SHIFT) --top precoder_top --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PARTITION_NETLIST) \
	  $(foreach pattern,$(SCAN_TOP_NON_SCAN),--non-scan '$(pattern)') --work $(SIMS_WORK)/scan_top

# Before routing, the chains can be flushed in the placed partition.
scan-shift-placed:
	mkdir -p $(dir $(PLACED_NETLIST))
	NETLIST_ODB=$(PLACED_ODB) NETLIST_OUT=$(PLACED_NETLIST) \
	  openroad -no_init -exit -threads $(SIMS_THREADS) scripts/sims/write_netlist.tcl \
	  > $(SIMS_WORK)/placed/write_netlist.log 2>&1 || { tail -20 $(SIMS_WORK)/placed/write_netlist.log; exit 1; }
	$(SCAN_SHIFT) --top precoder_partition --netlist $(PLACED_NETLIST) --work $(SIMS_WORK)/scan_placed

four-state:
	python3 scripts/sims/four_state.py --work $(SIMS_WORK)/four_state

# The partition's netlist on cell models from Liberty, which are less optimistic about unknowns than RTL.
four-state-partition:
	python3 scripts/sims/four_state.py --top precoder_partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --work $(SIMS_WORK)/four_state_partition

# Each check must fail on a netlist with one chain cut, on one with a scan enable tied low,
# on one whose output valid register holds its power-up state, and on RTL with a valid
# register's reset removed. Pass SCAN_PARTITION_NETLIST=$(PLACED_NETLIST)
# before the partition is routed.
sims-selftest:
	python3 scripts/sims/selftest.py --work $(SIMS_WORK)/selftest --netlist $(SCAN_PARTITION_NETLIST) \
	  $(SIMS_MODELS)
