export DESIGN_NAME = precoder_top
export DESIGN_NICKNAME = precoder_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS := $(PROJECT_ROOT)/flow/precoder_top

# DESIGN
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/precoder_top_func.sdc
export TOP_SDC = $(SDC_FILE)
# The flow times scan and functional paths together (constraints, MODE).
export PRC_FLOW = 1

# PARTITION VIEWS
# The partition is placed by its abstract. PARTITION_VIEWS names the folder that holds
# precoder_partition.lef, the slow and fast Liberty views and the routed partition's GDS.
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/views
export PARTITION_LEF = $(PARTITION_VIEWS)/precoder_partition.lef
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/precoder_partition_slow.lib
export PARTITION_FAST_LIB = $(PARTITION_VIEWS)/precoder_partition_fast.lib
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIB)
# The partition's GDS is merged into the top's at the final stage.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/precoder_partition.gds

# LIBRARIES AND CORNERS
# SLVT for the clock trunk and the trees' buffers; RVT first, so that the flops are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIB)

# SYNTHESIS
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export PARTITION_CHANNEL = 12.0
export SPINE_HEIGHT = 36.0
export DIE_MARGIN = 5.0
export PRE_FLOORPLAN_TCL = $(TOP_HOOKS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/partitions.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
# The top places the partition's tap cell. Sign-off's well test counts a tap in the merged GDS only if
# the top itself places that master, so with RVT taps here it found every row of the eight partitions
# untapped (t5: 5,112 n-wells).
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl
# Every flop but the synchronizers becomes a scan flop. The reset and handshake synchronizers keep
# their plain flops and stay out of the chains, and the RTL's lockup latches keep their cell.
export SCAN_EXCLUDE = u_reset_control.u_*_sync.* u_apb_slave.u_*_sync.* u_registers.u_*_sync.* \
                      chain_*.u_lockup.u_cell
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_replace.tcl

# PLACEMENT
export IO_PLACER_V = M7
export IO_PLACER_H = M6
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(TOP_HOOKS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_HOOKS)/scan_ports.tcl
export PLACE_DENSITY = 0.55
# The partitions leave only M7 over four fifths of the die, so the routability estimate sees
# every long net as overflow there and inflates the spine's cells until placement stalls.
export GPL_ROUTABILITY_DRIVEN = 0
# Port registers drawn toward the south pins can land over a partition, farther from the
# middle channel than the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 600}
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_HOOKS)/place_report.tcl

# CLOCK TREE
# The partition's registers sit 284 ps behind its clock pin at SS (run p3). The delay chains hold the
# spine's registers back by that much, and POST CTS trims each column to measure. SLVT buffers carry
# the trunk, which must reach the farthest partition within what the 595 ps allowed at any flop leaves.
export PARTITION_CLOCK_LATENCY = 284
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_REPEATER_SPACING = 60
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_STAGES = 8
# A gate's registers beyond this distance from the rest get a copy of the gate (CTS PRE).
export CLOCK_GATE_REACH = 100
# Port registers get a buffer of their own ahead of them when their leaf is early (CTS POST).
export CLOCK_PORT_BUFFER = BUFx8_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export PRE_CTS_TCL = $(TOP_HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_HOOKS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_GATE_CLONING = 1
export HOLD_SLACK_MARGIN = 15
# t5 missed setup by 36 ps at SS on egress, where hold repair had put four buffers ahead of a select net
# that fans out to 128 registers. Repair keeps 20 ps of setup in hand, and hold repair may not spend it.
export SETUP_SLACK_MARGIN = 20
# Sign-off read 91 pins over the 0.32 ns slew limit at SS on t4's routed top, worst 0.57 ns at the weight
# ingress, where repair had aimed at the limit itself on estimated wires. Repair keeps a fifth in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/route_pre.tcl
export DETAILED_ROUTE_END_ITERATION = 8

# REPORTS
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/layer_rc.tcl
