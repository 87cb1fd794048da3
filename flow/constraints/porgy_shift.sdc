# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode passes scan data through every chain and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/porgy_common.sdc
