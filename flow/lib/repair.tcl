# Electrical repair with a margin in hand. Slew and capacitance keep repair_margin (in %) against
# the routed and extracted wires, and a block may cap the length of wire that one driver takes
# (max_wire_length, in um). Both come from the block's setup.tcl.
proc repair_design_margined {} {
  set args [list -slew_margin $::repair_margin -cap_margin $::repair_margin]
  if {[info exists ::max_wire_length]} {
    lappend args -max_wire_length $::max_wire_length
  }
  repair_design {*}$args
}
