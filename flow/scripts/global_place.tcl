source $::env(FLOW_DIR)/scripts/load.tcl
open_stage $stage_dir/4_grid.odb
set_dont_use $kit(dont_use,place)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

global_connect

# INPUT BUFFERS AT THEIR PINS
# Global placement draws each input's buffer towards its loads. At the top that took them 1.2 to 1.35 mm from their
# pins, so the port's own driver drove the long wire: m_axis_tready's pin net carried 0.247 pF and took 0.681 ns,
# which set the top's placement slack. A level that asks for it (settings) has each input's buffer put at its pin,
# inside the core, and held there while global placement places the rest, so that the buffer drives the wire to
# the loads. Detailed placement legalises it later.
set block [ord::get_db_block]
set held {}
if {$input_buffers_at_pins} {
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            continue
        }
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            error "global place: input [$bterm getName] has no placed pin"
        }
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    puts "global place: [llength $held] input buffers held at their pins"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
foreach inst $held {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_worst_slack -max -digits 3

# TIE CELLS
# Each constant net is split by location into tie cells of eight loads at most, each at the middle of its loads.
foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set output [lindex [lmap iterm [$tie getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
    set net [$output getNet]
    set band [ord::microns_to_dbu 20.0]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend loads [list [expr {$y / $band}] $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set name "[$tie getName]_[expr {$first / 8}]"
        set copy [odb::dbInst_create $block [$tie getMaster] ${name}_tie]
        set copy_net [odb::dbNet_create $block ${name}_constant]
        set x 0
        set y 0
        foreach load $group {
            lassign $load - load_x load_y iterm
            $iterm disconnect
            $iterm connect $copy_net
            incr x $load_x
            incr y $load_y
        }
        [lindex [lmap iterm [$copy getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0] connect $copy_net
        $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $copy setPlacementStatus PLACED
    }
    if {[llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
global_connect

write_db $stage_dir/5_gplace.odb
