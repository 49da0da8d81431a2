# The functional constraints with 400 ps of setup uncertainty on clk, which the routed block cannot meet,
# so that the flat timing check must fail.
source constraints/pnc_top.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
