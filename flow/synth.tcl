yosys -import

source $::env(FLOW_DIR)/settings.tcl

set top $::env(TOP)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# cells and macros as black boxes
set liberty_slow [liberty_files slow]
set cell_liberty [lindex $liberty_slow 0]
foreach lib $liberty_slow {
  read_liberty -lib $lib
}

# the SRAMs stay black boxes whatever the sources say
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# clock gates and synchronizers keep every cell, so no register of theirs is merged or retimed away
foreach module $synth_keep_modules {
  setattr -set keep 1 $module*/t:*
}

synth -flatten -top $top -run :fine
synth -top $top -run fine:
opt -purge

# flops, then logic mapped for delay at the clk_fec period
set dont_use [concat {*}[lmap cell $synth_dont_use { list -dont_use $cell }]]
dfflibmap -liberty $cell_liberty {*}$dont_use
opt
yosys rename -wire -suffix _reg t:sg13g2_*df*

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 0.006"
close $constraints
abc -D $synth_abc_period_ps -liberty $cell_liberty -constr $build/abc.constr {*}$dont_use

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
opt_clean -purge

tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}[concat {*}[lmap lib $liberty_slow { list -liberty $lib }]]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
