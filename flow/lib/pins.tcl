# block pins, placed by name on the routing tracks of one layer along one die edge

# ports whose name matches a regular expression, in the order of name and then bus index
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp -- $pattern $name]} {
      set index -1
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
    }
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $found]] {lindex $entry 2}]
}

# Spread pins evenly over the span from..to (um) of a die edge, each centred on a track of the
# layer, and return the pins that were placed.
proc place_pin_row {pins edge from to layer {depth 0.192}} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $pins]
  if {$count > [llength $usable]} {
    error "place_pin_row: $count pins need more than the [llength $usable] $layer tracks of $edge $from..$to"
  }
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $usable [expr {int(($i + 0.5) * [llength $usable] / $count)}]]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      north { set location [list $along [expr {double([$die yMax]) / $dbu - $depth / 2}]] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu + $depth / 2}]] }
      east  { set location [list [expr {double([$die xMax]) / $dbu - $depth / 2}] $along] }
      west  { set location [list [expr {double([$die xMin]) / $dbu + $depth / 2}] $along] }
    }
    if {$edge in {north south}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -pin_size $size
  }
  return $pins
}
