# yosys -c flow/lib/synth.tcl, with BLOCK, BLOCK_BUILD, KIT and RTL in the environment
yosys -import

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl

set out $::env(BLOCK_BUILD)
set libs [kit_liberty $synth_corner $flavours]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $macros {
  read_liberty -lib -overwrite [kit_macro_liberty $macro $synth_corner]
}

# elaborate
read_slang --top $design {*}$::env(RTL)
hierarchy -check -top $design

# generic synthesis
if {$synth_flatten} {
  synth -top $design -flatten -noabc
} else {
  synth -top $design -noabc
}
chformal -remove
delete t:\$print
yosys rename -wire
opt_clean -purge

# Adders stay in generic logic for ABC, which is faster at this clock than the kit's full adders.
if {$synth_adders} {
  extract_fa
  techmap -map $kit_platform/yoSys/cells_adders_[kit_flavour_tag [lindex $flavours 0]].v
  techmap
  opt -fast -purge
}

# flops from the first flavour's library
set flop_lib [lsearch -inline -glob $libs *_SEQ_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic mapped for delay at the clock period of the main constraints
set sdc [open $sdc_main]
regexp -- {create_clock\s.*-period\s+([0-9.]+)} [read $sdc] -> period
close $sdc
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[kit_flavour_tag [lindex $flavours 0]]"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out/abc.constr -D $period

# clean netlist
setundef -zero
splitnets
opt_clean -purge
set tag [kit_flavour_tag [lindex $flavours 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
check -assert -mapped

set stat_args $liberty_args
foreach macro $macros {
  lappend stat_args -liberty [kit_macro_liberty $macro $synth_corner]
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
