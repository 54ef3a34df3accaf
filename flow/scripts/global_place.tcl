source $::env(FLOW_DIR)/scripts/load.tcl
open_stage $stage_dir/4_grid.odb
set_dont_use $kit(dont_use,place)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 3

# TIE CELLS
# Each constant net is split by location into tie cells of eight loads at most, each at the middle of its loads.
set block [ord::get_db_block]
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
