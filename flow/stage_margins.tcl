# STAGE MARGINS
# A stage's margin is its WNS less the extracted WNS of the level's routed run, rounded up to 10 ps, and never
# below zero, so that every stage closes on its own estimate. The stage meets it when its WNS is at least the
# margin. Only the stage-margins check reads this file.
# Margins from the clean make signoff of d32490a (release 1.1), the lane at eight threads and the top at six
# (record "Stage margins" in doc/flow.rst). They are frozen: later runs are judged against them, and a run is never
# used to derive the margins that judge it.
set stage_margins(demod_lane) {
    synth 0.52
    place 0.09
    cts 0.00
    groute 0.00
}
set stage_margins(demod) {
    synth 2.11
    place 0.67
    cts 0.25
    groute 0.00
}
