# STAGE SETUP MARGINS
# The worst setup slack at the slow corner that each stage must show for the extracted slack to meet. Each figure is
# the larger of two offsets between the stage's estimate and extraction, the stage's WNS less the extracted WNS and
# the 90th percentile of the same difference per endpoint over the 500 worst extracted endpoints that the stage has.
# It is rounded up to 10 ps and never set below zero, though global route came out 0.27 ns pessimistic.
# The figures come from the second floorplan of the record "Back end of the lane": its synthesis netlist without
# wires, its placement, tree and global route databases timed again with the fitted wire model, and its final
# database with the OpenRCX SPEF, where setup missed by 3.373 ns. The top takes the lane's figures until a routed top
# has been correlated in the same way.
set stage_margins(demod_lane) {
    synth 4.24
    place 1.64
    cts 1.44
    groute 0.00
}
set stage_margins(demod) $stage_margins(demod_lane)
