source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
source $::env(FLOW_DIR)/demod/reports.tcl
open_stage $stage_dir/7_place.odb $signoff_modes
# The wire estimates take each corner's spread of the extraction (rc_spread.tcl), as sign-off's timing does: the
# slow corner 12% more capacitance, the fast one 12% less.
source $::env(FLOW_DIR)/scripts/rc_spread.tcl
spread_estimates
set block [ord::get_db_block]

# Places a clock buffer at x y in um, with its input on net and its output on a new net named after it. The net
# takes a suffix, since a SPEF names a net's inner nodes as net:index, which the reader takes for a pin of an
# instance of the same name, and the net then keeps only part of its parasitics.
proc clock_buffer {name master net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $output
}

# Puts a buffer named prefix_N ahead of the first buffer of a chain, on the chain's input net, and returns the
# chain with it.
proc lengthen_chain {prefix chain x y} {
    set block [ord::get_db_block]
    set first [$block findInst [lindex $chain 0]]
    set name ${prefix}_[llength $chain]
    set output [clock_buffer $name sg13g2_buf_8 [[$first findITerm A] getNet] $x $y]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $output
    return [linsert $chain 0 $name]
}

# LANE CLOCK PINS
# Each lane's clock pin lies at the middle of its port edge, facing the spine. The H runs along the spine's
# middle, halfway between the north and south pins.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "demod_lane"} {
        continue
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    lappend lanes [list [$inst getName] $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $pin disconnect
}
set centre_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set bar_y [expr {([tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 3}]] + [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 3}]]) / 2.0}]

# ROOT
# The clock port enters over the channel between lanes 0 and 1, and its net runs down the channel to the root at
# the spine's centre. The root drives the H and the spine's delay chain.
set clk_net [$block findNet clk]
set root_net [clock_buffer clock_root sg13g2_buf_16 $clk_net $centre_x $bar_y]

# H
# The bar runs west and east from the root with a repeater every quarter of its length, and ends in a tap above
# each column of lanes. Each tap drives a leg buffer beside each of its two lane pins.
set h_start [clock_buffer clock_h_0 sg13g2_buf_8 $root_net $centre_x $bar_y]
foreach side {west east} {
    set column [lmap lane $lanes {
        if {($side eq "west") != ([lindex $lane 2] < $centre_x)} continue
        set lane
    }]
    set tap_x [lindex $column 0 2]
    set net $h_start
    for {set index 1} {$index <= 4} {incr index} {
        set x [expr {$centre_x + ($tap_x - $centre_x) * $index / 4.0}]
        set net [clock_buffer clock_h_${side}_$index sg13g2_buf_8 $net $x $bar_y]
    }
    foreach lane $column {
        lassign $lane name pin x y
        set leg_y [expr {$y > $bar_y ? $y - 6.0 : $y + 6.0}]
        set leg [clock_buffer clock_leg_$name sg13g2_buf_8 $net $x $leg_y]
        $pin connect $leg
    }
}

# SPINE SINKS
# The registers move to the spine's tree and the context entries' clock gates to a tree of their own, each at
# the end of its delay chain, so that the gated registers are balanced apart from the others.
set spine_net [clock_buffer clock_spine_0 sg13g2_buf_8 $root_net $centre_x $bar_y]
set gate_net [clock_buffer clock_gates_0 sg13g2_buf_8 $root_net $centre_x $bar_y]
set gated {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clock_root"} {
        continue
    }
    $iterm disconnect
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        $iterm connect $gate_net
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    } else {
        $iterm connect $spine_net
    }
}

# PCLK ROOT
# The APB clock also enters over the channel. Its root sits in the spine below the channel's mouth.
set pclk_net [$block findNet pclk]
set spine_top [tcl::mathfunc::max {*}[lmap lane $lanes {if {[lindex $lane 3] < $bar_y} continue; lindex $lane 3}]]
set pclk_root [clock_buffer pclk_root sg13g2_buf_8 $pclk_net $centre_x [expr {$spine_top - 12.0}]]
foreach iterm [$pclk_net getITerms] {
    if {[[$iterm getInst] getName] ne "pclk_root"} {
        $iterm disconnect
        $iterm connect $pclk_root
    }
}

# CLOCK TREES
# The tree builder works below the H alone: on the spine's net, on the gates' net, on each gate's own net and on
# pclk. The kit's fanout limit of 8 binds the clock nets too, so a leaf drives eight registers at most. The trees
# take no non-default rule: global routing dropped it under congestion, and incremental routing during repair
# then lost count of the tracks (GRT-0229). The builder's buffers are then sized from their loads, as in the lane.
set_dont_use $kit(dont_use,cts)
clock_tree_synthesis -clk_nets [join [concat [$spine_net getName] [$gate_net getName] $gated [$pclk_root getName]]] \
    -buf_list $kit(clock_cells) -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_2 -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -repair_clock_nets -dont_use_dummy_load -apply_ndr none
source $::env(FLOW_DIR)/scripts/clock_sizing.tcl
size_clock_tree clk clkbuf_* 0.16 0.20
size_clock_tree pclk clkbuf_* 0.16 0.20
set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# BALANCE
# The top's registers must see the clock when the lanes' registers do, at the lane pin plus the insertion that
# the lane's view gives. The plain and the gated registers are each brought there by their own chain, a buffer
# at a time, to within half a buffer. Where both stand late, the H's chain grows instead.
set insertion [lane_insertion]
set gated_pins [gated_register_pins]
proc balance_offsets {} {
    global insertion gated_pins
    lassign [register_means slow $gated_pins] plain gated
    set lanes [lmap pin [lane_clock_pins] {clock_arrival_at [lindex $pin 1] slow}]
    set target [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes] + [dict get $insertion slow]}]
    return [list [expr {$plain - $target}] [expr {$gated - $target}]]
}
set chains [dict create spine {clock_spine_0} gates {clock_gates_0} h {clock_h_0}]
set steps [dict create spine 0.1 gates 0.1 h 0.1]
lassign [balance_offsets] plain gates
puts [format "cts: plain registers %+.3f ns and gated registers %+.3f ns from the lanes' registers, insertion %.3f ns" \
    $plain $gates [dict get $insertion slow]]
for {set count 0} {$count < 60} {incr count} {
    set grown {}
    if {$plain < -[dict get $steps spine] / 2} {
        lappend grown spine
    }
    if {$gates < -[dict get $steps gates] / 2} {
        lappend grown gates
    }
    if {$plain > [dict get $steps h] / 2 && $gates > [dict get $steps h] / 2} {
        lappend grown h
    }
    if {![llength $grown]} {
        break
    }
    foreach chain $grown {
        dict set chains $chain [lengthen_chain clock_$chain [dict get $chains $chain] $centre_x $bar_y]
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [list $plain $gates] previous_plain previous_gates
    lassign [balance_offsets] plain gates
    foreach chain $grown {
        set change [expr {$chain eq "gates" ? $previous_gates - $gates : $previous_plain - $plain}]
        dict set steps $chain [expr {max(0.02, abs($change))}]
    }
    puts [format "cts: chains spine %d, gates %d, H %d, plain %+.3f ns, gated %+.3f ns" [llength [dict get $chains spine]] \
        [llength [dict get $chains gates]] [llength [dict get $chains h]] $plain $gates]
}
check_placement -verbose
report_lane_clocks 8_cts_tree

# CONSTRAINTS AFTER THE TREE
# With the tree built, the constraints count the port budgets from the registers' mean clock arrival.
set clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage 8_cts_built
report_mission_setup 8_cts_built

# TIMING REPAIR
# Setup and hold are repaired in the two sign-off modes, so that the shift paths get their delay cells while the
# shift enable and test mode stay off the 7.51 ns paths. The top's ports and lane pins lie up to 4 mm apart,
# so every wire over 600 um gets its buffers, and setup repair then leaves buffering out, as at placement: given
# it here, it strung fifteen buffers on the in-flight flags' side path.
set_dont_use $kit(dont_use,place)
with_scan_controls_free {
    repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20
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
report_mission_setup 8_cts
report_lane_clocks 8_cts
write_db $stage_dir/8_cts.odb
