# Ports in the order of their groups, bus bits in index order, each port
# taken by the first pattern that matches it.
proc ports_in_order {groups} {
  global pins_taken
  if {![info exists pins_taken]} {
    set pins_taken [dict create]
  }
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend names [$bterm getName]
  }
  set names [lsort -dictionary $names]
  set ordered {}
  foreach group $groups {
    foreach pattern $group {
      foreach name $names {
        if {[string match $pattern $name] && ![dict exists $pins_taken $name]} {
          dict set pins_taken $name 1
          lappend ordered $name
        }
      }
    }
  }
  return $ordered
}

# The ports of the edge groups with the middle groups taken out first and put
# back at the middle of the edge.
proc edge_order {groups middle_groups} {
  set middle [ports_in_order $middle_groups]
  set others [ports_in_order $groups]
  set half [expr {[llength $others] / 2}]
  return [concat [lrange $others 0 [expr {$half - 1}]] $middle [lrange $others $half end]]
}

proc pin_size {layer} {
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [list [expr {10 * $width}] $width]
  }
  return [list $width [expr {10 * $width}]]
}

# Spreads the pins evenly along a stretch of one die edge: from north to
# south on the west and east edges, from west to east on the others.
proc place_pins_along {edge names layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {set location [list [microns [$die xMin]] [expr {$to - ($position - $from)}]]}
      east {set location [list [microns [$die xMax]] [expr {$to - ($position - $from)}]]}
      north {set location [list $position [microns [$die yMax]]]}
      south {set location [list $position [microns [$die yMin]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_size $layer] -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc place_edge_pins {edge groups layer {margin 2.0}} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {west east}} {
    set from [expr {[microns [$die yMin]] + $margin}]
    set to [expr {[microns [$die yMax]] - $margin}]
  } else {
    set from [expr {[microns [$die xMin]] + $margin}]
    set to [expr {[microns [$die xMax]] - $margin}]
  }
  place_pins_along $edge [ports_in_order $groups] $layer $from $to
}

proc check_all_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "[llength $unplaced] ports have no pin, first [lindex $unplaced 0]"
  }
}

# Pulls each chain's scan_in and scan_out pins out of an edge's order and
# puts the pair back at an even spacing along it, so that every chain has its
# pins beside the stripe of flops that it takes.
proc spread_scan_pins {ordered indices} {
  set pairs {}
  foreach index $indices {
    lappend pairs [list scan_in\[$index\] scan_out\[$index\]]
  }
  set others {}
  foreach name $ordered {
    if {[lsearch -exact [concat {*}$pairs] $name] < 0} {
      lappend others $name
    }
  }
  set count [llength $pairs]
  set result {}
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set until [expr {round(($chain + 0.5) * [llength $others] / $count)}]
    lappend result {*}[lrange $others $taken [expr {$until - 1}]]
    lappend result {*}[lindex $pairs $chain]
    set taken $until
  }
  lappend result {*}[lrange $others $taken end]
  return $result
}
