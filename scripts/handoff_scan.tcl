# openroad scripts/handoff_scan.tcl with HANDOFF_DB and HANDOFF_RAW in the environment: every scan
# chain of a final database, element by element, for scripts/handoff.py scan
source flow/lib/scan.tcl

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set channel [open $::env(HANDOFF_RAW) w]
puts $channel "design\t[$block getName]"

# Each element line gives the inverters passed since the previous element's output. The walk
# stops at a fork or an open net and leaves the verdict to handoff.py.
set blocks {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  puts $channel "chain\t$index\t[$bterm getName]"
  set net [$bterm getNet]
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      puts $channel "open"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts $channel "loads\t[llength $loads]\t[$net getName]"
      break
    }
    lassign [lindex $loads 0] kind target passed inner
    if {$kind eq "port"} {
      puts $channel "end\t$target\t$passed"
      break
    }
    if {[dict exists $seen $target]} {
      puts $channel "loop\t[scan_plain_name [$target getName]]"
      break
    }
    dict set seen $target 1
    if {$kind eq "block"} {
      set name [scan_plain_name [$target getName]]
      puts $channel "block\t$name\t[[$target getMaster] getName]\t$inner\t$passed"
      dict set blocks $name $target
      set net [[$target findITerm "scan_out\[$inner\]"] getNet]
    } else {
      set clock [scan_root_port [$target findITerm CLK]]
      puts $channel "flop\t[scan_plain_name [$target getName]]\t$passed\t[expr {$clock eq {} ? {-} : $clock}]"
      set net [[$target findITerm QN] getNet]
    }
  }
}

# input pins of the hardened blocks on a chain that trace back to a port, their clock pins among them
dict for {name inst} $blocks {
  foreach iterm [scan_signal_terms $inst input] {
    set root [scan_root_port $iterm]
    if {$root ne ""} {
      puts $channel "pin\t$name\t[[$iterm getMTerm] getName]\t$root"
    }
  }
}
close $channel
puts "handoff: chains of [$block getName] written to $::env(HANDOFF_RAW)"
