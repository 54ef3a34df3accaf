# STAGE MARGINS
# A stage's margin is its WNS less the extracted WNS of the level's routed run, rounded up to 10 ps, and is negative
# where the stage's estimate is pessimistic. The stage meets it when its WNS is at least the margin. Only the
# stage-margins check reads this file, so that new margins remake no stage.
# Margins from the runs of 02aff90, the lane at eight threads and the top at six (record "Stage margins" in
# runs/timing_checks.rst).
set stage_margins(demod_lane) {
    synth 1.13
    place -0.02
    cts -0.05
    groute -0.12
}
set stage_margins(demod) {
    synth 2.15
    place 0.29
    cts 0.22
    groute 0.07
}
