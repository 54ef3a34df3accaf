source $::env(FLOW_DIR)/scripts/load.tcl
open_stage $stage_dir/6_stitch.odb
# The wire estimates take each corner's spread of the extraction (rc_spread.tcl), as sign-off's timing does.
source $::env(FLOW_DIR)/scripts/rc_spread.tcl
spread_estimates
set_dont_use $kit(dont_use,place)
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design -slew_margin 20 -cap_margin 20

# LEGALISATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Rebuffering is left out: on this kit it strings dozens of buffers along side paths that then become critical.
repair_timing -setup -setup_margin [stage_target $design place] -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set reports $stage_dir/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/7_place.wns
report_tns -digits 3 > $reports/7_place.tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/7_place.endpoints
report_checks -path_delay max -group_path_count 5 -fields {slew cap input fanout} -digits 3 > $reports/7_place.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place.electrical
with_output_to_variable area {
    report_design_area
}
set handle [open $reports/7_place.area w]
puts $handle $area
close $handle
puts "$area\n[exec cat $reports/7_place.wns $reports/7_place.tns]"

write_db $stage_dir/7_place.odb
