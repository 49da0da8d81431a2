# The functional constraints with every cell of u_part0 40% slower, early and late, which moves its
# registers' clock arrival far from the mean, so that the port skew check must fail.
source constraints/pnc_top.sdc
set_timing_derate -early 1.4 -cell_delay [get_cells u_part0/*]
set_timing_derate -late 1.4 -cell_delay [get_cells u_part0/*]
