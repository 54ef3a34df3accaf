set ::env(CORNERS) slow
set stage $::env(STAGE)
if {$stage in {cts groute droute final}} {
    set clock_tree_built 1
}
source $::env(FLOW_DIR)/scripts/load.tcl
set_thread_count 2

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A driver that reaches a load without parasitics means that the SPEF does not match the database. Spare SRAM
# outputs, the tree's dummy loads and unread ports reach none.
proc check_annotation {} {
    global design stage
    with_output_to_variable annotation {
        report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        error "$design $stage: no annotation count in the parasitic report"
    }
    set section ""
    set unannotated 0
    foreach line [split $annotation "\n"] {
        if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
            continue
        }
        if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            incr unannotated
            continue
        }
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} {
                    incr unannotated
                    break
                }
            }
            $edges finish
        }
    }
    if {$unannotated > 0} {
        error "$design $stage: $unannotated drivers reach loads without parasitics"
    }
}

set database [setting STAGE_DATABASE [dict get {
    synth 1_synth.v place 7_place.odb cts 8_cts.odb groute 9_groute.odb droute 10_droute.odb final final.odb
} $stage]]
if {[file pathtype $database] eq "relative" && ![file exists $database]} {
    set database $stage_dir/$database
}
set output [setting OUTPUT build/timingchecks/$design/$stage.slack]
if {![file exists $database]} {
    error "$design $stage: $database is missing"
}
file mkdir [file dirname $output]

# RC SPREAD
# With RC_SPREAD set, estimates and extraction are both read at the slow corner's spread (rc_spread.tcl), as the
# top's stages and sign-off time them. Without it both are nominal, as the stage margins were derived.
set spread [setting RC_SPREAD 0]
if {$spread} {
    source $::env(FLOW_DIR)/scripts/rc_spread.tcl
}

# IDEAL HIGH-FANOUT NETS
# Synthesis leaves the resets and other nets of many loads unbuffered, and placement's repair always buffers them.
# An unbuffered reset of 454 loads takes 5.5 ns at the slow corner, and one of 1,410 loads 34 ns, which no placed
# netlist shows. The synthesis netlist is therefore timed with such nets ideal: no delay through the driver, the
# wire or at the loads, and no transition. What their buffer trees cost later falls to the synthesis margin.
# OpenSTA accepts set_ideal_network but does not act on it, so the delays and transitions are assigned instead.
proc hold_fanout_ideal {limit} {
    set block [ord::get_db_block]
    set held 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] + [$net getBTermCount] <= $limit} {
            continue
        }
        set driver ""
        set loads {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [get_ports [$bterm getName]]
                set_input_transition 0 $driver
            }
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins [$iterm getName]]
            if {[$iterm isOutputSignal]} {
                set driver $pin
                foreach input [$iterm getInst] {
                    foreach other [$input getITerms] {
                        if {[$other isInputSignal]} {
                            catch {set_assigned_delay -cell -from [get_pins [$other getName]] -to $pin 0}
                        }
                    }
                }
            } elseif {[$iterm isInputSignal]} {
                lappend loads $pin
            }
        }
        if {$driver eq ""} {
            continue
        }
        set_assigned_delay -net -from $driver -to $loads 0
        set_assigned_transition 0 $loads
        incr held
    }
    puts "synthesis: $held nets of more than $limit loads held ideal"
}

# STAGE ESTIMATE
# Synthesis is timed on its netlist with ideal clocks and no wires, placement on the placer's estimate, the later
# stages with the tree propagated and the global route's or the extraction's wires.
switch $stage {
    synth {
        read_lef $kit(tech_lef,$design)
        read_lef $kit(cell_lef)
        foreach lef [concat $kit(sram_lef) $block_lefs] {
            read_lef $lef
        }
        read_verilog $database
        link_design $design
        read_constraints $::env(FLOW_DIR)/sdc/$design.func.sdc
        hold_fanout_ideal 64
    }
    place -
    cts {
        open_stage $database
        if {$spread} {
            spread_estimates
        }
        estimate_parasitics -placement
    }
    groute {
        open_stage $database
        if {$spread} {
            spread_estimates
        }
        estimate_parasitics -global_routing
    }
    droute -
    final {
        set spef [setting STAGE_SPEF $stage_dir/[file rootname [file tail $database]].spef]
        if {![file exists $spef]} {
            error "$design $stage: $spef is missing"
        }
        open_stage $database
        if {$spread} {
            set spef [spread_spef $spef slow [file rootname $output].slow.spef]
        }
        read_spef $spef
        check_annotation
    }
}

# MODE
# Timing is read in mission mode, with scan_en and scan_mode held low as sign-off's functional mode holds them.
# The flow leaves them free, which at the top puts the shift enable on 7.51 ns paths that no mode times.
set scan_controls [get_ports -quiet {scan_en scan_mode}]
if {[llength $scan_controls] != 2} {
    error "$design $stage: scan_en and scan_mode are not both ports"
}
set_case_analysis 0 $scan_controls

# ENDPOINTS
# Setup slack of every constrained endpoint at the slow corner, worst first.
set rows {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} {
        continue
    }
    lappend rows [list $slack [get_full_name $pin]]
}
if {![llength $rows]} {
    error "$design $stage: no constrained endpoints"
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set handle [open $output w]
puts $handle [format "# %s %s %s worst %.4f endpoints %d" $design $stage $database $worst [llength $rows]]
foreach row [lsort -real -index 0 $rows] {
    puts $handle [format "%.4f %s" {*}$row]
}
close $handle
puts [format "%s %s: worst setup slack %.3f ns over %d endpoints, written to %s" $design $stage $worst [llength $rows] $output]

# PATH DETAIL
# With PATH_DETAIL set to a count, the arrival at every pin of the worst path to each of that many worst endpoints
# is written beside the slack, for a net by net comparison of two sessions.
set detail [setting PATH_DETAIL 0]
if {$detail > 0} {
    set handle [open [file rootname $output].paths w]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$detail - 1}]] {
        set endpoint [lindex $row 1]
        puts $handle "endpoint $endpoint [lindex $row 0]"
        set path_end [find_timing_paths -to [get_pins -quiet $endpoint] -path_delay max]
        if {![llength $path_end]} {
            set path_end [find_timing_paths -to [get_ports $endpoint] -path_delay max]
        }
        foreach point [get_property [lindex $path_end 0] points] {
            set pin [get_property $point pin]
            set net [get_nets -quiet -of_objects $pin]
            puts $handle [format "%.4f %s %s" [get_property $point arrival] [get_full_name $pin] \
                [expr {$net ni {{} NULL} ? [get_full_name $net] : "-"}]]
        }
    }
    close $handle
}
