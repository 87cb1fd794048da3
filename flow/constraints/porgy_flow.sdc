# CLOCK
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The flow leaves scan_en and the BIST selects free, so one run repairs functional, memory test and
# shift paths together. Each sign-off mode then holds them by case analysis.
source flow/constraints/porgy_common.sdc
