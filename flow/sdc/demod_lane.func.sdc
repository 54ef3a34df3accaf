# CLOCK CLK
set clk_period 7.51
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Global placement and the scan stitch leave the scan controls free (scan_controls_free). The stages from
# placement on hold them here and time shift with its own constraints, as sign-off does.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Mission mode holds the scan controls low, so the scan muxes pass functional data.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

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
set sample_inputs [get_ports {smp_start smp_offset* smp_phase* smp_valid smp_data* smp_abort}]
set report_inputs [get_ports rpt_ready]
set table_inputs [get_ports {tbl_en tbl_we tbl_addr* tbl_wdata*}]
set static_inputs [get_ports cfg_threshold*]
set core_outputs [get_ports {smp_ready smp_idle rpt_valid rpt_data* rpt_last rpt_offset* rpt_phase* tbl_rdata*}]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]

# PORT BUDGETS
# The top drives every lane input from a register in the spine and captures every lane output there. The top's
# share is 60% of the period, which covers up to 3.4 mm of buffered route from the far end of the spine. The lane
# keeps 40% for its port registers at the north edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $clk_period}]
set_input_delay {*}$outside -max $top_share [concat $sample_inputs $report_inputs $table_inputs]
set_input_delay {*}$outside -min 0.0 [concat $sample_inputs $report_inputs $table_inputs]
set_output_delay {*}$outside -max $top_share $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# THRESHOLD comes straight from a register in the spine's register block and changes only between bursts. Its
# route to the farthest lane needs 30% of the period, and the lane keeps the rest to reach its copy register.
set_input_delay {*}$outside -max [expr {0.3 * $clk_period}] $static_inputs
set_input_delay {*}$outside -min 0.0 $static_inputs

# The reset leaves the top's synchroniser in the spine centre and is released on a clock edge, so the lane times
# its recovery and removal. The lane keeps 60% of the period for its own reset tree.
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports, idle in mission mode, keep budgets for the sessions that leave the controls free.
set_input_delay {*}$outside -max 4.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
