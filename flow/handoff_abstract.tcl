source [file dirname [info script]]/common.tcl

# The views are copies, and one left from an earlier database would
# otherwise go out unnoticed.
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set folder $::env(HANDOFF_FOLDER)
set problems {}

# ABSTRACT
read_lef $folder/$design.lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$folder/$design.lef has no macro $design"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems [format "the abstract is %.3f x %.3f um, the die %.3f x %.3f um" \
    [microns [$master getWidth]] [microns [$master getHeight]] [microns [$die dx]] [microns [$die dy]]]
}

proc shapes {boxes x y} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
      [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
  }
  return [lsort $found]
}

set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set pins $name [$bterm getIoType]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "the abstract lacks the pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend problems "the abstract gives $name as [$mterm getIoType], the database as [$bterm getIoType]"
  }
  set database_shapes {}
  foreach bpin [$bterm getBPins] {
    lappend database_shapes {*}[$bpin getBoxes]
  }
  set abstract_shapes {}
  foreach mpin [$mterm getMPins] {
    lappend abstract_shapes {*}[$mpin getGeometry]
  }
  if {[shapes $database_shapes [$die xMin] [$die yMin]] ne [shapes $abstract_shapes 0 0]} {
    lappend problems "the abstract's shapes of $name differ from the database's"
  }
}
foreach mterm [$master getMTerms] {
  if {![dict exists $pins [$mterm getName]]} {
    lappend problems "the abstract has the pin [$mterm getName], which the database lacks"
  }
}

# LIBERTY VIEWS
set signals [dict filter $pins script {name direction} {expr {$name ni {VDD VSS}}}]
foreach corner {ss tt ff} {
  set view $folder/${design}_$corner.lib
  read_liberty $view
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cell] == 0} {
    lappend problems "$view has no cell $design"
    continue
  }
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    lappend names [get_property $pin name]
  }
  set missing {}
  foreach name [dict keys $signals] {
    if {$name ni $names} {
      lappend missing $name
    }
  }
  # A bus is listed with its bits, and the supplies as power pins.
  set extra {}
  foreach name $names {
    if {![dict exists $signals $name] && ![dict exists $pins $name] && [lsearch -glob $names "$name\\\[*"] < 0} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    lappend problems "$view lacks [llength $missing] pins, first [lindex $missing 0]"
  }
  if {[llength $extra] > 0} {
    lappend problems "$view has [llength $extra] pins that the database lacks, first [lindex $extra 0]"
  }
}

foreach problem $problems {
  puts "Error: $problem"
}
if {[llength $problems] > 0} {
  error "the views do not fit the database: [llength $problems] problems"
}
set summary "views fit the database: [dict size $pins] pins in the abstract, [dict size $signals] in each Liberty view"
puts $summary
set report [open $::env(HANDOFF_REPORT) w]
puts $report $summary
close $report
