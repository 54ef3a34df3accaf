# STAGE TARGETS
# Every stage is timed at the slow corner with the 5% derate and the RC spread in. The derate and the corners carry
# local and global variation, so neither figure holds variation a second time: each holds what the stage's estimate
# still lacks against the final extraction (the wires, the clock tree before it exists, and the buffer trees of the
# nets that synthesis timing holds ideal). ABC and each stage's repair aim at the target, which covers the 90th
# percentile of that loss over the 500 worst extracted endpoints and is never below zero, since the endpoints that
# bind after routing are seldom the stage's own worst. The margins that the stages must meet are in
# stage_margins.tcl (make derive-margins-LEVEL; doc/flow.rst).
# Targets from build B, the clean make signoff of 96f0cf7. The lane's global route aims at 0.02 ns, not its derived
# 0.00: repair there stops a few ps short of the margin it is given, and with a target of 0.00 the stage ended at
# -0.003 ns on the clean make signoff of 0a28e3d, under its stage margin of 0.00 ns.
set stage_targets(demod_lane) {
    synth 2.74
    place 0.28
    cts 0.23
    groute 0.02
}
set stage_targets(demod) {
    synth 3.42
    place 0.87
    cts 0.42
    groute 0.31
}

proc stage_target {design stage} {
    global stage_targets
    if {![info exists stage_targets($design)] || ![dict exists $stage_targets($design) $stage]} {
        error "stage targets: no target for $design $stage"
    }
    return [dict get $stage_targets($design) $stage]
}
