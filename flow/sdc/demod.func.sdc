# CLOCK CLK
set clk_period 7.51
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# CLOCK PCLK
set pclk_period 20.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.6 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Global placement and the scan stitch leave the scan controls free (scan_controls_free). The stages from
# placement on hold them here and time shift with its own constraints, as sign-off does.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
    # Mission mode holds the scan controls low, so the reset synchronisers drive the resets and the clock gates
    # follow their enables.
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
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk pclk}]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_pclk [at_mean_arrival pclk]

# Sample stream
set_input_delay {*}$outside_clk -max 3.0 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$outside_clk -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_output_delay {*}$outside_clk -max 3.0 [get_ports s_axis_tready]
set_output_delay {*}$outside_clk -min 0.0 [get_ports s_axis_tready]

# Report stream
set_input_delay {*}$outside_clk -max 3.4 [get_ports m_axis_tready]
set_input_delay {*}$outside_clk -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside_clk -max 3.4 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$outside_clk -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]

# APB
set_input_delay {*}$outside_pclk -max 10.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside_pclk -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside_pclk -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside_pclk -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chains and controls, idle in mission mode, keep budgets for the sessions that leave the controls free.
# Chain 3 is the pclk chain.
set clk_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$outside_clk -max 3.0 $clk_scan_inputs
set_input_delay {*}$outside_clk -min 0.0 $clk_scan_inputs
set_output_delay {*}$outside_clk -max 3.0 $clk_scan_outputs
set_output_delay {*}$outside_clk -min 0.0 $clk_scan_outputs
set_input_delay {*}$outside_pclk -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$outside_pclk -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside_pclk -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$outside_pclk -min 0.0 [get_ports {scan_out[3]}]

# RESETS
# Both resets are asserted without a clock and released through two-stage synchronisers, so only a route bound
# applies and no hold check does.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# The APB request toggle and its held address and data cross to clk, where three synchroniser stages pass before
# the data is taken. One clk period bounds the route, so the data settles well before it is read.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks have no fixed phase, so hold between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge toggle and the held read data return to pclk the same way and carry the same bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks have no fixed phase, so hold between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
