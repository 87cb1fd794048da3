# CLOCK
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode selects the functional side of every SRAM's BIST mux. QN of a select register is its
# value inverted, so 1 here stands for bist_select_q at 0.
set_case_analysis 1 [get_pins *bist_select_q*/QN]

source flow/constraints/porgy_common.sdc
