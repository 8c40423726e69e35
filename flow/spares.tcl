# Spare gates for the ECO, clustered beside the module that the ECO rewrites,
# with their inputs tied low, and a patch of free sites next to them that a
# placement blockage keeps empty until the ECO.
proc place_spares {} {
  global out spare_module spare_cells spare_free_sites vt_order
  set block [ord::get_db_block]
  set paths [module_instances $spare_module]
  if {[llength $paths] == 0} {
    error "no instance of $spare_module to place the spares beside"
  }
  set members {}
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    foreach path $paths {
      if {[string first "$path." $name] == 0} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    error "no placed cells of $spare_module ($paths)"
  }
  set x 0
  set y 0
  foreach inst $members {
    lassign [inst_center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]

  set suffix [vt_suffix [lindex $vt_order 0]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$suffix] spare_tie_lo]
  set tie_net [odb::dbNet_create $block spare_tie_lo]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set spares [list $tie]
  set count 0
  foreach {cell number} $spare_cells {
    for {set index 0} {$index < $number} {incr index} {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$suffix]
      if {$master eq "NULL"} {
        error "no cell ${cell}_ASAP7_75t_$suffix for the spares"
      }
      set spare [odb::dbInst_create $block $master spare_[string tolower $cell]_$index]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $spare setLocation [expr {$x + ($count % 6) * [dbu 1.08]}] [expr {$y + ($count / 6) * [dbu 0.27]}]
      $spare setPlacementStatus PLACED
      lappend spares $spare
      incr count
    }
  }

  # Supplies first, because global_connect skips cells marked dont_touch.
  global_connect
  foreach spare $spares {
    $spare setDoNotTouch 1
  }

  # The free sites go at the nearest place that is clear of the spares, of
  # the macros' keep-outs and of the core's edge.
  lassign $spare_free_sites width height
  set width [dbu $width]
  set height [dbu $height]
  set core [$block getCoreArea]
  set taken [list [list $x $y [expr {$x + 6 * [dbu 1.08]}] [expr {$y + ($count / 6 + 1) * [dbu 0.27]}]]]
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    lappend taken [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
  }
  set step [dbu 1.08]
  set free ""
  set nearest ""
  for {set dx -20} {$dx <= 20} {incr dx} {
    for {set dy -20} {$dy <= 20} {incr dy} {
      set x0 [expr {$x + $dx * $step}]
      set y0 [expr {$y + $dy * $step}]
      set x1 [expr {$x0 + $width}]
      set y1 [expr {$y0 + $height}]
      if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        continue
      }
      set clear 1
      foreach box $taken {
        lassign $box u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
          set clear 0
          break
        }
      }
      set distance [expr {abs($dx) + abs($dy)}]
      if {$clear && ($nearest eq "" || $distance < $nearest)} {
        set nearest $distance
        set free [list $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$free eq ""} {
    error "no room for the free sites within 20 um of the spares"
  }
  odb::dbBlockage_create $block {*}$free
  lassign $free free_x free_y

  set report [open $out/reports/spares.txt w]
  puts $report [format "beside %s (%d cells) at %.2f %.2f um" $spare_module [llength $members] [microns $x] [microns $y]]
  puts $report [format "free sites %.2f x %.2f um at %.2f %.2f um" [microns $width] [microns $height] [microns $free_x] [microns $free_y]]
  foreach spare $spares {
    puts $report "  [$spare getName] [[$spare getMaster] getName]"
  }
  close $report
}
