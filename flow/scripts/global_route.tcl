source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set clock_tree_built 1
open_stage $stage_dir/8_cts.odb
set reports $stage_dir/reports
file mkdir $reports

# ROUTING LAYERS
# Metal2 and Metal3 keep more of their tracks free for the detailed router's pin access, which halves its run.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/9_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 9_groute_first

# TIMING REPAIR
# The routed wires replace the placement's estimate. Repair resizes first and buffers only where it must, and the
# cells it touches are legalised and their nets routed again.
set_placement_padding -global -left 1 -right 1
set_dont_use $kit(dont_use,place)
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
unset_dont_use $kit(dont_use,place)
set_dont_use $kit(dont_use,hold)
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
set_dont_use $kit(dont_use,place)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_groute.congestion_repair.rpt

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
write_db $stage_dir/9_groute.odb
