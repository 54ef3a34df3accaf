source $::env(KIT_DIR)/kit.tcl
set stage_dir $::env(STAGE_DIR)
source $::env(FLOW_DIR)/demod_lane/settings.tcl
set lane_odb $stage_dir/7_place.odb
if {[info exists ::env(LANE_ODB)]} {
    set lane_odb $::env(LANE_ODB)
}
set top_odb build/demod/4_grid.odb
if {[info exists ::env(TOP_ODB)]} {
    set top_odb $::env(TOP_ODB)
}
read_db $lane_odb
set block [ord::get_db_block]
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# UTILISATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilisation: %.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%%" \
    $utilisation $cell_area $macro_area $core_area $utilisation_target]
if {$utilisation > $utilisation_target} {
    fault [format "utilisation %.1f%% is over the target of %.1f%%" $utilisation $utilisation_target]
}

# MACROS
set banks {}
set table ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_256x32_c2_bm_bist { lappend banks $inst }
        RM_IHPSG13_1P_256x32_c2_bm_bist { set table $inst }
    }
}
set banks [lmap pair [lsort -dictionary -index 0 [lmap inst $banks {list [$inst getName] $inst}]] {lindex $pair 1}]
if {[llength $banks] != 4 || $table eq ""} {
    fault "the lane holds [llength $banks] banks and [expr {$table ne ""}] tables"
} else {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set strip_bottom [[[lindex $banks 0] getBBox] yMax]
    foreach inst $banks orientation {R0 MX R0 MX} side {west west east east} row {near far near far} {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getOrient] ne $orientation} {
            fault "$name is [$inst getOrient], not $orientation"
        }
        if {($side eq "west") != ([$box xMax] <= $middle)} {
            fault "$name is not in the $side half"
        }
        if {$row eq "near" && [$box yMax] != $strip_bottom} {
            fault "$name does not end at the strip's lower edge"
        }
        if {$row eq "far" && [$box yMin] != [$core yMin]} {
            fault "$name is not on the south edge of the core"
        }
    }
    set strip [um [expr {[$core yMax] - $strip_bottom}]]
    if {abs($strip - $strip_height) > 4.0} {
        fault [format "the control strip is %.1f um, not %.1f" $strip $strip_height]
    }

    # The table sits in the strip over the east near bank, parted from it by its halo, and leaves the
    # centre column open between the strip and the bands.
    set box [$table getBBox]
    set east_bank [[lindex $banks 2] getBBox]
    set west_bank [[lindex $banks 0] getBBox]
    puts [format "control strip: %.1f um, table %s at (%.1f, %.1f)" $strip [$table getOrient] [um [$box xMin]] [um [$box yMin]]]
    if {[$table getOrient] ne "MX"} {
        fault "the table is [$table getOrient], not MX"
    }
    if {[$box yMin] - $strip_bottom < [ord::microns_to_dbu $macro_halo]} {
        fault [format "the table stands %.2f um above the near banks, under the halo of %.1f um" \
            [um [expr {[$box yMin] - $strip_bottom}]] $macro_halo]
    }
    if {[$box xMin] < [$east_bank xMin] || [$box xMax] > [$east_bank xMax] || [$box yMax] > [$core yMax]} {
        fault "the table does not lie over the east near bank inside the strip"
    }
    if {[$box xMin] < [$west_bank xMax] + [ord::microns_to_dbu $column_width]} {
        fault "the table overhangs the centre column"
    }
    set band [um [expr {[[[lindex $banks 0] getBBox] yMin] - [[[lindex $banks 1] getBBox] yMax]}]]
    set column [um [expr {[[[lindex $banks 2] getBBox] xMin] - [[[lindex $banks 0] getBBox] xMax]}]]
    puts [format "datapath band: %.1f um, centre column: %.1f um" $band $column]
    if {$column < $column_width} {
        fault [format "the centre column is %.1f um, under %.1f" $column $column_width]
    }
}

# KEEP-OUTS
# No standard cell may lie within the halo of a macro.
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach macro [concat $banks $table] {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fault "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
puts "keep-outs: $intruders cells within [um $halo] um of a macro"

# PINS
set die [$block getDieArea]
set wrong 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne $pin_layer} {
                incr wrong
                fault "pin [$bterm getName] is not on the north edge on $pin_layer"
            }
        }
    }
}
set clock [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [lindex [$clock getBoxes] 0]
if {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) > [ord::microns_to_dbu 1.0]} {
    fault "the clock pin is not at the middle of the north edge"
}
puts "pins: [llength [$block getBTerms]] ports, $wrong off the north edge"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_routing [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "routing layers: lane signals up to $top_routing, its technology up to [[lindex [lsort -command {apply {{a b} {expr {[$a getRoutingLevel] - [$b getRoutingLevel]}}}} [lmap layer [$tech getLayers] {if {[$layer getType] ne "ROUTING"} continue; set layer}]] end] getName]"
if {$top_routing ne "Metal5" || $max_signal_layer ne "Metal5"} {
    fault "the lane routes signals up to $top_routing, with $max_signal_layer set, not Metal5"
}
if {[$tech findLayer TopMetal2] ne "NULL"} {
    fault "the lane's technology holds TopMetal2"
}

# SCAN CHAINS
# Each chain is traced back from its scan output through the scan inputs to its scan input port.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set inst [driver_of [$bterm getNet]]
    while {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set inst [driver_of [[$inst findITerm A] getNet]]
    }
    if {$inst eq "" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        fault "scan_out\[$chain\] is not driven by a scan flop"
        continue
    }
    set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        fault "chain $chain ends on [$inst getName], which may be a synchroniser's first stage"
    }
    set length 0
    set clocks {}
    while {1} {
        incr length
        lappend clocks [[[$inst findITerm CLK] getNet] getName]
        set net [[$inst findITerm SCD] getNet]
        if {$net eq "NULL"} {
            fault "chain $chain breaks at [$inst getName]"
            break
        }
        if {[llength [$net getBTerms]] > 0} {
            set start [[lindex [$net getBTerms] 0] getName]
            break
        }
        set inst [driver_of $net]
        while {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set start ""
            set upstream [[$inst findITerm A] getNet]
            if {[llength [$upstream getBTerms]] > 0} {
                set start [[lindex [$upstream getBTerms] 0] getName]
                break
            }
            set inst [driver_of $upstream]
        }
        if {[info exists start] && $start ne ""} {
            break
        }
        if {$inst eq "" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            fault "chain $chain reaches a cell that is no scan flop"
            break
        }
    }
    if {[info exists start] && $start ne "scan_in\[$chain\]"} {
        fault "chain $chain starts at $start"
    }
    unset -nocomplain start
    incr chains
    incr chained $length
    puts "scan chain $chain: $length flops"
}
set flops [llength [lmap inst [$block getInsts] {if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue; set inst}]]
puts "scan: $chains chains hold $chained of $flops scan flops"
if {$chains != 4} {
    fault "the lane has $chains scan chains, not 4"
}
if {$chained != $flops} {
    fault "[expr {$flops - $chained}] scan flops are in no chain"
}

# TOP CHANNEL
# The nets over the channel between lanes 0 and 1 must fit its vertical tracks, derated as the global router
# derates them. The channel carries no supply strap.
source $::env(TOP_SETTINGS)
if {![file exists $top_odb]} {
    fault "the top's floorplan $top_odb is not built"
} else {
    set top_db [odb::dbDatabase_create]
    odb::read_db $top_db $top_odb
    set top_block [[$top_db getChip] getBlock]
    set top_die [$top_block getDieArea]
    set lanes [lsort -integer -index 0 [lmap inst [$top_block getInsts] {
        if {[[$inst getMaster] getName] ne "demod_lane"} continue
        set box [$inst getBBox]
        if {[$box yMin] < [$top_die yMax] / 2} continue
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
    lassign [lindex $lanes 0] - bottom left top
    set right [lindex $lanes 1 0]
    set nets 0
    foreach bterm [$top_block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $channel_ports {if {![string match $pattern $name]} continue; set pattern}]]} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMax] == [$top_die yMax] && [$box xMin] >= $left && [$box xMax] <= $right} {
            incr nets
        } else {
            fault "port $name is not over the channel between lanes 0 and 1"
        }
    }
    set tracks 0.0
    set plain_tracks 0
    foreach layer_name $channel_layers {
        set layer [[$top_db getTech] findLayer $layer_name]
        set grid [$top_block findTrackGrid $layer]
        set count 0
        foreach x [$grid getGridX] {
            if {$x > $left && $x < $right} {
                incr count
            }
        }
        set adjustment [dict get $layer_adjustment $layer_name]
        set tracks [expr {$tracks + $count * (1.0 - $adjustment)}]
        incr plain_tracks $count
    }
    puts [format "top channel: %d nets over %.1f um, %d tracks on %s, %.1f after derating" $nets [um [expr {$right - $left}]] $plain_tracks $channel_layers $tracks]
    if {$nets > $tracks} {
        fault [format "the channel carries %d nets on %.1f derated tracks" $nets $tracks]
    }
    foreach net_name {VDD VSS} {
        foreach wire [[$top_block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] eq "TopMetal2"} {
                    continue
                }
                if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
                    fault "a $net_name strap on [[$box getTechLayer] getName] runs in the channel"
                }
            }
        }
    }
}

if {[llength $faults]} {
    error "floorplan check: [llength $faults] faults"
}
puts "floorplan check: clean"
