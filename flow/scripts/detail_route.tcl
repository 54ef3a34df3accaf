source $::env(FLOW_DIR)/scripts/load.tcl
set clock_tree_built 1
open_stage $stage_dir/9_groute.odb
set reports $stage_dir/reports
file mkdir $reports
if {![grt::have_routes]} {
    error "detail route: $stage_dir/9_groute.odb holds no global routes"
}

# DETAILED ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -output_drc $reports/10_droute.drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A net that still breaks the antenna rule after routing gets a diode and is routed again, up to three rounds.
unset_dont_use sg13g2_antennanp
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/10_droute.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/10_droute.antennas
global_connect

# CHECKS
if {![design_is_routed]} {
    error "detail route: nets are left unrouted"
}
set markers [detailed_route_num_drvs]
puts "detail route: $markers violations left"
report_design_area

write_db $stage_dir/10_droute.odb
