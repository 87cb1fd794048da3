# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs take 10% each way and their setup times 10% more.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# DRIVERS AND LOADS
# Every port meets a register of the neighbouring block through a mid-size LVT buffer, about a flop's
# D input and 20 um of wire away.
set port_driver BUFx4_ASAP7_75t_L
set port_load 3.0
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set fabric_delay [expr { 0.65 * $period }]
set stream_delay [expr { 0.40 * $period }]

# FABRIC READ MASTER
set_input_delay {*}$outside -max $fabric_delay [get_ports {mem_arready mem_rvalid mem_rdata[*] mem_rresp[*] mem_rlast}]
set_input_delay {*}$outside -min 0 [get_ports {mem_arready mem_rvalid mem_rdata[*] mem_rresp[*] mem_rlast}]
set_output_delay {*}$outside -max $fabric_delay [get_ports {mem_arvalid mem_araddr[*] mem_arlen[*] mem_rready}]
set_output_delay {*}$outside -min 0 [get_ports {mem_arvalid mem_araddr[*] mem_arlen[*] mem_rready}]

# SOURCE STREAM
set_input_delay {*}$outside -max $stream_delay [get_ports {src_tvalid src_tdata[*] src_tuser[*] src_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {src_tvalid src_tdata[*] src_tuser[*] src_tlast}]
set_output_delay {*}$outside -max $stream_delay [get_ports src_tready]
set_output_delay {*}$outside -min 0 [get_ports src_tready]

# CORRECTED STREAM
set_input_delay {*}$outside -max $stream_delay [get_ports cor_tready]
set_input_delay {*}$outside -min 0 [get_ports cor_tready]
set_output_delay {*}$outside -max $stream_delay [get_ports {cor_tvalid cor_tdata[*] cor_tuser[*] cor_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {cor_tvalid cor_tdata[*] cor_tuser[*] cor_tlast}]

# TEST
# The tester side of the scan ports takes the stream budget.
set_input_delay {*}$outside -max $stream_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $stream_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and enters only the reset synchronizer. It takes a zero input delay so that its
# path counts as constrained, and the bound below replaces the clock's.
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous to clk, so its wire to the synchronizer is bounded to one period instead.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# rst_n is asynchronous to clk, so it has no hold relation to it.
set_false_path -hold -from [get_ports rst_n]
