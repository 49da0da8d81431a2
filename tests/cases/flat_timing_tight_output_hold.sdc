# The shift constraints with the outputs' hold counted 300 ps past the clock reference, which no output
# holds, so that the flat timing check must fail on the output hold figure.
source constraints/pnc_top_shift.sdc
set_output_delay {*}[at_mean_arrival clk] -min -300 [all_outputs]
