# yosys -c flow/lib/synth_breakdown.tcl, with BLOCK, BLOCK_BUILD, KIT and RTL in the environment
source flow/lib/kit.tcl

# The top's setup reads the partition's slow view once read_slang is a Tcl command, so it is
# sourced ahead of the import. Here the partition is a black box made from its RTL instead.
source flow/$::env(BLOCK)/setup.tcl
yosys -import

set out $::env(BLOCK_BUILD)/breakdown
file mkdir $out
set libs [kit_liberty $synth_corner $flavours]
set tag [kit_flavour_tag [lindex $flavours 0]]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach macro $macros {
  lappend stat_args -liberty [kit_macro_liberty $macro $synth_corner]
}

# logic mapped for delay at the clock period of the main constraints
set sdc [open $sdc_main]
regexp -- {create_clock\s.*-period\s+([0-9.]+)} [read $sdc] -> period
close $sdc
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $constraints "set_load 3.9"
close $constraints

# cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
foreach macro $macros {
  read_liberty -lib -overwrite [kit_macro_liberty $macro $synth_corner]
}

# Slang still elaborates the black-boxed partition's body, so the partition's macros are read
# too. Its setup is read in an interpreter of its own to leave the top's settings alone.
set slang_black_box {}
if {[info exists partition]} {
  set partition_setup [interp create]
  $partition_setup eval [list source flow/$partition/setup.tcl]
  foreach macro [$partition_setup eval {set macros}] {
    read_liberty -lib -overwrite [kit_macro_liberty $macro $synth_corner]
  }
  interp delete $partition_setup
  set slang_black_box [list --blackboxed-module $partition]
}
design -save kit

# The flat pass repeats flow/lib/synth.tcl. The units pass keeps one module for each instance
# (read_slang names it type$path), so that every unit's cells can be summed by its path.
foreach {pass slang_args} {flat {} units --keep-hierarchy} {
  design -load kit
  read_slang {*}$slang_args {*}$slang_black_box --top $design {*}$::env(RTL)
  hierarchy -check -top $design

  if {$pass eq "flat" && $synth_flatten} {
    synth -top $design -flatten -noabc
  } else {
    synth -top $design -noabc
  }
  chformal -remove
  delete t:\$print
  yosys rename -wire
  opt_clean -purge

  if {$synth_adders} {
    extract_fa
    techmap -map $kit_platform/yoSys/cells_adders_$tag.v
    techmap
    opt -fast -purge
  }

  dfflibmap -liberty [lsearch -inline -glob $libs *_SEQ_*] {*}$dont_use_args
  opt
  abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $out/abc.constr -D $period

  setundef -zero
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
  insbuf -buf BUFx2_ASAP7_75t_$tag A Y
  check -assert -mapped

  tee -q -o $out/$pass.json stat -json {*}$stat_args
  write_verilog -noattr -noexpr -nohex -nodec $out/$pass.v
}
