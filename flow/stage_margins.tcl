# STAGE MARGINS
# A stage's margin is its WNS less the extracted WNS of the level's routed run, rounded up to 10 ps, and is negative
# where the stage's estimate is pessimistic. The stage meets it when its WNS is at least the margin. Only the
# stage-margins check reads this file, so that new margins remake no stage.
# Margins from the clone's build of 1b48e8b (its build folder started empty at 4c89d0a), the lane at eight threads
# and the top at six (record "Stage margins" in doc/flow.rst).
set stage_margins(demod_lane) {
    synth 1.09
    place -0.06
    cts -0.09
    groute -0.16
}
set stage_margins(demod) {
    synth 1.95
    place 0.17
    cts -0.40
    groute 0.19
}
