# STAGE SETUP MARGINS
# The worst setup slack at the slow corner, with the 5% derate and the RC spread in, that each stage must show for
# the extracted slack to meet. Each stage's repair aims at its margin, and synthesis gives ABC the period less its
# margin. The derate and the corners already carry local and global variation, so a margin holds only what the
# stage's estimate still lacks against the final extraction: the wires, the clock tree before it exists, and the
# buffer trees of the nets that synthesis timing holds ideal. Each figure is the larger of the stage's WNS less the
# extracted WNS and the 90th percentile of the same difference per endpoint, over the 500 worst extracted
# endpoints, rounded up to 10 ps and never below zero. Each level's figures come from its own routed run on the
# fitted RC table (make derive-margins-LEVEL; record "Stage margins" in runs/timing_checks.rst).
set stage_margins(demod_lane) {
    synth 2.74
    place 0.28
    cts 0.23
    groute 0.00
}
set stage_margins(demod) {
    synth 3.42
    place 0.87
    cts 0.42
    groute 0.31
}

proc stage_margin {design stage} {
    global stage_margins
    if {![info exists stage_margins($design)] || ![dict exists $stage_margins($design) $stage]} {
        error "stage margins: no margin for $design $stage"
    }
    return [dict get $stage_margins($design) $stage]
}
