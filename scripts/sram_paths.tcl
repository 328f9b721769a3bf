# worst paths through the partition's SRAM pins, from a signoff run's layout and parasitics:
# setup at SS and hold at FF, read side (from the SRAM's outputs) and write side (into its inputs)
source flow/lib/kit.tcl

set corner $::env(SRAM_PATHS_CORNER)
set signoff_dir $::env(SRAM_PATHS_SIGNOFF)
set view [expr {[info exists ::env(SRAM_PATHS_VIEW)] ? $::env(SRAM_PATHS_VIEW) : [kit_macro_liberty fakeregfile_128x64 $corner]}]
set out $::env(SRAM_PATHS_OUT)

suppress_message STA 1212
suppress_message STA 1111
foreach lib [kit_liberty $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_liberty $view
read_db $signoff_dir/layout/final.odb
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/wss_cluster.func.sdc

set srams [get_cells -filter "ref_name == fakeregfile_128x64"]
if {[llength $srams] != 6} {
  error "sram paths: [llength $srams] SRAMs, not 6"
}
set outputs [get_pins -of_objects $srams -filter "direction == output"]
set inputs [get_pins -of_objects $srams -filter "direction == input && name !~ *clk"]
set flops [get_cells -filter "ref_name != fakeregfile_128x64" [all_registers -edge_triggered]]
set side [dict get {SS max FF min TT min} $corner]
set check [dict get {max setup min hold} $side]

set channel [open $out w]
puts $channel "view $view"
foreach {name from to} [list read $srams $flops write $flops $srams sram_to_sram $srams $srams] {
  set from_pins [expr {$from eq $srams ? $outputs : $from}]
  set to_pins [expr {$to eq $srams ? $inputs : $to}]
  set paths [find_timing_paths -path_delay $side -from $from_pins -to $to_pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "sram paths: no $name path at $corner"
  }
  set path [lindex $paths 0]
  puts $channel [format "%s %s %s slack %.1f ps to %s" $corner $check $name [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
close $channel
report_checks -path_delay $side -from $outputs -to $flops -format full_clock_expanded -digits 1 >> $out
