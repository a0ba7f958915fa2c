# clocks
create_clock -name clk_fec -period 11.428 [get_ports clk_fec]
create_clock -name clk_demod -period 15.258 [get_ports clk_demod]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.343 [get_clocks clk_fec]
set_clock_uncertainty -setup 0.458 [get_clocks clk_demod]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# end-of-life derates: 5% ocv, late cells times 1.06 aging
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mission mode holds the scan enable and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# clk_demod: soft-bit input
set demod_outside [at_mean_arrival clk_demod]
set_input_delay {*}$demod_outside -max 6.9 [get_ports {sb_data[*] sb_valid sb_cif_start sb_cu_index[*]}]
set_input_delay {*}$demod_outside -min 0.0 [get_ports {sb_data[*] sb_valid sb_cif_start sb_cu_index[*]}]

# clk_fec: audio and data bytes, transport stream
set fec_outside [at_mean_arrival clk_fec]
set_input_delay {*}$fec_outside -max 4.6 [get_ports msc_ready]
set_input_delay {*}$fec_outside -min 0.0 [get_ports msc_ready]
set_output_delay {*}$fec_outside -max 4.6 [get_ports {msc_data[*] msc_valid msc_tag[*] ts_data[*] ts_valid ts_start ts_error}]
set_output_delay {*}$fec_outside -min 0.0 [get_ports {msc_data[*] msc_valid msc_tag[*] ts_data[*] ts_valid ts_start ts_error}]

# ring_clk: register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in ring_strobe}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in ring_strobe}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# scan ports at 40% of their chain's clock: chains 0 to 7 on clk_fec, 8 on clk_demod, 9 on ring_clk
set_input_delay {*}$fec_outside -max 4.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$fec_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$fec_outside -max 4.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$fec_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$demod_outside -max 6.1 [get_ports {scan_in[8]}]
set_input_delay {*}$demod_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$demod_outside -max 6.1 [get_ports {scan_out[8]}]
set_output_delay {*}$demod_outside -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[9]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[9]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[9]}]

# resets: asynchronous assertion, released through each domain's own synchronizer
set_input_delay {*}$fec_outside 0.0 [get_ports fec_rst_n]
set_input_delay {*}$demod_outside 0.0 [get_ports demod_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]

# A reset port is asynchronous to every register it reaches, and the fifo pointers are cleared only while both resets are low.
# Its assertion is bounded by the shortest clk_fec period, so it reaches every register within one cycle of any domain.
set_max_delay -ignore_clock_latency 11.428 -from [get_ports {fec_rst_n demod_rst_n ring_rst_n}]
# The reset ports have no hold requirement, since release is synchronized inside.
set_false_path -hold -from [get_ports {fec_rst_n demod_rst_n ring_rst_n}]

# crossings between the asynchronous clocks
# Every crossing goes through a synchronizer or a held handshake, so only its delay is bounded, by the shorter period of the pair.
set_max_delay -ignore_clock_latency 11.428 -from [get_clocks clk_demod] -to [get_clocks clk_fec]
set_max_delay -ignore_clock_latency 11.428 -from [get_clocks clk_fec] -to [get_clocks clk_demod]
set_max_delay -ignore_clock_latency 11.428 -from [get_clocks ring_clk] -to [get_clocks clk_fec]
set_max_delay -ignore_clock_latency 11.428 -from [get_clocks clk_fec] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_demod] -to [get_clocks clk_fec]
set_false_path -hold -from [get_clocks clk_fec] -to [get_clocks clk_demod]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_fec]
set_false_path -hold -from [get_clocks clk_fec] -to [get_clocks ring_clk]
