source $::env(FLOW_DIR)/demod_lane/settings.tcl
set lane_databases [list placed $::env(LANE_PLACED_ODB) final $::env(LANE_FINAL_ODB)]
set top_odb $::env(TOP_ODB)
set channel_limit 40.0
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

proc open_block {path} {
    global dbu
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    return $block
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc is_filler {master} {
    global fillers
    return [expr {[$master isFiller] || [$master getName] in $fillers}]
}

# LANE UTILISATION
# The target holds at the placed design. The final figure, with the clock tree and repair buffers, is printed only.
foreach {stage path} $lane_databases {
    if {![file exists $path]} {
        fault "lane $stage: $path is missing"
        continue
    }
    set block [open_block $path]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![is_filler $master]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$core_area <= 0.0 || $cells == 0} {
        fault "lane $stage: $path has no core or no cells"
        continue
    }
    set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set judged [expr {$stage eq "placed"}]
    puts [format "lane %-6s utilisation %.1f%% (%s): %d cells %.0f um2, macros %.0f um2, core %.0f um2, %s" \
        $stage $utilisation [expr {$judged ? [format "target %.1f%%" $utilisation_target] : "not judged"}] \
        $cells $cell_area $macro_area $core_area $path]
    if {$judged && $utilisation > $utilisation_target} {
        fault [format "lane %s utilisation %.1f%% is over the target of %.1f%%" $stage $utilisation $utilisation_target]
    }
}

# TOP CHANNELS
# Each channel is the gap between two neighbouring lanes, as high as both lanes share. Filler cells may stand in
# it, and anything else makes it no longer plain.
if {![file exists $top_odb]} {
    fault "top: $top_odb is missing"
} else {
    set top [open_block $top_odb]
    foreach pair {{u_lane0 u_lane1} {u_lane2 u_lane3}} {
        set boxes {}
        foreach name $pair {
            set inst [$top findInst $name]
            if {$inst eq "NULL" || ![$inst isPlaced]} {
                fault "top: $name is missing or not placed in $top_odb"
                continue
            }
            lappend boxes [$inst getBBox]
        }
        if {[llength $boxes] != 2} {
            continue
        }
        lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] west east
        set left [$west xMax]
        set right [$east xMin]
        set bottom [expr {max([$west yMin], [$east yMin])}]
        set upper [expr {min([$west yMax], [$east yMax])}]
        set label "channel [join $pair /]"
        if {$right <= $left || $upper <= $bottom} {
            fault "$label: the lanes overlap or share no height"
            continue
        }
        set cells 0
        set macros 0
        set filled 0
        foreach inst [$top getInsts] {
            if {[$inst getName] in $pair || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $upper} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr macros
            } elseif {[is_filler $master]} {
                incr filled
            } else {
                incr cells
                if {$cells <= 5} {
                    puts "$label: [$inst getName] ([$master getName]) stands in the channel"
                }
            }
        }
        set width [um [expr {$right - $left}]]
        set plain [expr {$cells == 0 && $macros == 0}]
        puts [format "%s: %.2f um wide (limit %.1f um), %.1f um long, %s: %d cells, %d macros, %d fillers, %s" $label $width \
            $channel_limit [um [expr {$upper - $bottom}]] [expr {$plain ? "plain" : "not plain"}] $cells $macros $filled $top_odb]
        if {$width > $channel_limit} {
            fault [format "%s is %.2f um wide, over %.1f um" $label $width $channel_limit]
        }
        if {!$plain} {
            fault "$label holds $cells cells and $macros macros"
        }
    }
}

if {[llength $faults]} {
    error "utilisation check: [llength $faults] faults"
}
puts "utilisation check: clean"
