# RC CORNERS
# The kit's OpenRCX rules are nominal only. The slow corner takes their wire capacitance times 1.12 and the fast
# corner times 0.88, the spread of the kit's other extraction rule sets, as the sign-off command's timing does.
# A corner's copy of a SPEF differs from the nominal file only in its capacitance unit.
set rc_spread {slow 1.12 typ 1.0 fast 0.88}

proc spread_spef {spef corner out} {
    global rc_spread
    if {![dict exists $rc_spread $corner]} {
        error "rc spread: no factor for corner $corner"
    }
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set unit "*C_UNIT 1 PF"
    set at [string first $unit $text]
    if {$at < 0} {
        error "rc spread: $spef does not state $unit"
    }
    set text [string replace $text $at [expr {$at + [string length $unit] - 1}] \
        "*C_UNIT [dict get $rc_spread $corner] PF"]
    set handle [open $out w]
    puts -nonewline $handle $text
    close $handle
    return $out
}

# The same spread on the flow's wire estimates, per corner, from the fitted values that the session holds: the
# layers' values for global-route estimates and the single wire values for placement estimates. Once a session.
proc spread_estimates {} {
    global rc_spread corners
    if {[info exists ::rc_spread_applied]} {
        error "rc spread: the estimates are already spread"
    }
    set ::rc_spread_applied 1
    set tech [ord::get_db_tech]
    foreach corner $corners {
        set factor [dict get $rc_spread $corner]
        set scene [sta::find_scene $corner]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [est::layer_capacitance $layer $scene] == 0} {
                continue
            }
            # The estimator holds ohm and farad per metre; the commands take kohm and pF per micron.
            set_layer_rc -corner $corner -layer [$layer getName] \
                -resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}] \
                -capacitance [expr {[est::layer_capacitance $layer $scene] * 1e6 * $factor}]
        }
        set_wire_rc -corner $corner -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
            -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $factor}]
        set_wire_rc -corner $corner -clock -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
            -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e6 * $factor}]
    }
}
