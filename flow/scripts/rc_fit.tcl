set ::env(CORNERS) slow
source $::env(FLOW_DIR)/scripts/load.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]
set out $::env(RC_FIT_OUT)
file mkdir $out

proc layer_names {} {
    global routing cuts
    set routing {}
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing [$layer getName]
        } elseif {[$layer getType] eq "CUT"} {
            lappend cuts [$layer getName]
        }
    }
}

proc write_instances {path} {
    set handle [open $path w]
    foreach inst [[ord::get_db_block] getInsts] {
        puts $handle "[$inst getName] [[$inst getMaster] getName]"
    }
    close $handle
}

# ESTIMATOR LENGTHS
# The estimator is linear in every layer's values, so a run with 1 pF/um on one routing layer and 1 kohm on one
# cut layer gives each net's length on that layer in pF and its vias on that cut in kohm. The other layers get
# 1e-9 rather than zero, because the estimator falls back to the LEF's values for a zero.
if {$::env(RC_FIT_STAGE) eq "estimate"} {
    open_stage $::env(RC_FIT_DB)
    layer_names
    write_instances $out/estimate.instances
    estimate_parasitics -global_routing -spef_file $out/guide.model.spef
    set tiny 1e-9
    for {set probe 0} {$probe < max([llength $routing], [llength $cuts])} {incr probe} {
        foreach layer $routing {
            set value [expr {$layer eq [lindex $routing $probe] ? 1.0 : $tiny}]
            set_layer_rc -layer $layer -resistance $tiny -capacitance $value
        }
        foreach cut $cuts {
            set_layer_rc -via $cut -resistance [expr {$cut eq [lindex $cuts $probe] ? 1.0 : $tiny}]
        }
        estimate_parasitics -global_routing -spef_file $out/guide.$probe.spef
    }
    set handle [open $out/guide.layers w]
    for {set probe 0} {$probe < max([llength $routing], [llength $cuts])} {incr probe} {
        puts $handle "$probe [lindex $routing $probe] [lindex $cuts $probe]"
    }
    close $handle

    # Steiner length of the placement estimate
    set_wire_rc -signal -resistance $tiny -capacitance 1.0
    set_wire_rc -clock -resistance $tiny -capacitance 1.0
    estimate_parasitics -placement -spef_file $out/steiner.spef
    exit
}

# ROUTED LENGTH AND VIAS BY NET
# A via's cut layer is counted once per via, whatever its array size.
read_db $::env(RC_FIT_DB)
layer_names
write_instances $out/routed.instances
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $out/routed.csv w]
puts $handle [join [concat net type $routing $cuts] ,]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach name [concat $routing $cuts] {
        set amount($name) 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {[llength $previous]} {
                set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                set amount($layer) [expr {$amount($layer) + $length}]
            }
            set previous [lrange $point 0 1]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            if {$op == $odb::dbWireDecoder_VIA} {
                set via [$decoder getVia]
            } else {
                set via [$decoder getTechVia]
            }
            foreach box [$via getBoxes] {
                set cut [$box getTechLayer]
                if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                    incr amount([$cut getName])
                    break
                }
            }
            set layer [[$decoder getLayer] getName]
        }
    }
    set row [list [$net getName] [string tolower $type]]
    foreach name $routing {
        lappend row [format %.3f [expr {double($amount($name)) / $units}]]
    }
    foreach name $cuts {
        lappend row $amount($name)
    }
    puts $handle [join $row ,]
}
close $handle
