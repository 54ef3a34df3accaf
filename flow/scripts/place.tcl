source $::env(FLOW_DIR)/scripts/load.tcl
open_stage $stage_dir/6_stitch.odb $signoff_modes
# The wire estimates take each corner's spread of the extraction (rc_spread.tcl), as sign-off's timing does.
source $::env(FLOW_DIR)/scripts/rc_spread.tcl
spread_estimates
set_dont_use $kit(dont_use,place)
estimate_parasitics -placement

# ELECTRICAL REPAIR
with_scan_controls_free {
    repair_design -slew_margin 20 -cap_margin 20
}

# LEGALISATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Rebuffering is left out: on this kit it strings dozens of buffers along side paths that then become critical.
# Setup is repaired in both sign-off modes, where shift at 40 ns has slack to spare.
repair_timing -setup -setup_margin [stage_target $design place] -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
set reports $stage_dir/reports
file mkdir $reports
# The slack files give mission mode, and the shift lines follow the area in the log.
set mission_total 0.0
foreach corner $corners {
    set mission_total [expr {min($mission_total, [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]])}]
}
set handle [open $reports/7_place.wns w]
puts $handle [format "worst slack max %.3f" [mode_worst func max]]
close $handle
set handle [open $reports/7_place.tns w]
puts $handle [format "tns max %.3f" $mission_total]
close $handle
report_checks -scenes $corners -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/7_place.endpoints
report_checks -scenes $corners -path_delay max -group_path_count 5 -fields {slew cap input fanout} -digits 3 > $reports/7_place.paths
report_checks -scenes [mode_scenes shift] -path_delay min_max -group_path_count 5 -format end > $reports/7_place.shift
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place.electrical
with_output_to_variable area {
    report_design_area
}
set handle [open $reports/7_place.area w]
puts $handle $area
close $handle
set shift [join [mode_lines] "\n"]
set handle [open $reports/7_place.modes w]
puts $handle $shift
close $handle
puts "$area\n[exec cat $reports/7_place.wns $reports/7_place.tns]\n$shift"

write_db $stage_dir/7_place.odb
