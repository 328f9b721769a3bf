# Bump array of the top: a 50 um pitch over the whole die, centred, with the rails alternating
# like a checkerboard. scripts/top_power_sources.py reads the same rule.
proc bump_array {width height {pitch 50.0}} {
    set result {}
    foreach extent [list $width $height] {
        set count [expr {int(floor($extent / $pitch + 1e-6))}]
        set first [expr {($extent - ($count - 1) * $pitch) / 2.0}]
        set centres {}
        for {set i 0} {$i < $count} {incr i} { lappend centres [expr {$first + $i * $pitch}] }
        lappend result $centres
    }
    return $result
}

proc bump_rail {column row} {
    expr {($column + $row) % 2 ? "VSS" : "VDD"}
}
