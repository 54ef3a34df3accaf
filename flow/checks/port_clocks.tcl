proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build [setting BUILD build]
set corner [setting CORNER slow]
set top_netlist [setting TOP_NETLIST $build/demod/final.v]
set top_spef [setting TOP_SPEF $build/demod/final.spef]
set lane_netlist [setting LANE_NETLIST $build/demod_lane/final.v]
set lane_spef [setting LANE_SPEF $build/demod_lane/final.spef]
set sdc [setting SDC flow/sdc/demod.func.sdc]
set report_dir [setting REPORT_DIR $build/timingchecks/port_clocks]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set tag "port clocks $corner"

foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc] {
    if {![file exists $file]} {
        error "$tag: $file is missing"
    }
}
source [setting KIT_DIR $build/kit]/kit.tcl
file mkdir $report_dir
set prefix $report_dir/$corner
sta::set_thread_count 2

# LIBERTY AND NETLISTS
# The lanes come from their netlist, so that the lane's own tree is seen under each instance.
foreach lib $kit($corner) {
    read_liberty $lib
}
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
# Each lane copy takes the lane's extraction under its instance path, both at the corner's spread.
source [file join [file dirname [info script]] .. scripts rc_spread.tcl]
read_spef [spread_spef $top_spef $corner $prefix.top.spef]
set lane_copy [spread_spef $lane_spef $corner $prefix.lane.spef]
foreach lane $lanes {
    read_spef -path $lane $lane_copy
}
file delete $prefix.top.spef $prefix.lane.spef
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "$tag: no annotation count in the parasitic report"
}

# CONSTRAINTS
# Mission mode with the clocks propagated. A name that matches nothing stops the check.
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

# PORT REGISTERS
# A register counts when its D pin is in the fanout of an input port or its clock pin starts a path to an output
# port. The traces follow enabled arcs only, so the scan controls held by the mode's case analysis feed nothing.
proc register_clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "$::tag: [get_full_name $inst] has no register clock pin"
}

set registers [dict create]
set inputs [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled]
foreach pin $inputs {
    if {[get_property $pin lib_pin_name] eq "D"} {
        dict lappend registers [get_full_name [register_clock_pin [get_cells -of_objects $pin]]] input
    }
}
set outputs [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]
foreach pin $outputs {
    if {[get_property $pin is_register_clock]} {
        dict lappend registers [get_full_name $pin] output
    }
}
if {![dict size $registers]} {
    error "$tag: no register is fed from an input port or drives an output port"
}

# INSERTION DELAY
# Each register's clock arrival less the arrival at the clock's port, late and early, with the mode's derates.
foreach clock {clk pclk} {
    set port [sta::get_port_pin [get_ports $clock]]
    set source($clock,late) [get_property $port arrival_max_rise]
    set source($clock,early) [get_property $port arrival_min_rise]
    set rows($clock) {}
}
set handle [open $prefix.registers w]
puts $handle [format "# %-6s %-7s %7s %7s %-12s %s" clock block late early sides register]
dict for {name sides} $registers {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "$tag: $name is clocked by [llength $clocks] clocks"
    }
    set clock [get_full_name [lindex $clocks 0]]
    if {![info exists rows($clock)]} {
        error "$tag: $name is clocked by $clock, which has no port here"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        error "$tag: $name has no clock arrival"
    }
    set late [expr {$late - $source($clock,late)}]
    set early [expr {$early - $source($clock,early)}]
    set block top
    regexp {^(u_lane\d)/} $name -> block
    set sides [join [lsort -unique $sides] +]
    lappend rows($clock) [list $late $early $block]
    puts $handle [format "%-8s %-7s %7.3f %7.3f %-12s %s" $clock $block $late $early $sides $name]
}
close $handle

# CROSS-CHECK
# The port registers must lie inside the latency range that the tool reports over every clock pin of the clock.
with_output_to_variable latency_report {
    report_clock_latency -digits 3
}
set handle [open $prefix.latency w]
puts $handle $latency_report
close $handle

set lines {}
set verdict PASS
foreach clock {clk pclk} {
    if {![llength $rows($clock)]} {
        error "$tag: $clock has no port registers"
    }
    if {![regexp "Clock $clock\nrise -> rise\n(.*?)\n---+\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency\n" \
        $latency_report -> body all_early all_late]} {
        error "$tag: no rise latency of $clock in the clock latency report"
    }
    set lates [lsort -real [lmap row $rows($clock) {lindex $row 0}]]
    set earlies [lsort -real [lmap row $rows($clock) {lindex $row 1}]]
    set top 0
    foreach row $rows($clock) {
        if {[lindex $row 2] eq "top"} {
            incr top
        }
    }
    set late_min [lindex $lates 0]
    set late_max [lindex $lates end]
    set early_min [lindex $earlies 0]
    set early_max [lindex $earlies end]
    lappend lines [format "%s %s: %d port registers (top %d, lanes %d), insertion late %.3f to %.3f ns, early %.3f to %.3f ns, skew %.3f ns" \
        $tag $clock [llength $lates] $top [expr {[llength $lates] - $top}] $late_min $late_max $early_min $early_max \
        [expr {$late_max - $late_min}]]
    if {$late_max > $all_late + 0.0005 || $early_min < $all_early - 0.0005} {
        lappend lines "$tag $clock: port registers outside the clock's latency $all_early to $all_late ns"
        set verdict FAIL
    }
}

# CLOCK NETS WITHOUT PARASITICS
# The clocks are known only now, so the drivers that the SPEF left out are checked here. A driver counts only when
# it drives a load, since the tree's dummy loads and unread outputs have no wires.
proc wire_loads {pin} {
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
set examples {}
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || ([llength [get_property $pin clocks]] && [wire_loads $pin])} {
            incr unannotated
            lappend examples $name
        }
    }
}
if {$unannotated > 0} {
    lappend lines "$tag: clock drivers without parasitics, first ones: [lrange $examples 0 4]"
    set verdict FAIL
}

# SUMMARY
lappend lines "$tag: clock drivers without parasitics $unannotated, $verdict"
set handle [open $prefix.summary w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {$verdict ne "PASS"} {
    exit 1
}
