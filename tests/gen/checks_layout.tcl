# run: CHECKS_LAYOUT_VARIANT=good|bad CHECKS_LAYOUT_OUT=FOLDER openroad -no_init -exit tests/gen/checks_layout.tcl
# The bad variant clocks every register, the gate and the SRAM from one sg13g2_buf_1 with no
# non-default rule, and sits at 30% over the L. tests/cases/checks/checks_block_bad.def is its DEF.
# Its clock also runs through a chain of three trunk nets on the double-width rule to one more
# register. Their wires are drawn after routing with a 24 um run each: Metal3 at default width,
# Metal3 at double width and Metal4 at default width.

set variant $::env(CHECKS_LAYOUT_VARIANT)
set out $::env(CHECKS_LAYOUT_OUT)
set here [file dirname [file normalize [info script]]]
set cases [file normalize $here/../cases/checks]
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_256x16_c2_bm_bist
set lanes 8
set depth 8

# netlist
set clock [expr {$variant eq "bad" ? "clock_root" : "clk_fec"}]
set netlist [open $out/checks_block.v w]
puts $netlist "module checks_block (clk_fec, fec_rst_n, enable, d, q);"
puts $netlist "  input clk_fec, fec_rst_n, enable;"
puts $netlist "  input \[[expr {$lanes - 1}]:0\] d;"
puts $netlist "  output \[[expr {$lanes - 1}]:0\] q;"
puts $netlist "  wire low, gated;"
if {$variant eq "bad"} {
  puts $netlist "  wire clock_root;"
  puts $netlist "  sg13g2_buf_1 u_clock_root (.A(clk_fec), .X(clock_root));"
}
puts $netlist "  sg13g2_tielo u_tie_low (.L_LO(low));"
puts $netlist "  sg13g2_slgcp_1 u_gate (.CLK($clock), .GATE(enable), .SCE(low), .GCLK(gated));"
puts $netlist "  $sram u_sram (.A_CLK($clock), .B_CLK(gated));"
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_clock [expr {$lane < $lanes / 2 ? $clock : "gated"}]
  set previous "d\[$lane\]"
  for {set stage 0} {$stage < $depth} {incr stage} {
    set next [expr {$stage == $depth - 1 ? "q\[$lane\]" : "s_${lane}_$stage"}]
    if {$stage < $depth - 1} {
      puts $netlist "  wire $next;"
    }
    puts $netlist "  sg13g2_dfrbp_1 u_reg_${lane}_$stage (.CLK($lane_clock), .D($previous), .RESET_B(fec_rst_n), .Q($next));"
    set previous $next
  }
}
puts $netlist "endmodule"
close $netlist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram}_typ_1p20V_25C.lib
read_verilog $out/checks_block.v
link_design checks_block
read_sdc $cases/checks_block_func.sdc
source $platform/setRC.tcl

# outline: an L with its north-east notch, sized for the variant's utilization
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {$variant eq "bad" ? 0.30 : 0.52}]
set l_share [expr {1.0 - 0.40 * 0.45}]
set die_area [expr {$cell_area / $utilization / $l_share}]
set width [expr {round(sqrt($die_area * 1.41) / 0.48) * 0.48}]
set height [expr {round($die_area / $width / 0.42) * 0.42}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "4.8 4.62 [expr {$width - 4.8}] [expr {$height - 4.62}]" -site CoreSite
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set notch_x [ord::microns_to_dbu [expr {round($width * 0.60 / 0.48) * 0.48}]]
set notch_y [ord::microns_to_dbu [expr {round($height * 0.55 / 0.42) * 0.42}]]
set die [$block getDieArea]
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]

set macro [$block findInst u_sram]
$macro setOrigin [ord::microns_to_dbu 9.6] [ord::microns_to_dbu 9.24]
$macro setOrient R0
$macro setPlacementStatus FIRM
cut_rows -halo_width_x 10 -halo_width_y 10

set_io_pin_constraint -pin_names {clk_fec fec_rst_n enable} -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal2
write_db $out/floorplan.odb

# placement
global_placement -density 0.5 -skip_io
detailed_placement

# clock tree; the bad variant keeps its one buffer
if {$variant eq "good"} {
  clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_size 8 -sink_clustering_enable
  detailed_placement

  create_ndr -name clock_trunk -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([string match sg13g2_dfrbp* [$master getName]] || [$master isBlock])} {
        set trunk 0
      }
    }
    if {$trunk} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
} else {
  set_routing_layers -signal Metal2-Metal5

  # trunk chain on free sites of one row, so that nothing else moves
  set buffer [[ord::get_db] findMaster sg13g2_buf_1]
  set row_y [ord::microns_to_dbu 272.16]
  set x [ord::microns_to_dbu 52.8]
  set previous clock_root
  foreach name {trunk_m3_default trunk_m3_double trunk_m4_default trunk_end} {
    set inst [odb::dbInst_create $block $buffer u_$name]
    $inst setOrient R0
    $inst setOrigin $x $row_y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $previous]
    [$inst findITerm X] connect $net
    set previous $name
    set x [expr {$x + [ord::microns_to_dbu 24]}]
  }
  set register [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbp_1] u_trunk_reg]
  $register setOrient R0
  $register setOrigin $x $row_y
  $register setPlacementStatus PLACED
  [$register findITerm CLK] connect [$block findNet trunk_end]
  [$register findITerm D] connect [$block findNet low]
  [$register findITerm RESET_B] connect [$block findNet fec_rst_n]
  check_placement
}

# routing
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route
detailed_route -droute_end_iter 20

# the bad variant is kept as a DEF, so its data nets lose their wires to keep the file small
if {$variant eq "bad"} {
  foreach net [$block getNets] {
    if {[$net getName] ni {clk_fec clock_root gated trunk_end} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # trunk chain wires, from the X pin along the row to the A pin of the next buffer
  create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
  set rule [$block findNonDefaultRule clock_trunk]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  foreach {name layer_name width} {trunk_m3_default Metal3 default trunk_m3_double Metal3 double trunk_m4_default Metal4 default} {
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    foreach iterm [$net getITerms] {
      set pin([$iterm getIoType]) $iterm
    }
    set driver [$pin(OUTPUT) getBBox]
    set load [$pin(INPUT) getBBox]
    set y [$load yCenter]
    set layer [$tech findLayer $layer_name]
    set vias [lrange {Via3_XY Via2_XY Via1_XY} [expr {$layer_name eq "Metal3"}] end]

    # a path without a layer rule is drawn at the layer's default width
    $encoder begin [odb::dbWire_create $net]
    if {$width eq "double"} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    set start [$encoder addPoint [$driver xCenter] $y]
    $encoder addPoint [$load xCenter] $y
    foreach via $vias {
      $encoder addTechVia [$tech findVia $via]
    }
    $encoder addITerm $pin(INPUT)
    if {$width eq "double"} {
      $encoder newPath $start ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $start ROUTED
    }
    foreach via $vias {
      $encoder addTechVia [$tech findVia $via]
    }
    $encoder addITerm $pin(OUTPUT)
    $encoder end
  }
}
write_db $out/routed.odb
write_def $out/routed.def
set text [read [set file [open $out/routed.def]]]
close $file
set file [open $out/routed.def w]
puts -nonewline $file "# generated by tests/gen/checks_layout.tcl, variant $variant\n$text"
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
