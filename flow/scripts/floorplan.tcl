source $::env(FLOW_DIR)/scripts/load.tcl

# NETLIST
read_lef $kit(tech_lef,$design)
read_lef $kit(cell_lef)
foreach lef $kit(sram_lef) {
    read_lef $lef
}
foreach lef $block_lefs {
    read_lef $lef
}
read_verilog $stage_dir/1_synth.v
link_design $design
read_constraints $::env(FLOW_DIR)/sdc/$design.func.sdc

# DIE AND CORE
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# The kit's cells sit on a 0.48 um grid in x and 0.42 um in y, so every lower layer takes those pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
if {$max_supply_layer eq "TopMetal2"} {
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# ROUTING LAYERS
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SYNTHESIS BUFFERS
# Synthesis buffers go, since placement repair sizes and buffers against real wires. Those that drive a port stay,
# so that no two ports share a net.
set synthesis_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lappend synthesis_buffers [$inst getName]
    }
}
if {[llength $synthesis_buffers] > 0} {
    remove_buffers {*}$synthesis_buffers
}

# Places a macro with its outline's lower left corner at x y, exactly, and fixes it there.
proc place_outline {name x y orientation} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# MACROS, BLOCKAGES AND PINS
source $::env(FLOW_DIR)/$design/floorplan.tcl

# MACRO LEGALITY
# Each macro is fixed inside the core on the manufacturing grid and overlaps no other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "floorplan: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro $name leaves the core"
    }
    foreach {x y} [$inst getOrigin] {
        if {$x % $grid != 0 || $y % $grid != 0} {
            error "floorplan: macro $name is off the manufacturing grid"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            error "floorplan: macros [$first getName] and [$second getName] overlap"
        }
    }
}

# CONSTRAINTS
check_constraints

write_db $stage_dir/2_floorplan.odb
