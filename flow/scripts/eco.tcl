source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/reports.tcl
set clock_tree_built 1
# One round of the stage (eco_rounds.tcl): the input database, the output and the result file come from it.
set round $::env(ECO_ROUND)
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
open_stage $eco_in $signoff_modes
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# EXTRACTION
# Extraction runs in a session of its own on the written database, since it drops the router's patches from the
# database it works on. Each corner reads the kit's nominal wires at its spread (rc_spread.tcl), and the nets that
# repair touches are estimated from their global route at the same spread until they are routed again. The global
# route is set as the estimate's source before the SPEF is read: with the SPEF alone, a net whose pins repair resized
# or swapped lost its parasitics and timed as a bare pin, and the stage's own figure read 0.38 ns better than the
# extraction after routing; with the source set, the two agreed to 21 ps (runs/lane_backend.rst).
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
report_stage [expr {$round == 1 ? "11_eco_before" : "11_eco_r[expr {$round - 1}]"}]

# OVERLOADED PINS
# Detailed routing can take a net past a pin's capacitance limit that global route kept it under: a table SRAM's
# data output came to 72 fF against its 64 fF. Each such pin gets a buffer beside it below.
with_output_to_variable capacitance {
    report_check_types -max_capacitance -violators -digits 3
}
set overloaded {}
foreach line [split $capacitance "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "eco: capacitance report names $name, which the timer can't find"
        }
        lappend overloaded $pin
    }
}

# SRAM OUTPUTS
# The kit's SRAMs allow 64 fF on every output. A table SRAM output that this stage left at 64.9 fF at the slow
# corner passed the stage's own capacitance report and failed sign-off's electrical check at 64.7 fF. Each SRAM
# output's net is therefore read at the slow corner and buffered above 90% of the limit.
set sram_limit 57.6e-15
set slow_scene [sta::find_scene slow]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} {
            error "eco: the timer can't find [$iterm getName]"
        }
        if {[[get_nets -of_objects $pin] capacitance $slow_scene max] > $sram_limit && $pin ni $overloaded} {
            lappend overloaded $pin
        }
    }
}

set setup_worst [mode_worst func max]
set hold_worst [tcl::mathfunc::min {*}[lmap mode $stage_modes {mode_worst $mode min}]]
set figures [format "setup %.3f hold %.3f overloaded %d" $setup_worst $hold_worst [llength $overloaded]]
puts [format "eco: extracted mission setup %.3f ns, hold %.3f ns in both modes, %d pins over their capacitance" \
    $setup_worst $hold_worst [llength $overloaded]]
if {$setup_worst >= 0.0 && $hold_worst >= 0.0 && ![llength $overloaded]} {
    puts "eco: nothing to repair"
    report_stage 11_eco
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

# WEAK DRIVERS
# The kit has its and-or-invert cells in one size only, so sizing can't mend one that drives a long routed wire: an
# o21ai_1 over 0.075 pF (1.15 ns of slew) held the lane's last failing path. A buffer beside each driver of more than
# 0.6 ns of slew on a path below the repair margin takes the wire over. The drivers are read first from the
# extraction, whose slews are the routed ones: a net that a repair touches is timed on its global route estimate,
# which can miss the router's detour, so sizing around a weak driver on the estimate does not hold once the net is
# routed again. The search runs again after sizing, on the estimates. The overloaded pins get the same buffer. Each
# buffer is placed at its driver's pin, since an SRAM's origin lies far from it.
set weak_count 0
proc buffer_weak_drivers {pins} {
    global corners round weak_count
    set weak [dict create]
    foreach pin $pins {
        dict set weak [get_full_name $pin] [list [get_nets -of_objects $pin] $pin]
    }
    foreach path_end [find_timing_paths -scenes $corners -path_delay max -slack_max 0.15 -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.6} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_buf_(4|8|16)$} [get_property $cell ref_name]]} {
                continue
            }
            dict set weak [get_full_name $pin] [list [get_nets -of_objects $pin] $pin]
        }
    }
    dict for {name found} $weak {
        lassign $found net pin
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
        insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_weak_r${round}_$weak_count -net_name eco_weak_net_r${round}_$weak_count
        incr weak_count
    }
    puts "eco: [dict size $weak] weak drivers buffered"
    return [dict size $weak]
}

# REPAIR
# Weak drivers and overloaded pins first, then hold with delay cells and a small margin, then setup by sizing and
# swapping alone, since the buffer move stops on the routed lane (RSZ-0074, a global route tree that reaches one of
# two pins). The touched nets lose their extracted wires and are timed on the global route's estimate until they
# are routed again. At a margin of zero, before the estimate's source was set, the lane's butterfly adder came back
# from routing 0.245 ns short of what the repair had reached; setup repair keeps 0.15 ns in hand for the detours
# that routing adds.
global_route -start_incremental
# insert_buffer legalises each new buffer with the detailed placer, which crashed (a floating-point exception in
# pointOffMacro) when no placement had run in the session yet. A legalisation of the routed placement, at the
# padding that placed it, sets the placer up; a cell that it moves counts as touched below.
set_placement_padding -global -left 1 -right 1
detailed_placement
buffer_weak_drivers $overloaded
set_dont_use $kit(dont_use,hold)
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
set_dont_use $kit(dont_use,place)
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -sequence "sizeup,swap"
if {[buffer_weak_drivers {}] > 0} {
    repair_timing -setup -setup_margin 0.15 -repair_tns 100 -sequence "sizeup,swap"
}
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
unset_dont_use sg13g2_antennanp
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/11_eco.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/11_eco.antennas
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
