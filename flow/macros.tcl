proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Lower left corner on the site and row grid of the core. Returns the corner
# where the macro landed.
proc place_on_grid {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x [expr {$x0 + [snap_down [expr {$x - $x0}] 0.054]}]
  set y [expr {$y0 + [snap_down [expr {$y - $y0}] 0.27]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Sorts macros into groups by the index that the regular expression takes
# from the instance path, and checks the count of each group.
proc macro_groups {insts pattern per_group} {
  set groups [dict create]
  foreach inst $insts {
    if {![regexp $pattern [$inst getName] -> group]} {
      error "macro [$inst getName] matches no group of $pattern"
    }
    dict lappend groups $group $inst
  }
  foreach group [dict keys $groups] {
    if {[llength [dict get $groups $group]] != $per_group} {
      error "group $group has [llength [dict get $groups $group]] macros of [[[lindex [dict get $groups $group] 0] getMaster] getName], $per_group planned"
    }
  }
  return $groups
}

# The pin edge of a fakeram is its west edge in R0 and MX, east in MY and
# R180. A slice has pins on both edges.
proc pin_side {inst} {
  if {[[$inst getMaster] getName] in $::hard_blocks} {
    return both
  }
  if {[$inst getOrient] in {R0 MX}} {
    return west
  }
  return east
}

# A halo around the macro, and a placement blockage over it that keeps
# standard cells out. The rows under the halo are cut by tapcell, which takes
# one halo for every macro, so the blockage never reaches past the cut rows.
proc add_macro_keepout {inst halo_x halo_y} {
  set block [ord::get_db_block]
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}] $inst
}

proc report_macros {file} {
  set report [open $file w]
  puts $report [format "%-48s %-18s %9s %9s %-6s %s" instance master x y orient pins]
  foreach inst [block_insts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $report [format "%-48s %-18s %9.3f %9.3f %-6s %s" [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [pin_side $inst]]
  }
  close $report
}

# Every macro and hard block lies inside the core on the site grid, and no
# two of them or their halos overlap.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [dbu 0.054]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      error "macro $name is off the site grid"
    }
    set halo [$inst getHalo]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$halo ne "NULL"} {
      set outline [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    foreach {other other_outline} $boxes {
      lassign $outline x0 y0 x1 y1
      lassign $other_outline u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        error "macros $name and $other overlap with their halos"
      }
    }
    lappend boxes $name $outline
  }
}
