# STAGE SETUP MARGINS
# The worst setup slack at the slow corner, with the 5% derate and the RC spread in, that each stage must show for
# the extracted slack to meet. Each stage's repair aims at its margin, and synthesis gives ABC the period less its
# margin. Provisional figures for the first run on the fitted RC table; they are derived again from that run.
set stage_margins(demod_lane) {
    synth 0.80
    place 0.20
    cts 0.10
    groute 0.05
}
set stage_margins(demod) {
    synth 0.80
    place 0.20
    cts 0.10
    groute 0.05
}

proc stage_margin {design stage} {
    global stage_margins
    if {![info exists stage_margins($design)] || ![dict exists $stage_margins($design) $stage]} {
        error "stage margins: no margin for $design $stage"
    }
    return [dict get $stage_margins($design) $stage]
}
