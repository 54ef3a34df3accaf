# Latency from a lane's clock pin to its registers at each corner, as the lane's views give it. A view of the lane
# with its tree states it as the clock pin's max_clock_tree_path, which the registers set (the lane's SRAMs run
# ahead and set the min). A view of the placed lane has an ideal clock and states zero.
proc lane_insertion {} {
    global block_libs
    set insertion {}
    foreach {corner lib} $block_libs {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set start [string first {pin("clk")} $text]
        set arc [string first "max_clock_tree_path" $text $start]
        if {$start < 0 || $arc < 0 || ![regexp -start $arc {values\("([-0-9.e]+)"\)} $text -> value]} {
            error "lane insertion: $lib states no max_clock_tree_path on clk"
        }
        dict set insertion $corner $value
    }
    return $insertion
}

# Clock pins of the four lanes, each with its lane's name, sorted by name.
proc lane_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "demod_lane"} {
            lappend pins [list [$inst getName] "[$inst getName]/clk"]
        }
    }
    return [lsort -dictionary -index 0 $pins]
}

# Clock pins of the registers behind the context entries' clock gates, through the gates' trees, by the timer's
# names. The database escapes the brackets in a name where the timer does not.
proc gated_register_pins {} {
    set pins {}
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend queue [[$inst findITerm GCLK] getNet]
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } else {
                dict set pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
            }
        }
    }
    return $pins
}

# Mean latency at one corner of the plain registers and of the gated ones, the latter given by gated_register_pins.
proc register_means {corner gated_pins} {
    lassign [::clock_arrival::measure clk] name pins means
    set plain {}
    set gated {}
    dict for {pin corners} $pins {
        if {[dict exists $gated_pins [sta::get_full_name $pin]]} {
            lappend gated [sta::time_sta_ui [dict get $corners $corner]]
        } else {
            lappend plain [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}] [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

# Latency at each lane's clock pin and at the top's registers, and how far the registers' mean stands from the
# lanes' registers (pin plus insertion), at both corners. Written to the stage's reports and printed.
proc report_lane_clocks {stage} {
    global stage_dir
    set insertion [lane_insertion]
    set gated_pins [gated_register_pins]
    set lines {}
    foreach corner {slow fast} {
        lassign [register_latency $corner] least mean largest
        lassign [register_means $corner $gated_pins] plain gated
        set pins {}
        foreach pin [lane_clock_pins] {
            lassign $pin lane name
            set arrival [clock_arrival_at $name $corner]
            lappend pins $arrival
            lappend lines [format "clock %-4s %-8s pin %.3f ns, registers %.3f ns" $corner $lane $arrival \
                [expr {$arrival + [dict get $insertion $corner]}]]
        }
        set lanes [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
        set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
        lappend lines [format "clock %-4s lane pins mean %.3f ns, spread %.3f ns, insertion %.3f ns" $corner $lanes $spread \
            [dict get $insertion $corner]]
        set target [expr {$lanes + [dict get $insertion $corner]}]
        lappend lines [format "clock %-4s top registers least %.3f mean %.3f largest %.3f ns, %+.3f ns from the lanes' registers" \
            $corner $least $mean $largest [expr {$mean - $target}]]
        lappend lines [format "clock %-4s plain registers %+.3f ns and gated registers %+.3f ns from the lanes' registers" \
            $corner [expr {$plain - $target}] [expr {$gated - $target}]]
    }
    file mkdir $stage_dir/reports
    set handle [open $stage_dir/reports/$stage.clocks w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}

# Setup at both corners in mission mode, whose SDC holds the scan controls low as sign-off's functional mode holds
# them. Written beside the stage's reports and printed.
proc report_mission_setup {stage} {
    global stage_dir
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set failing [llength [find_timing_paths -corner $corner -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
        lappend lines [format "mission setup %-4s worst %7.3f ns  total %9.3f ns  failing endpoints %d" $corner $worst $total $failing]
    }
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/reports/$stage.mission
    set handle [open $stage_dir/reports/$stage.mission_timing w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}
