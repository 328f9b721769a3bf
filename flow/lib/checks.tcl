# gate of continuous integration on a saved stage: constraints, placement, macros and supplies
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

# the signoff constraints, which hold scan_en and test_mode by case analysis
open_block $::env(CHECK_STAGE) {slow fast} $sdc_main
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# every endpoint constrained, every input and output given a delay, no loop or clockless register
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# legal placement of cells
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each supply net one connected grid with block pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins of instances are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file [stage_path reports/grid_$net.rpt]} message] || !$message} {
    lappend failures "check_power_grid $net: $message, details in [stage_path reports/grid_$net.rpt]"
  }
}

if {[llength $failures]} {
  puts "CHECK FAIL\n[join $failures \n]"
  exit 1
}
puts "CHECK PASS $::env(BLOCK) $::env(CHECK_STAGE)"
