# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_2048x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x16_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set macro_lefs [lmap master $macro_masters { string cat $sram_dir/lef/$master.lef }]

# the SRAM views name their fast corner at -55 C, the cells at -40 C
set corners {
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   macros typ_1p20V_25C}
  fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}

proc liberty_files {corner} {
  global corners platform_dir sram_dir macro_masters
  set views [dict get $corners $corner]
  set files [list $platform_dir/lib/sg13g2_stdcell_[dict get $views cells].lib]
  foreach master $macro_masters {
    lappend files $sram_dir/lib/${master}_[dict get $views macros].lib
  }
  return $files
}

# synthesis
set synth_keep_modules {clock_gate sync_2ff reset_sync}
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set synth_abc_period_ps 11428
set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}
set buffer_cell {sg13g2_buf_1 A X}
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
set tie_masters {sg13g2_tiehi sg13g2_tielo}

# floorplan
set site CoreSite
set utilization_target 0.52
# aspect of the first outline, 3400 by 2406 um
set outline_aspect [expr {3400.0 / 2406.0}]
set notch_width_share 0.40
set notch_height_share 0.45
set outline_grid_x 4.8
set outline_grid_y 4.2
set core_margin_x 4.8
set core_margin_y 3.78
set output_edge_min 620
# outline in um, frozen at RTL freeze; when empty it follows synthesis
set frozen_outline {3499.2 2478.0}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
# Metal1 holds the cell pins and rails, so signal routing starts on Metal2
set signal_layers {Metal2 Metal3 Metal4 Metal5}

# macros and pins
set macro_halo 20.0
# registers wired to a macro pin sit in this many rows beside its pin edge
set pin_edge_rows 6
set bank_gap 200.0
set survivor_channel 120.0
set survivor_east_margin 160.0
set output_strip 180.0
set output_channel 120.0
set pin_layer_north_south Metal2
set pin_layer_east_west Metal3
set pin_pitch 4.8
set pin_length 2.0
set pin_corner_margin 30.0
set pins_notch_south {sb_data* sb_valid sb_cif_start sb_cu_index*}
set pins_notch_west {clk_demod demod_rst_n}
set pins_south {msc_* ts_*}
set pins_west {scan_in* scan_en test_mode fec_rst_n clk_fec ring_clk ring_rst_n ring_in ring_strobe ring_out scan_out*}

# power grid
set rail_width 0.44
set strap_top1_width 2.2
set strap_top1_pitch 75.6
set strap_top1_offset 13.6
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# placement
set place_density 0.60
set repair_dont_use {sg13g2_buf_1 sg13g2_dlygate*}
set repair_margin 10
# longer nets get buffers whatever their estimated load, since the estimate can miss by half on long routes
set repair_max_wire_length 500

# scan chains, by clock in the order of their ports: scan_in[0] to [7] on clk_fec, [8] on clk_demod, [9] on ring_clk
set scan_chains {clk_fec 8; clk_demod 1; ring_clk 1}
set scan_enable_port scan_en
set scan_sequential_masters {sg13g2_*df* sg13g2_dlh* sg13g2_dll*}
set scan_flop_masters {sg13g2_sdfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfbbp_*}
set scan_clock_buffers {sg13g2_buf_* sg13g2_dlygate*}
set scan_clock_gates {sg13g2_slgcp_*}
set scan_data_inverters {sg13g2_inv_*}
# first stages of sync_2ff and reset_sync, as the flattened netlist names them
set scan_sync_first_stage {\.meta(\\?\[[0-9]+\\?\])?_reg$}
set scan_column_width 40.0
# a flop fed from another clock stays ahead of the flop it feeds when that one is this near, in um
set scan_pair_reach 50.0

# clock tree: IHP's Liberty limits every output to a fanout of 8, the tree's too
set buffer_port_cell {sg13g2_buf_2}
set scan_out_ports scan_out*
# the builder's cells, which the sizing after it takes down to each net's load
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_split_buffer sg13g2_buf_16
set cts_sink_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300
# widest leaf in um, corner to corner on either axis
set cts_leaf_span 100
# farthest a leaf buffer may stand from the centre of its registers, in um
set cts_leaf_reach 100
# Tree cell sizes: each tree buffer takes the smallest of these cells that keeps its net within the design slew at
# the slow corner, less the aging derate (ns). The rule is derived in the implementation document.
set cts_size_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_design_slew {leaf 0.2 trunk 0.15 tap 0.3}
# A leaf buffer's input is a held trunk with a doubled keep-out. The output pin of sg13g2_buf_2 lies 0.52 um from
# its input and the router could not reach it, so cells that drive a leaf net start at sg13g2_buf_4, whose output
# can be reached 1.7 um from its input.
set cts_smallest_cell {leaf sg13g2_buf_4 trunk sg13g2_buf_2 dummy sg13g2_buf_2}
# as the SDC's late cell derate
set aging_derate 1.06
# Tree balance after the sizing: a branch whose registers all arrive more than the window ahead of its clock's latest
# register gets stages of the balance cell ahead of its root, the first pass counting each stage at the stage delay
# (ns), which is above what the cell gives so that the pass falls short rather than over. The window is derived in
# the implementation document.
set cts_balance_cell sg13g2_buf_2
set cts_balance_stage_delay 0.15
set cts_balance_window 0.35
# most of the builder's delay stages dropped from late branches, for each clock
set cts_balance_drops 8

# loads of the derivation in flow/tree_sizing.py: leaf wire at the 99th percentile of run 016, extracted wire
# capacitance of trunks and leaves at the slow corner in run 016 (pF/um)
set cts_register_clock_pin {sg13g2_sdfrbpq_1 CLK}
set cts_leaf_wire 240
set cts_trunk_fanout 8
set cts_root_wire 300
set cts_trunk_wire_capacitance 1.2e-4
set cts_leaf_wire_capacitance 1.72e-4
set sram_clock_pin_capacitance 0.0038
set clock_gate_cell sg13g2_slgcp_1

# SRAM inputs need up to 1.0 ns of hold at the slow corner, so their clock pins are tapped this far ahead of their registers
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_lead 0.8
set sram_tap_buffer sg13g2_buf_4
set sram_tap_stage_delay 0.3
set sram_tap_stage_length 400
set sram_tap_stages_max 8
set sram_tap_tries 5
# ns of arrival error that 100 um more of tap wire is worth
set sram_tap_penalty 0.02
set sram_tap_tolerance 0.08
set clock_trunk_rule clock_trunk
# A trunk may use Metal2 and Metal3 this far from each of its pins (a stacked via with minimum-area pads, and a
# jog of two Metal4 pitches); tree cells are spaced so that windows of different trunk nets never meet.
set clock_trunk_pin_reach 1.68
# closed strip between two overlapping windows of one trunk net, in um
set clock_trunk_window_gap 0.42
# farthest a tree cell is moved to find room, in um
set clock_tree_cell_search 40
set clock_trunk_layers {Metal4 Metal5}
# Width and spacing are doubled on every layer that a trunk wire can take, so that only pin stubs stay at the default width.
set clock_trunk_rule_layers {Metal2 Metal3 Metal4 Metal5}

# timing repair after the tree, slow corner for setup and both corners for hold
set timing_dont_use {sg13g2_buf_1}
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set setup_margin 0.05
set hold_margin 0.05

# routing: the adjustments hold for global routing alone, and crowding Metal2 slows the detailed router
set groute_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set groute_iterations 100
set groute_repair_margin 30
# Repair after global routing takes Metal4 and Metal5 at Metal3's capacitance in pF/um. The detailed router moved
# long nets off Metal5, and their extracted load came out twice the estimate.
set groute_repair_capacitance {Metal4 1.83e-4 Metal5 1.83e-4}
set antenna_cell {sg13g2_antennanp A}
set antenna_iterations 5
set antenna_margin 30
set antenna_rounds 3
set route_threads 8
set route_iterations 64

# final: fill, and extraction by the kit's rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_spread {slow 1.12 fast 0.88}

# overrides for a trial or a fault case
foreach extra [expr {[info exists ::env(SETTINGS_EXTRA)] ? $::env(SETTINGS_EXTRA) : ""}] {
  source $extra
}
