source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
open_stage $stage_dir/7_place.odb $signoff_modes
source $::env(FLOW_DIR)/scripts/rc_spread.tcl
spread_estimates
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAMs leave the clock net while the tree is built, so that the tree balances the registers alone. Each is
# clocked afterwards from a branch about 0.5 ns ahead of the registers: the read takes 5.3 ns at the slow corner,
# and the SRAMs' inputs need up to 0.8 ns of hold there, so both gain from the earlier edge.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
            $iterm disconnect
        }
    }
    lappend srams [list $inst $pins]
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock nets too, so a leaf drives eight registers at most. The builder gives
# no dummy loads, since they only balance the levels it buffers. Its buffers are then sized from their loads: the
# slow corner's 0.13 ns at the registers' clock pins kept the extracted typical slew inside sign-off's 150 ps,
# where 0.16 ns left one pin at 154 ps.
set_dont_use $kit(dont_use,cts)
clock_tree_synthesis -buf_list $kit(clock_cells) -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_2 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -repair_clock_nets \
    -dont_use_dummy_load
source $::env(FLOW_DIR)/scripts/clock_sizing.tcl
split_clock_fanout 8
leaf_stray_sinks
size_clock_tree clk clkbuf_* 0.13 0.20
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE NETS
# Every net from the clock port through the tree's buffers, with its driver and its number of loads.
set tree {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
    if {$driver ne ""} {
        lappend tree [list $net $driver $loads]
    }
}

# SRAM BRANCHES
# Each SRAM gets a buffer of its own on the tree net that brings its clock pins nearest 0.5 ns ahead of the
# registers' mean at the slow corner, counting 0.15 ns for the new buffer and its wire. An error of 50 ps weighs as
# much as 100 um of distance. Only a net with fewer than eight loads can take the buffer.
set sram_lead 0.5
set branch_delay 0.15
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $sram_lead - $branch_delay}]
puts [format "cts: registers' mean latency %.3f ns at the slow corner, SRAM taps aimed at %.3f ns" $mean $target]
foreach sram $srams {
    lassign $sram inst pins
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach branch $tree {
        lassign $branch net driver loads
        if {$loads >= 8} {
            continue
        }
        set arrival [clock_arrival_at "[[$driver getInst] getName]/X" slow]
        lassign [[$driver getInst] getLocation] x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set score [expr {abs($arrival - $target) / 0.05 + $distance / 100.0}]
        if {$best eq "" || $score < [lindex $best 0]} {
            set best [list $score $net $driver $arrival $distance]
        }
    }
    lassign $best score net driver arrival distance
    set name "[string map {. _} [$inst getName]]_clock"
    # The buffer and its net take different names: SPEF can't tell an instance's pin from a net's node when both
    # share one name, and the net then loses its parasitics.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
    set branch_net [odb::dbNet_create $block $name]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch_net
    foreach iterm $pins {
        $iterm connect $branch_net
    }
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s (%.3f ns, %.0f um away)" [$inst getName] [$net getName] $arrival $distance]
}

# LEGALISATION
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
# With the tree built, the constraints count the port budgets from the registers' mean clock arrival.
set clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage 8_cts_built

# TIMING REPAIR
# Setup first, without rebuffering as at placement, then hold with the delay cells allowed. Hold repair works on
# both corners at once and keeps a margin for the extracted wires.
set_dont_use $kit(dont_use,place)
with_scan_controls_free {
    repair_design -slew_margin 20 -cap_margin 20
}
repair_timing -setup -setup_margin [stage_target $design cts] -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
unset_dont_use $kit(dont_use,place)
set_dont_use $kit(dont_use,hold)
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10
set_dont_use $kit(dont_use,place)
repair_timing -setup -setup_margin [stage_target $design cts] -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_stage 8_cts
write_db $stage_dir/8_cts.odb
