# SYNTHESIS
set clock_period 7.51
set synth_adders kogge-stone
set synth_blackboxes {}
# ABC maps the lane for delay from its structural choices, without Yosys's default area rewriting first (fraig,
# scorr, dc2). That rewriting folds the prefix adders back into carry ripples: butterfly 1's rounding adder came out
# as a chain of 16 AOI and OAI cells, 1.417 ns of synthesis slack, against 2.267 ns with this script, for 21% more
# cells (mostly inverters and two-input gates) and 2.5% more area (runs/lane_backend.rst, "ABC scripts").
set synth_abc_script flow/scripts/abc_delay.abc

# FLOORPLAN
set site CoreSite
set core_width 1880.16
set core_height 1065.96
set core_margin_x 9.6
set core_margin_y 7.56
set strip_height 220.0
set column_width 200.0
set macro_halo 10.0
set pin_layer Metal4

# ROUTING LAYERS
set min_signal_layer Metal2
set max_signal_layer Metal5
# Clock nets route from Metal3 up, so that no clock pin hangs on a long Metal2 run. With leaves and trunks sized from
# their loads, one trunk net of the clean make signoff of 0a28e3d reached a register's clock pin over 260 um of
# Metal2, at an antenna ratio of 220.51 against 200. The repair's diodes joined that net by Metal3, so none of them
# counted at Metal2, and three rounds left it broken.
set min_clock_layer Metal3
set layer_adjustment {Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# WIRE MODEL
# The lane reads the table fitted on both levels (make rc-table), whose correlation it passes.
set rc_tables {rc_table.tcl}

# PLACEMENT
set threads 8
set place_density 0.62
# The lane's input buffers are placed with the rest (global_place.tcl): its placement meets its margin.
set input_buffers_at_pins 0
# Cells and macros over the core, held at the placed design, the RTL freeze's netlist
set utilisation_target 52.0

# SCAN
set scan_chains {
    {clk 0 1 2 3}
}

# VIEWS
set block_lefs {}
set block_libs {}
set max_supply_layer TopMetal1
