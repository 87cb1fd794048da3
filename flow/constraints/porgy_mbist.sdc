# CLOCK
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Memory test runs at speed with scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Memory test selects the BIST side of every SRAM's mux. QN of a select register is its value inverted,
# so 0 here stands for bist_select_q at 1.
set_case_analysis 0 [get_pins *bist_select_q*/QN]

source flow/constraints/porgy_common.sdc
