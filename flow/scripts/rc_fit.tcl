set odb $::env(RC_FIT_DB)
set table $::env(RC_FIT_TABLE)
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYERS
set routing {}
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    } elseif {[$layer getType] eq "CUT"} {
        lappend cuts [$layer getName]
    }
}

# ROUTED LENGTH AND VIAS BY NET
# A via's cut layer is counted once per via, whatever its array size.
set out [open $table w]
puts $out [join [concat net type $routing $cuts] ,]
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
        } elseif {$op == $odb::dbWireDecoder_RECT || $op == $odb::dbWireDecoder_ITERM || $op == $odb::dbWireDecoder_BTERM || $op == $odb::dbWireDecoder_RULE} {
            continue
        }
    }
    set row [list [$net getName] [string tolower $type]]
    set units [$block getDbUnitsPerMicron]
    foreach name $routing {
        lappend row [format %.3f [expr {double($amount($name)) / $units}]]
    }
    foreach name $cuts {
        lappend row $amount($name)
    }
    puts $out [join $row ,]
}
close $out
