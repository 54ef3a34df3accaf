source $::env(KIT_DIR)/kit.tcl
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/margins.tcl
set_thread_count $threads
# A session in mission mode alone reads the func SDC with the scan controls free, so that global placement and the
# scan stitch see the shift enable's net as the old flow did. A stage opened in both sign-off modes holds them.
set scan_controls_free 1

# LIBERTY
# A view of one corner is written with only that corner loaded, so its arcs can't take another corner's delays.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
set corner_libs [dict create]
foreach corner $corners {
    set libs $kit($corner)
    foreach {view lib} $block_libs {
        if {$view eq $corner} {
            lappend libs $lib
        }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    dict set corner_libs $corner $libs
}

# MODES AND SCENES
# Mission mode (func) is the session's first mode, and its scenes take the corners' names, so that every report by
# corner reads mission mode. The stages from placement on open their database in both sign-off modes as well, and
# shift's scenes are shift_slow and shift_fast.
set signoff_modes {func shift}
set stage_modes {func}
set mode_references [dict create]
set_mode func
foreach corner $corners {
    define_scene $corner -mode func -liberty [dict get $corner_libs $corner]
}

proc mode_scene {mode corner} {
    if {$mode eq "func"} {
        return $corner
    }
    return ${mode}_$corner
}

proc mode_scenes {mode} {
    global corners
    return [lmap corner $corners {mode_scene $mode $corner}]
}

# Makes mode the one that constraint commands change. set_mode does not switch to a mode that already has scenes
# in this release, so the command scene is set instead. The SDC helper of sign-off refuses a second input delay with
# a reference pin on one port, while OpenSTA keeps each mode's delays apart, so its record of such ports is kept for
# each mode and swapped with it.
proc use_mode {mode} {
    global mode_references
    if {[info exists ::clock_arrival::referenced]} {
        dict set mode_references [sta::cmd_mode_name] $::clock_arrival::referenced
        set ::clock_arrival::referenced {}
        if {[dict exists $mode_references $mode]} {
            set ::clock_arrival::referenced [dict get $mode_references $mode]
        }
    }
    sta::set_cmd_scene [sta::find_scene [lindex [mode_scenes $mode] 0]]
    if {[sta::cmd_mode_name] ne $mode} {
        error "modes: the command mode is [sta::cmd_mode_name], not $mode"
    }
}

# Runs script once in every mode of the stage, then returns to mission mode.
proc in_modes {script} {
    global stage_modes
    foreach mode $stage_modes {
        use_mode $mode
        uplevel 1 $script
    }
    use_mode [lindex $stage_modes 0]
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

# Reads each mode's own SDC into it, and again after the clock tree is built.
proc read_modes {} {
    global design stage_modes
    in_modes {
        read_constraints $::env(FLOW_DIR)/sdc/$design.[sta::cmd_mode_name].sdc
    }
}

# STAGE DATABASE
# Each stage after the floorplan opens the previous database with its constraints and wire models, in mission mode
# or in the modes given.
proc open_stage {odb {modes func}} {
    global design layer_adjustment rc_tables corners corner_libs stage_modes scan_controls_free rc_spread
    read_db $odb
    set stage_modes $modes
    if {[llength $modes] > 1} {
        set scan_controls_free 0
    }
    foreach mode [lrange $modes 1 end] {
        set_mode $mode
        foreach corner $corners {
            define_scene [mode_scene $mode $corner] -mode $mode -liberty [dict get $corner_libs $corner]
        }
    }
    read_modes
    # The technology LEF gives half the extracted capacitance, so the wire values are fitted to OpenRCX on the routed
    # levels (make rc-table, record "Pre-route wire model fit"). Each level's settings name its tables, in order.
    foreach table $rc_tables {
        source $::env(FLOW_DIR)/$table
    }
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }

    # RC SPREAD OF THE OTHER MODES
    # spread_estimates (rc_spread.tcl) spreads the corners' own scenes, which are mission mode's. The scenes of the
    # other modes take their corner's factor here, from the same table of factors.
    if {[llength $modes] > 1} {
        uplevel #0 [list source $::env(FLOW_DIR)/scripts/rc_spread.tcl]
        set tech [ord::get_db_tech]
        foreach mode [lrange $modes 1 end] {
            foreach corner $corners {
                set name [mode_scene $mode $corner]
                set scene [sta::find_scene $name]
                set factor [dict get $rc_spread $corner]
                foreach layer [$tech getLayers] {
                    if {[$layer getType] ne "ROUTING" || [est::layer_capacitance $layer $scene] == 0} {
                        continue
                    }
                    set_layer_rc -corner $name -layer [$layer getName] \
                        -resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}] \
                        -capacitance [expr {[est::layer_capacitance $layer $scene] * 1e6 * $factor}]
                }
                set_wire_rc -corner $name -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
                    -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $factor}]
                set_wire_rc -corner $name -clock -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
                    -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e6 * $factor}]
            }
        }
    }
}

# SCAN CONTROLS IN REPAIR
# Both sign-off modes hold scan_en and scan_mode constant, and repair_design leaves a constant net alone, so the
# shift enable's tree of 4,060 loads in the lane went unbuffered. Electrical repair is mode-free: it runs with the
# controls released in every mode, and each mode's own values, as its SDC sets them, come back after it.
set scan_control_values {func 0 shift 1}
proc with_scan_controls_free {script} {
    global stage_modes scan_control_values
    if {[llength $stage_modes] == 1} {
        uplevel 1 $script
        return
    }
    set controls [get_ports {scan_en scan_mode}]
    in_modes {
        unset_case_analysis $controls
    }
    uplevel 1 $script
    in_modes {
        set_case_analysis [dict get $scan_control_values [sta::cmd_mode_name]] $controls
    }
}

# MODE FIGURES
# Worst slack of one mode over its scenes, in ns, for max (setup) or min (hold).
proc mode_worst {mode side} {
    set worst 1e30
    foreach name [mode_scenes $mode] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] $side]])}]
    }
    return $worst
}

# Setup and hold of every mode but mission mode, one line each, at each corner.
proc mode_lines {} {
    global stage_modes corners
    set lines {}
    foreach mode [lrange $stage_modes 1 end] {
        foreach corner $corners {
            set name [mode_scene $mode $corner]
            set scene [sta::find_scene $name]
            foreach {check side} {setup max hold min} {
                set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
                set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
                set failing [llength [find_timing_paths -corner $name -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
                lappend lines [format "%-5s %-10s worst %7.3f ns  total %9.3f ns  failing endpoints %d" $check $name $worst $total $failing]
            }
        }
    }
    return $lines
}
