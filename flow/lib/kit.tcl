# ASAP7 views, read from the platform and from the run-time copy that make unpacks into $KIT

set kit_platform $::env(FLOW_HOME)/platforms/asap7

# liberty corner of each signoff role
array set kit_corner {slow SS typical TT fast FF}

# suffix of the cell names and tag of the cell views: L, R or SL
proc kit_flavour_tag {flavour} {
  return [string range $flavour 0 end-2]
}

# cell libraries of one corner, in the order of the flavours
proc kit_liberty {corner flavours} {
  set libs {}
  foreach flavour $flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set pattern $::env(KIT)/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib
      set found [lsort [glob -nocomplain $pattern]]
      if {[llength $found] != 1} {
        error "kit: expected one library for $pattern, found [llength $found]"
      }
      lappend libs [lindex $found 0]
    }
  }
  return $libs
}

# an SRAM's view at one corner (SS, TT or FF): the kit's typical view, without internal power,
# and the slow and fast views derived from it by scripts/sram_corner_views.py (make kit)
proc kit_macro_liberty {macro corner} {
  set lib $::env(KIT)/${macro}_$corner.lib
  if {![file exists $lib]} {
    error "kit: no view of $macro at $corner ($lib): run make kit"
  }
  return $lib
}

proc kit_cell_lefs {flavours} {
  set lefs [list $::kit_platform/lef/asap7_tech_1x_201209.lef]
  foreach flavour $flavours {
    lappend lefs $::kit_platform/lef/asap7sc7p5t_28_[kit_flavour_tag $flavour]_1x_220121a.lef
  }
  return $lefs
}

proc kit_macro_lef {macro} {
  return $::kit_platform/lef/$macro.lef
}

# openroad: technology, cells and macros
proc read_kit_lefs {flavours macros {extra_lefs {}}} {
  foreach lef [kit_cell_lefs $flavours] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# openroad: one liberty set for each corner role; %CORNER% in an extra library becomes SS, TT or FF
proc read_kit_liberty {flavours macros roles {extra_libs {}}} {
  source $::kit_platform/liberty_suppressions.tcl
  # The platform's RVT fast library is a later release whose XOR arcs differ from the slow one's.
  suppress_message STA 1111
  define_corners {*}$roles
  foreach role $roles {
    foreach lib [kit_liberty $::kit_corner($role) $flavours] {
      read_liberty -corner $role $lib
    }
    foreach macro $macros {
      read_liberty -corner $role [kit_macro_liberty $macro $::kit_corner($role)]
    }
    foreach lib $extra_libs {
      read_liberty -corner $role [string map [list %CORNER% $::kit_corner($role)] $lib]
    }
  }
}

# Cut resistances for extraction, as sign-off's extraction sets them for the kit. The technology
# LEF gives the cuts none, so without them the flow's extraction takes each via stack as a short:
# a clock leaf net that the flow read well inside the slew limit read 97.0 ps at TT in sign-off
# (run record 038).
proc kit_cut_resistances {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# wire parasitics of the platform, with the clock estimated on M5 where the tree is routed
proc kit_wire_rc {} {
  source $::kit_platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
