# STAGE SETUP MARGINS
# The worst setup slack at the slow corner that each stage must show for the extracted slack to meet. Each figure is
# the larger of two offsets between the stage's estimate and extraction, the stage's WNS less the extracted WNS and
# the 90th percentile of the same difference per endpoint over the 500 worst extracted endpoints that the stage has.
# It is rounded up to 10 ps and never set below zero, though global route came out 0.19 ns pessimistic on average.
# The figures come from the lane on its outline sized for 52% (record "Back end of the lane"): its synthesis netlist
# without wires, its placement, tree and global route databases with the fitted wire model, and its final database
# with the OpenRCX SPEF, where setup met by 0.051 ns. The figures are the output of
# `correlation.py margins` on the slack files of `make check-stage-margins`. The top takes the lane's figures until
# a routed top has been correlated in the same way.
set stage_margins(demod_lane) {
    synth 2.01
    place 0.31
    cts 0.09
    groute 0.00
}
set stage_margins(demod) $stage_margins(demod_lane)
