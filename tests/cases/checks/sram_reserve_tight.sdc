source flow/constraints/porgy_func.sdc

# 400 ps of setup uncertainty beyond the specification's, which no macro path can absorb
set_clock_uncertainty -setup 425 [get_clocks clk]
