# CLOCK CLK
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift holds test mode and the shift enable high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
# Timing views are written with an ideal clock port, since write_timing_model adds the driver's delay to every arc.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk]
}
set_load 0.020 [all_outputs]

# PORT GROUPS
set core_inputs [get_ports {rst_n smp_start smp_offset* smp_phase* smp_valid smp_data* smp_abort rpt_ready tbl_en tbl_we tbl_addr* tbl_wdata* cfg_threshold*}]
set core_outputs [get_ports {smp_ready smp_idle rpt_valid rpt_data* rpt_last rpt_offset* rpt_phase* tbl_rdata*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# PORT BUDGETS
# The tester's 10 ns and the route down the top's margins give each scan port 15 ns outside the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 15.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 15.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
set_input_delay {*}$outside -max [expr {0.6 * $clk_period}] $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max [expr {0.6 * $clk_period}] $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs
