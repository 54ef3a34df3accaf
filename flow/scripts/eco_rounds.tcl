# ECO ROUNDS
# The repair of extracted timing runs in rounds, one OpenROAD session each, on the level's round script
# (flow/<level>/eco.tcl, else flow/scripts/eco.tcl). A round extracts its input database and stops if the extraction
# shows no setup or hold violation and no overloaded pin; that database becomes 11_eco.odb. Otherwise it repairs,
# routes the touched nets again and writes the next round's input. Repair works on global route estimates of the
# touched nets, and routing can take them longer than estimated, so only a new extraction shows whether a round
# held. The stage fails if the extraction still shows a violation after the last round of repair, so that it
# never hands on a violation that its own extraction shows.
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set script $::env(FLOW_DIR)/$design/eco.tcl
if {![file exists $script]} {
    set script $::env(FLOW_DIR)/scripts/eco.tcl
}
set repair_rounds 4

foreach old [glob -nocomplain $stage_dir/11_eco_r*] {
    file delete -force $old
}
file delete -force $stage_dir/11_eco.odb

set eco_in $stage_dir/10_droute.odb
for {set round 1} {$round <= $repair_rounds + 1} {incr round} {
    set out $stage_dir/11_eco_r$round
    puts "eco: round $round on [file tail $eco_in]"
    flush stdout
    exec env ECO_ROUND=$round ECO_LAST=[expr {$round > $repair_rounds}] ECO_IN=$eco_in ECO_OUT=$out.odb \
        ECO_RESULT=$out.result openroad -no_init -exit $script >@ stdout 2>@ stdout
    if {![file exists $out.result]} {
        error "eco: round $round wrote no result"
    }
    set handle [open $out.result]
    set result [string trim [read $handle]]
    close $handle
    puts "eco: round $round: $result"
    if {[lindex $result 0] eq "clean"} {
        file copy -force $eco_in $stage_dir/11_eco.odb
        puts "eco: [file tail $eco_in] is 11_eco.odb after [expr {$round - 1}] rounds of repair"
        exit
    }
    if {[lindex $result 0] ne "repaired" || ![file exists $out.odb]} {
        error "eco: round $round gave an unknown result: $result"
    }
    set eco_in $out.odb
}
error "eco: no round found the extraction clean"
