# SYNTHESIS
set clock_period 7.51
set synth_adders kogge-stone
set synth_blackboxes {demod_lane}
# The top keeps Yosys's own ABC script; its paths are set by wires, not by logic depth.
set synth_abc_script ""

# FLOORPLAN
set site CoreSite
set core_width 3838.56
# The spine is 74 rows tall, not the plan's 200 um. About 800 nets cross its middle west to east, and only
# Metal3 and Metal5 run that way there, since the lanes close Metal1 to Metal5 over their outlines. At 200 um
# those layers hold about 640 derated tracks, and global routing did not converge.
set core_height 2441.88
set core_margin_x 24.96
set core_margin_y 30.24
set channel_width 39.84
set spine_height 279.72
set pin_layers {Metal2 Metal4}

# ROUTING LAYERS
set min_signal_layer Metal2
set max_signal_layer TopMetal1
# The top's clock nets take the signal layers (its antenna check passed on them).
set min_clock_layer Metal2
set layer_adjustment {Metal2 0.6 Metal3 0.3 Metal4 0.15 Metal5 0.1 TopMetal1 0.15}

# WIRE MODEL
# The global route's layer and via values are fitted on the top alone (make rc-table-demod), read after the table
# of both levels, whose placement values the top keeps. The table of both levels left the top's capacitance 4.2%
# light and the lane's 8.2% heavy, and the correlation's means came out of opposite sign (top +0.073 ns optimistic,
# lane -0.128 ns pessimistic): a bias of each level, not scatter. The spine's long Metal5 wires extract at
# 0.198 fF/um against that table's 0.184 (runs/rc_fit.rst, "The top's own layer values").
set rc_tables {rc_table.tcl rc_table_demod.tcl}

# CHANNEL
# The nets that enter over the channel between lanes 0 and 1 and run down it to the spine.
set channel_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr clk pclk rst_n presetn scan_en scan_mode}
set channel_layers {Metal2 Metal4 TopMetal1}

# VIEWS
# The lane's views are read from the build folder that holds the top, so a build of its own takes its own lane.
set lane_views [file join [file dirname $::env(STAGE_DIR)] demod_lane views]
set block_lefs [list $lane_views/demod_lane.lef]
set block_libs [list slow $lane_views/demod_lane_slow.lib typ $lane_views/demod_lane_typ.lib fast $lane_views/demod_lane_fast.lib]
set max_supply_layer TopMetal2

# PLACEMENT
# The top runs at six threads, so that it fits beside a lane run of eight; results repeat only at a fixed count.
set threads 6
set place_density 0.5
# Each input's buffer stands at its pin (global_place.tcl).
set input_buffers_at_pins 1

# SCAN
set scan_chains {
    {clk 0 1 2}
    {pclk 3}
}
