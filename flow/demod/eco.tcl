source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
source $::env(FLOW_DIR)/demod/reports.tcl
set clock_tree_built 1
# One round of the stage (flow/scripts/eco_rounds.tcl): the input database, the output and the result file come
# from it.
set round $::env(ECO_ROUND)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
open_stage $eco_in $signoff_modes
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# EXTRACTION
# Extraction runs in a session of its own on the written database, since it drops the router's patches from the
# database it works on. Each corner reads the kit's nominal wires at its spread (rc_spread.tcl): on the first
# routed top the slow corner's 12% more capacitance turned +0.012 ns into -0.286 ns at sign-off, on a context
# gate's enable.
# The nets that repair touches are estimated from their global route at the same spread until they are routed
# again; without that source a resized net lost its parasitics and timed as a bare pin (runs/lane_backend.rst).
source $::env(FLOW_DIR)/scripts/rc_spread.tcl
spread_estimates
estimate_parasitics -global_routing
proc extract_routed {odb spef} {
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit $::env(FLOW_DIR)/scripts/extract.tcl \
        > [file rootname $spef].extract.log 2>@1
    foreach corner {slow fast} {
        set spread [spread_spef $spef $corner [file rootname $spef].$corner.spef]
        foreach mode $::stage_modes {
            read_spef -corner [mode_scene $mode $corner] $spread
        }
    }
}
extract_routed $eco_in [file rootname $eco_in].spef
set before_name [expr {$round == 1 ? "11_eco_before" : "11_eco_r[expr {$round - 1}]"}]
report_stage $before_name
report_mission_setup $before_name

# PORT HOLD
# With the lanes' registers in view, the flat link finds the mean clock arrival, and so the inputs' reference, earlier
# at the fast corner than the top alone does: 0.13 ns on the ungated lanes, when s_axis_tlast missed hold there by
# 10 ps, and 0.20 ns on the gated lanes of 0a28e3d (flat -0.002 ns against the top's own +0.202 ns on that input).
# The clk inputs are judged and repaired for hold as if they changed 0.25 ns before the top's own reference, as at
# global route.
set clk_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast m_axis_tready}]
in_modes {
    set_input_delay {*}[at_mean_arrival clk] -min -0.25 $clk_inputs
}

set setup_worst [mode_worst func max]
set hold_worst [tcl::mathfunc::min {*}[lmap mode $stage_modes {mode_worst $mode min}]]
set figures [format "setup %.3f hold %.3f" $setup_worst $hold_worst]
puts [format "eco: extracted mission setup %.3f ns, hold %.3f ns in both modes" $setup_worst $hold_worst]
if {$setup_worst >= 0.0 && $hold_worst >= 0.0} {
    puts "eco: nothing to repair"
    in_modes {
        set_input_delay {*}[at_mean_arrival clk] -min 0.0 $clk_inputs
    }
    report_stage 11_eco
    report_mission_setup 11_eco
    set handle [open $::env(ECO_RESULT) w]
    puts $handle "clean $figures"
    close $handle
    exit
}
if {$::env(ECO_LAST)} {
    error "eco: the extraction still shows $figures after [expr {$round - 1}] rounds of repair"
}

# INSTANCES BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Hold first with delay cells and a small margin, then setup by sizing, swapping and a buffer beside a weak
# driver. The kit has its and-or-invert cells in one size only, and on the first routed top one o21ai_1 drove a
# context entry's clock gate enable over 0.12 pF (1.85 ns of slew), which sizing alone could not mend. A buffer
# beside the driver adds no long new wire to the routed spine.
global_route -start_incremental
set_dont_use $kit(dont_use,hold)
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
in_modes {
    set_input_delay {*}[at_mean_arrival clk] -min 0.0 $clk_inputs
}
set_dont_use $kit(dont_use,place)
# A routed net whose slew passes 1.5 ns at the slow corner, 60% of the Liberty limit, is a weak driver on a long
# wire, such as the o21ai_1 above: a buffer beside the driver mends it where setup repair's own buffering gave up
# (RSZ-0075). repair_design can't serve here, since it rebuilds every net's tree from global routes that this
# session holds only in part (RSZ-0074).
set_max_transition 1.5 [current_design]
with_output_to_variable slews {
    report_check_types -scenes $corners -max_slew -violators -digits 3
}
set_max_transition 100 [current_design]
set weak [dict create]
set listed 0
foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "eco: slew report names $name, which the timer can't find"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_property [get_cells -of_objects $driver] ref_name]
            if {[string match sg13g2_* $cell] && ![regexp {^sg13g2_buf_(4|8|16)$} $cell]} {
                dict set weak [get_full_name $net] [list $net [get_cells -of_objects $driver]]
            }
        }
    }
}
set count 0
dict for {name found} $weak {
    lassign $found net cell
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_weak_r${round}_$count -net_name eco_weak_net_r${round}_$count
    incr count
}
puts "eco: $listed pins over 1.5 ns of slew, $count weak drivers buffered"
# The margin of 0.1 ns covers the repair's own estimate: on the first routed top it read +0.033 ns at a margin of
# 0.02 ns where the new extraction then read -0.017 ns.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup,swap,buffer"
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires, so that the router joins it again.
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -output_drc $reports/11_eco.drc.rpt -droute_end_iter 64 -verbose 1
# Three rounds took the top's breaks from 10 to 1, and the last (an input's hold buffer at a ratio of 423) reached
# the GDS. Repair goes on for up to six rounds, and the stage fails on a break that is left.
unset_dont_use sg13g2_antennanp
for {set round 0} {$round < 6 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/11_eco.drc.rpt -droute_end_iter 64 -verbose 1
}
if {[check_antennas -report_file $reports/11_eco.antennas] > 0} {
    error "eco: antenna rules are still broken after $round rounds ($reports/11_eco.antennas)"
}
global_connect
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}
puts "eco: [detailed_route_num_drvs] violations left"

# The next round extracts this database and judges it.
write_db $eco_out
set handle [open $::env(ECO_RESULT) w]
puts $handle "repaired $figures"
close $handle
