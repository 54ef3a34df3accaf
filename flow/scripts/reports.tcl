# Arrival of the clock's rising edge at a pin, midway between early and late, at one corner. The clock_arrival
# procedures come with the constraints and are the measure that sign-off takes of the registers.
proc clock_arrival_at {pin corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

# Registers' clock latency at one corner: least, mean and largest.
proc register_latency {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    set times {}
    dict for {pin corners} $pins {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    return [list [tcl::mathfunc::min {*}$times] [sta::time_sta_ui [dict get $means $corner]] [tcl::mathfunc::max {*}$times]]
}

# Slack of each check at each corner in mission mode, then in the stage's other modes, and the clock tree's latency,
# written to the stage's reports and printed.
proc report_stage {stage} {
    global stage_dir
    set reports $stage_dir/reports
    file mkdir $reports
    set lines {}

    # SLACK
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            set failing [llength [find_timing_paths -corner $corner -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
            lappend lines [format "%-5s %-4s worst %7.3f ns  total %9.3f ns  failing endpoints %d" $check $corner $worst $total $failing]
        }
    }
    lappend lines {*}[mode_lines]

    # CLOCK
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach corner {slow fast} {
            lassign [register_latency $corner] least mean largest
            lappend lines [format "clock %-4s registers least %.3f mean %.3f largest %.3f ns, spread %.3f ns" \
                $corner $least $mean $largest [expr {$largest - $least}]]
            foreach inst [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*"] {
                set name [get_full_name $inst]
                foreach pin [get_pins -quiet $name/?_CLK] {
                    set arrival [clock_arrival_at [get_full_name $pin] $corner]
                    lappend lines [format "clock %-4s %-20s %.3f ns, %.3f ns ahead of the registers' mean" \
                        $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
                }
            }
        }
    }
    set handle [open $reports/$stage.timing w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]

    # PATHS
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/$stage.setup
    report_checks -corner fast -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/$stage.hold
    report_checks -corner slow -path_delay min -group_path_count 5 -format end >> $reports/$stage.hold
    if {[llength $::stage_modes] > 1} {
        report_checks -scenes [mode_scenes shift] -path_delay min_max -group_path_count 5 -format end > $reports/$stage.shift
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_skew -digits 3 > $reports/$stage.skew
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical
    with_output_to_variable area {
        report_design_area
    }
    puts $area
    set handle [open $reports/$stage.area w]
    puts $handle $area
    close $handle
}
