# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT DRIVE AND LOAD
# Timing views are written without a driver on the clock, because the model would count it into every arc.
if {[info exists ::env(PRC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers, so that the tree's latency does not eat them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_in 500
set link_out 500

# Input link
set link_inputs [get_ports {in_data[*] in_user[*] in_valid in_kind in_last in_drop}]
set_input_delay {*}$outside -max $link_in $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $link_out [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Output link
set link_outputs [get_ports {out_data[*] out_user[*] out_last out_valid}]
set_output_delay {*}$outside -max $link_out $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
set_input_delay {*}$outside -max $link_in [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Configuration and status
set config_inputs [get_ports {cfg_cov_shift[*] cfg_lanczos_steps[*] cfg_breakdown_level[*] cfg_null_level[*]}]
set_input_delay {*}$outside -max $link_in $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set status_outputs [get_ports {status_vectors[*] status_rank[*] status_busy status_snapshots[*]}]
set_output_delay {*}$outside -max $link_out $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Reset
# The partition's rst_n comes registered from the top's reset pipeline and is timed like the link.
set_input_delay {*}$outside -max $link_in [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $link_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $link_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# Under case analysis outside the flow, timed like the link inside it.
set_input_delay {*}$outside -max $link_in [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
