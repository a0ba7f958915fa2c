create_clock -name clk_fec -period 11.428 [get_ports clk_fec]
set_propagated_clock [all_clocks]
set_input_delay 4.6 -clock clk_fec [get_ports data]
set_input_delay 4.6 -clock clk_fec [get_ports sb_valid]
