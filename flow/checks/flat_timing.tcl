proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build [setting BUILD build]
set mode [setting MODE func]
set corner [setting CORNER slow]
set top_netlist [setting TOP_NETLIST $build/demod/final.v]
set top_spef [setting TOP_SPEF $build/demod/final.spef]
set lane_netlist [setting LANE_NETLIST $build/demod_lane/final.v]
set lane_spef [setting LANE_SPEF $build/demod_lane/final.spef]
set sdc [setting SDC flow/sdc/demod.$mode.sdc]
set report_dir [setting REPORT_DIR $build/timingchecks/flat]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set tag "flat $mode $corner"

foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc] {
    if {![file exists $file]} {
        error "$tag: $file is missing"
    }
}
source [setting KIT_DIR $build/kit]/kit.tcl
file mkdir $report_dir
set prefix $report_dir/$mode.$corner
sta::set_thread_count 2

# LIBERTY
# One corner a session, so that no arc takes another corner's delays. The lanes come from their netlist, never from
# their timing views.
foreach lib $kit($corner) {
    read_liberty $lib
}

# NETLISTS
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -no_black_boxes demod
foreach lane $lanes {
    set inst [get_cells -quiet $lane]
    if {![llength $inst] || [get_property $inst ref_name] ne "demod_lane"} {
        error "$tag: $lane is not a demod_lane in $top_netlist"
    }
}

# PARASITICS
# The top's nets end at the lanes' pins, and each lane copy takes the lane's extraction under its instance path.
# A name in a SPEF that the netlist lacks is counted, and the drivers left without parasitics fail the check.
# Both files are read at the corner's spread of the nominal extraction (rc_spread.tcl).
source [file join [file dirname [info script]] .. scripts rc_spread.tcl]
set top_spef [spread_spef $top_spef $corner $prefix.top.spef]
set lane_spef [spread_spef $lane_spef $corner $prefix.lane.spef]
sta::redirect_string_begin
set failed [catch {
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
} result]
set spef_log [sta::redirect_string_end]
if {$failed} {
    error "$tag: $result"
}
set unmatched [regexp -all -line {^Warning.* not found\.$} $spef_log]
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set handle [open $prefix.annotation w]
puts $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "$tag: no annotation count in the parasitic report"
}

# A driver without parasitics counts only when it drives a load. Spare SRAM outputs, the tree's dummy loads and
# unread ports have none.
proc wire_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return 1
    }
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    return $loads
}

set unannotated 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {$section eq "unannotated" && [wire_loads $name]} {
        incr unannotated
        if {$unannotated <= 10} {
            puts "$tag: $name drives loads without parasitics"
        }
    }
    if {$section eq "partially unannotated"} {
        incr partial
    }
}

# CONSTRAINTS
# The tree is built in both levels, so the constraints propagate the clocks and count the port budgets from the
# registers' mean arrival. The scan controls are held by the mode's case analysis, as at sign-off.
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "$::tag: STA-$id $message"
    }
    ::sta::sta_warn_plain $id $message
}
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

# SLACK
set results {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e29} {
        error "$tag: no $check paths"
    }
    set worst [sta::time_sta_ui $worst]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    dict set results $check [list $worst $total $failing]
}

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $prefix.setup
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $prefix.hold

# ENDPOINTS BY BLOCK
# Each endpoint counts for the lane copy whose instance path it lies under, or else for the top.
set blocks [concat top $lanes]
foreach block $blocks {
    foreach side {max min} {
        set block_worst($block,$side) ""
        set block_failing($block,$side) 0
    }
}
set rows(max) {}
set rows(min) {}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set block top
    if {[regexp {^(u_lane\d)/} $name -> lane]} {
        set block $lane
    }
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {$slack eq "" || $slack > 1e20} {
            continue
        }
        if {$block_worst($block,$side) eq "" || $slack < $block_worst($block,$side)} {
            set block_worst($block,$side) $slack
        }
        if {$slack < 0} {
            incr block_failing($block,$side)
        }
        lappend rows($side) [list $slack $name]
    }
}
set handle [open $prefix.endpoints w]
foreach {check side} {setup max hold min} {
    puts $handle "# $check, 500 worst endpoints"
    foreach row [lrange [lsort -real -index 0 $rows($side)] 0 499] {
        puts $handle [format "%9.3f %s" {*}$row]
    }
}
close $handle
set lines {}
foreach block $blocks {
    set setup $block_worst($block,max)
    set hold $block_worst($block,min)
    if {$setup eq "" || $hold eq ""} {
        error "$tag: $block has no timed endpoints"
    }
    lappend lines [format "%s %-7s setup worst %7.3f ns, %5d failing  hold worst %7.3f ns, %5d failing" $tag $block \
        $setup $block_failing($block,max) $hold $block_failing($block,min)]
}

# SUMMARY
# Setup is judged at the slow corner and hold at the fast one. The other check of each session is shown beside it.
set judged [expr {$corner eq "slow" ? "setup" : "hold"}]
lassign [dict get $results $judged] worst total failing
set verdict [expr {$worst >= 0.0 && $unannotated == 0 ? "PASS" : "FAIL"}]
set other [expr {$judged eq "setup" ? "hold" : "setup"}]
lassign [dict get $results $other] other_worst other_total other_failing
lappend lines [format "%s: loaded drivers without parasitics %d, partly annotated %d, SPEF names not in the netlist %d" $tag \
    $unannotated $partial $unmatched]
set summary [format "%s: %s WNS %.3f ns TNS %.3f ns failing %d (%s WNS %.3f ns TNS %.3f ns failing %d) %s" \
    $tag $judged $worst $total $failing $other $other_worst $other_total $other_failing $verdict]
lappend lines $summary
set handle [open $prefix.summary w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$verdict ne "PASS"} {
    exit 1
}
