# Keep-out zones at the row ends that lie farther from an M5 strap than any point inside the rows.
# Rows are cut at each SRAM's halo, and a row end can lie up to a strap pitch past the last strap
# of a supply. A clock buffer there draws its current through up to 2 um of 18 nm rail: two did so
# in the signoff run of commit f84ee87 and gave the partition its worst VDD drop (0.457% against
# 0.40%, 3.2 mV at (81.78, 62.91) um). Hard placement blockages cover every row end that lies
# more than half a strap pitch past the last strap of either supply, so that no cell there is
# farther from both supplies' straps than a cell in the middle of a row.

# x centres and y extents of a supply's straps on one layer, in database units
proc strap_segments {block net_name layer_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "strap_keepout: no net $net_name"
  }
  set segments {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend segments [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
    }
  }
  if {![llength $segments]} {
    error "strap_keepout: net $net_name has no strap on $layer_name"
  }
  return $segments
}

# create the blockages; returns them, and writes one line a zone to the report
proc strap_keepout_create {block supplies layer max_distance_um report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set max_distance [expr {round($max_distance_um * $dbu)}]
  set straps {}
  foreach supply $supplies {
    dict set straps $supply [strap_segments $block $supply $layer]
  }
  # fixed cells by the bottom edge of their row
  set fixed_by_row {}
  foreach row [$block getRows] {
    dict set fixed_by_row [[$row getBBox] yMin] {}
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $fixed_by_row [$box yMin]]} {
      dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set blockages {}
  set area 0.0
  set out [open $report w]
  puts $out "row end keep-out zones: beyond $max_distance_um um past the last $layer strap of [join $supplies { or }]"
  foreach row [$block getRows] {
    set box [$row getBBox]
    set xl [$box xMin]
    set xh [$box xMax]
    set yl [$box yMin]
    set yh [$box yMax]
    # the zone at each end is the union over both supplies
    set west_end $xl
    set east_start $xh
    foreach supply $supplies {
      set first ""
      set last ""
      foreach segment [dict get $straps $supply] {
        lassign $segment x ylo yhi
        if {$yhi <= $yl || $ylo >= $yh || $x < $xl || $x > $xh} {
          continue
        }
        if {$first eq "" || $x < $first} {
          set first $x
        }
        if {$last eq "" || $x > $last} {
          set last $x
        }
      }
      if {$first eq ""} {
        # a row segment that no strap crosses at all: block all of it
        set west_end $xh
        set east_start $xl
        continue
      }
      set west_end [expr {max($west_end, $first - $max_distance)}]
      set east_start [expr {min($east_start, $last + $max_distance)}]
    }
    # Fixed cells (end caps and taps) keep their sites: a blockage over them fails the placer's
    # row check, so each zone is cut around them.
    set zones {}
    foreach {zl zh} [list $xl $west_end $east_start $xh] {
      set pieces [list [list $zl $zh]]
      foreach fixed [dict get $fixed_by_row $yl] {
        lassign $fixed fl fh
        set cut {}
        foreach piece $pieces {
          lassign $piece pl ph
          if {$fh <= $pl || $fl >= $ph} {
            lappend cut $piece
            continue
          }
          if {$fl > $pl} {
            lappend cut [list $pl $fl]
          }
          if {$fh < $ph} {
            lappend cut [list $fh $ph]
          }
        }
        set pieces $cut
      }
      lappend zones {*}$pieces
    }
    foreach zone $zones {
      lassign $zone zl zh
      if {$zh - $zl < $site_width} {
        continue
      }
      lappend blockages [odb::dbBlockage_create $block $zl $yl $zh $yh]
      set area [expr {$area + double($zh - $zl) * ($yh - $yl) / $dbu / $dbu}]
      puts $out [format "%-24s x %8.3f to %8.3f  y %8.3f to %8.3f" [$row getName] \
        [expr {double($zl) / $dbu}] [expr {double($zh) / $dbu}] [expr {double($yl) / $dbu}] [expr {double($yh) / $dbu}]]
    }
  }
  puts $out [format "%d zones, %.2f um2" [llength $blockages] $area]
  close $out
  return $blockages
}
