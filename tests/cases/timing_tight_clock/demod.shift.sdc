source flow/sdc/demod.shift.sdc

# TIGHTENED CLOCK
# The setup uncertainty of 27 ns leaves clk about 13 ns of its 40 ns shift period, which the scan paths of the lanes
# and the top's ports do not meet.
set_clock_uncertainty -setup 27.0 [get_clocks clk]
