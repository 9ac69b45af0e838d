# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Functional mode holds scan shift and test mode off. The flow leaves both free (PRC_FLOW), because
# its repair skips nets held by case analysis: scan_en would stay one unbuffered net to every scan flop.
if {![info exists ::env(PRC_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # In the flow only, where both ports are free. scan_en changes between shift and capture on the
  # 100 MHz test clock, and test_mode holds still through a test. Every sign-off mode holds both
  # constant, so these paths get the test clock's 10 ns rather than repair toward one cycle.
  set_multicycle_path 8 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 7 -hold -from [get_ports {scan_en test_mode}]
  # The crossing bound below would take over at pclk's registers and ask for one core period.
  set_max_delay 10000 -from [get_ports {scan_en test_mode}] -to [get_clocks pclk]
}

# CROSSINGS
# clk and pclk are asynchronous and meet only in the APB handshake and the reset synchronizers.
# Each crossing is bounded to one core period so that the handshake's latency holds, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the reset synchronizers' capture flops.
# They are bounded to one core period from the pin, and have no hold check because release is synchronized inside.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1250 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, so that the tree's latency does not eat them.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]
# The top alone takes the mean over its own registers; across both levels the partitions' registers
# count too, and that mean lay 40 ps earlier at SS (run s8: a scan input held +30.2 ps at the top and
# -12.9 ps flat). In the flow only, the core inputs' earliest arrival is 25 ps before the top's mean.
# The flow has one SDC for both corners and its hold repair is decided at FF, where the flat mean lies
# about 25 ps earlier; at SS the same paths are slower by more than the 15 ps that remain. A floor of
# 50 ps met FF with BUFx2 chains that SS setup could not carry (run m3: -111.9 ps) and that crowded the
# south pins (run m5: routing, DRC and LVS markers within 4 um of one place). Sign-off reads the
# budgets as they are.
set core_min_delay [expr {[info exists ::env(PRC_FLOW)] ? -25 : 0}]

# Weights in, projected weights out
set weight_inputs [get_ports {s_axis_wgt_tdata[*] s_axis_wgt_tvalid s_axis_wgt_tlast s_axis_wgt_tuser[*] m_axis_prj_tready}]
set weight_outputs [get_ports {s_axis_wgt_tready m_axis_prj_tdata[*] m_axis_prj_tvalid m_axis_prj_tlast m_axis_prj_tuser[*]}]
set_input_delay {*}$core -max 500 $weight_inputs
set_input_delay {*}$core -min $core_min_delay $weight_inputs
set_output_delay {*}$core -max 560 $weight_outputs
set_output_delay {*}$core -min 0 $weight_outputs

# Snapshots
set snapshot_inputs [get_ports {s_axis_snp_tdata[*] s_axis_snp_tvalid s_axis_snp_tlast s_axis_snp_tuser[*]}]
set_input_delay {*}$core -max 680 $snapshot_inputs
set_input_delay {*}$core -min $core_min_delay $snapshot_inputs
set_output_delay {*}$core -max 560 [get_ports s_axis_snp_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_snp_tready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 5000 $apb_inputs
set_input_delay {*}$bus -min 0 $apb_inputs
set_output_delay {*}$bus -max 5000 $apb_outputs
set_output_delay {*}$bus -min 0 $apb_outputs

# Scan
# Chains 0 to 7 shift on clk and chain 8 on pclk, each with 40% of its period outside.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min $core_min_delay $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$bus -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[8]}]
# Under case analysis outside the flow, timed like the core's scan ports inside it.
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
