export DESIGN_NAME = precoder_partition
export DESIGN_NICKNAME = precoder_partition
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PARTITION_HOOKS := $(PROJECT_ROOT)/flow/precoder_partition
export PROJECT_SCRIPTS := $(PROJECT_ROOT)/scripts
ASAP7 := $(FLOW_HOME)/platforms/asap7

include $(PARTITION_HOOKS)/synth.mk

# LIBRARIES AND CORNERS
# LVT first, so that flops and clock buffers are LVT. SLVT is held to the specification's share by repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# ABC's buffers go before placement; repair adds what the placed netlist needs.
export REMOVE_ABC_BUFFERS = 1
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 0.9
export MACRO_CHANNEL = 18.36
export MACRO_HALO = 2.16
export OUTPUT_STAGE_DENSITY = 0.40
export PRE_FLOORPLAN_TCL = $(PARTITION_HOOKS)/floorplan.tcl
export IO_CONSTRAINTS = $(PARTITION_HOOKS)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(PARTITION_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_HOOKS)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(PARTITION_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_HOOKS)/pdn_check.tcl

# PLACEMENT
export IO_PLACER_V = M5
export IO_PLACER_H = M6
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export PLACE_DENSITY = 0.62
# The placer's own repair rounds took over ten minutes each at this size, so timing repair is left to
# the resize and post-placement steps.
export GPL_TIMING_DRIVEN = 0
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/scan_stitch.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PARTITION_HOOKS)/place_report.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PARTITION_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(PARTITION_HOOKS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
