source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
source $::env(FLOW_DIR)/demod/reports.tcl
set clock_tree_built 1
open_stage $stage_dir/8_cts.odb $signoff_modes
# The wire estimates take each corner's spread of the extraction (rc_spread.tcl), as sign-off's timing does: the
# slow corner 12% more capacitance, the fast one 12% less.
source $::env(FLOW_DIR)/scripts/rc_spread.tcl
spread_estimates
set reports $stage_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# Places an antenna diode on net as near x y in dbu as the spine's rows allow.
proc place_diode {name net x y} {
    global row_bottom row_top
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x [expr {max($row_bottom, min($y, $row_top))}]
    $diode setPlacementStatus PLACED
}

# ANTENNA CELLS AT THE LANES
# The lane's abstract states no antenna values, so a net across its edge can break the rule in the GDS while
# check_antennas passes. Each lane input gets a diode beside its pin, at the pin's end of the net, and each gate
# that a lane output drives gets one beside it.
set rows [$block getRows]
set row_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set row_top [expr {[tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]] - [[[lindex $rows 0] getBBox] dy]}]
set inputs 0
set loads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "demod_lane"} {
        continue
    }
    set lane [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [string map {\[ _ \] {}} [[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            place_diode ${lane}_${pin}_antenna $net $x $y
            incr inputs
            continue
        }
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} {
                continue
            }
            lassign [$load_inst getLocation] x y
            place_diode ${lane}_${pin}_[$load_inst getName]_antenna $net $x $y
            incr loads
        }
    }
}
puts "antenna cells: $inputs at lane inputs, $loads at gates that lane outputs drive"
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# ROUTING LAYERS
# The lanes block Metal1 to Metal5 over their whole outline, so the top routes in the spine, the margins and the
# channels, and on TopMetal1 between the lanes' supply straps. Metal3 and Metal5 keep more of their tracks than
# the kit's usual 0.5 and 0.15 leave, since they alone carry the spine's nets west to east. The channel between
# lanes 0 and 1 carries the 87 nets from the north edge on its Metal2, Metal4 and TopMetal1 tracks.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/9_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 9_groute_first
report_mission_setup 9_groute_first

# TIMING REPAIR
# The routed wires replace the placement's estimate. Repair mends slew and capacitance and repairs setup without
# rebuffering, as at the clock tree, then hold with the delay cells, both in the two sign-off modes. The clock tree
# stage has already buffered every wire over 600 um. Doing that again here, on the routed lengths, put 350 buffers on
# 249 nets, and the second route then took 45 extra rounds and led wires of 600 um round the lanes through the
# die's margins, over 1 pF each (setup -2.33 ns against -0.90 ns before repair). Without it, repair adds one
# buffer and the second route ends at -0.84 ns with the first route's wire length. The cells it touches are
# legalised and the whole design routed again: incremental routing lost count of a vertical edge's tracks here
# (GRT-0229) once the first route had needed extra rounds.
set clk_flow_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready scan_in[0]
    scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
# Slews are held to 1.0 ns here, as in the lane. The global route's estimate of a single-size and-or-invert cell
# on a long net reads far better than its own extraction: at 1.5 ns, an a221oi_1 at 1.23 ns of slew on a 277 um
# net to the APB response register came out of detailed routing with 40% more wire capacitance, and the endpoint
# read 0.81 ns better at global route (make check-correlation). Held to 1.0 ns, 103 buffers went into 57 nets,
# no endpoint read beyond 0.601 ns and the extracted slack rose from -0.12 to +0.24 ns (runs/timing_checks.rst).
set_dont_use $kit(dont_use,place)
in_modes {
    set_max_transition 1.0 [current_design]
}
with_scan_controls_free {
    repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -setup_margin [stage_target $design groute] -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
unset_dont_use $kit(dont_use,place)

# WEAK DRIVERS
# A cell that the kit has in one drive only (nand3_1, a221oi_1, xnor2_1 and the like) can't be sized up, and on a
# long net its delay follows the wire's capacitance, which the estimate misjudges most: the APB read path's nets
# came out of detailed routing 20 to 40% heavier than estimated. Every such driver with more than 30 fF on its net
# gets a buffer beside it, so that it drives one short wire and the long one hangs on a buffer that repair can size.
set drives [dict create]
foreach cell [get_lib_cells */sg13g2_*] {
    if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [get_name $cell] -> family drive]} {
        dict lappend drives $family $drive
    }
}
set single_size {}
dict for {family sizes} $drives {
    if {[llength [lsort -unique $sizes]] == 1} {
        lappend single_size ${family}_[lindex $sizes 0]
    }
}
set scene [sta::cmd_scene]
set weak 0
foreach inst [get_cells -filter "ref_name=~sg13g2_*"] {
    set master [get_property $inst ref_name]
    if {[lsearch $single_size $master] < 0 || [regexp {^sg13g2_(dl|sdf|s?lgcp)} $master]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [sta::Net_capacitance $net $scene max] <= 30e-15} {
            continue
        }
        lassign [[[$block findInst [get_full_name $inst]] findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
        insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -buffer_name weak_driver_$weak \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr weak
    }
}
puts "weak drivers: $weak buffered"
estimate_parasitics -global_routing
# Flat timing counts the lanes' registers into the mean clock arrival that the port budgets start from, and at
# the fast corner reads hold from the clk inputs 66 ps worse than this run does (three sample registers at -26 ps
# on the top of commit e275013). With the gated lanes the gap grew: on the clean make signoff of 0a28e3d the flat
# link read s_axis_tlast's hold at -0.002 ns where the top's own sign-off read +0.202 ns. Hold repair therefore
# takes those inputs 0.25 ns early, and the constraint's own 0.0 ns comes back after it.
in_modes {
    set_input_delay {*}[at_mean_arrival clk] -min -0.25 $clk_flow_inputs
}
set_dont_use $kit(dont_use,hold)
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
set_dont_use $kit(dont_use,place)
in_modes {
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 $clk_flow_inputs
}
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/9_groute.congestion_repair.rpt -verbose

# ANTENNAS
# Diodes go beside the gates of long nets, and the nets they touch are routed again.
unset_dont_use sg13g2_antennanp
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/9_groute.antennas
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage 9_groute
report_mission_setup 9_groute
report_lane_clocks 9_groute
write_db $stage_dir/9_groute.odb
