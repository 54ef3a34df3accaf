source $::env(KIT_DIR)/kit.tcl
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/margins.tcl
set_thread_count $threads
set scan_controls_free 1

# LIBERTY
# A view of one corner is written with only that corner loaded, so its arcs can't take another corner's delays.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $kit($corner) {
        read_liberty -corner $corner $lib
    }
    foreach {view lib} $block_libs {
        if {$view eq $corner} {
            read_liberty -corner $corner $lib
        }
    }
}

# CONSTRAINTS
# Every stage reads the constraints this way, so a name that matches nothing stops the stage.
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "STA-$id $message"
        }
        ::sta::sta_warn_plain $id $message
    }
    set failed [catch {read_sdc $sdc} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        error "constraints $sdc: $result"
    }
}

# Every clocked endpoint needs a constraint and every clock a source. An endpoint that only a set_max_delay
# reaches, such as a synchroniser fed by a reset port, counts as bounded. Stages run this once scan pins are tied.
proc check_constraints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set faults {}
    set section ""
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![string match " *" $line]} {
            set section $line
            continue
        }
        set name [string trim $line]
        if {[string match "*unconstrained endpoints*" $section]} {
            set pins [concat [get_pins -quiet $name] [get_ports -quiet $name]]
            if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
                continue
            }
        }
        lappend faults "$section $name"
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "constraints: check_setup finds [llength $faults] faults"
    }
}

# STAGE DATABASE
# Each stage after the floorplan opens the previous database with its constraints and wire models.
proc open_stage {odb} {
    global design layer_adjustment rc_tables
    read_db $odb
    read_constraints $::env(FLOW_DIR)/sdc/$design.func.sdc
    # The technology LEF gives half the extracted capacitance, so the wire values are fitted to OpenRCX on the routed
    # levels (make rc-table, record "Pre-route wire model fit"). Each level's settings name its tables, in order.
    foreach table $rc_tables {
        source $::env(FLOW_DIR)/$table
    }
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
