source [file dirname [info script]]/common.tcl

read_db $::env(HANDOFF_ODB)
# A bad case of the self-test changes the database here.
if {[info exists ::env(HANDOFF_CASE)]} {
  source $::env(HANDOFF_CASE)
}
set folder $::env(HANDOFF_FOLDER)
file mkdir $folder
set block [ord::get_db_block]

# NETLISTS
# The physical netlist keeps every instance, fill and taps included, with its
# supply pins, as LVS reads it. The logical one leaves out the cells that have
# no function, as timing and simulation read it.
write_verilog -include_pwr_gnd $folder/${design}_physical.v

set removed [dict create]
foreach inst [block_insts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}
write_verilog $folder/$design.v
dict for {master count} $removed {
  puts [format "physical only: %-28s %8d" $master $count]
}
puts "instances in the logical netlist: [llength [$block getInsts]]"

# PIN ORDER
# Each signal pin by the die edge that it lies on, west and east from north
# to south, north and south from west to east. A pin that lies on no edge
# stops the step, since its place in the order would be a guess.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      if {[[$box getTechLayer] getName] ni $layers} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[llength $boxes] == 0} {
    error "pin [$bterm getName] has no shape"
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set x [microns [expr {($x_min + $x_max) / 2.0}]]
  set y [microns [expr {($y_min + $y_max) / 2.0}]]
  if {$x_min == [$die xMin]} {
    set side west
    set rank [list 0 [expr {-$y}]]
    set position $y
  } elseif {$x_max == [$die xMax]} {
    set side east
    set rank [list 1 [expr {-$y}]]
    set position $y
  } elseif {$y_max == [$die yMax]} {
    set side north
    set rank [list 2 $x]
    set position $x
  } elseif {$y_min == [$die yMin]} {
    set side south
    set rank [list 3 $x]
    set position $x
  } else {
    error "pin [$bterm getName] lies on no edge of the die, at ($x, $y) um"
  }
  lappend rows [list {*}$rank $side [$bterm getName] [string tolower [$bterm getIoType]] [join $layers +] $position]
}
set rows [lsort -real -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set table [open $folder/${design}_pin_order.txt w]
puts $table [format "# %s, die %.3f x %.3f um; position in um from the south-west corner, along the edge" \
  $design [microns [$die dx]] [microns [$die dy]]]
puts $table [format "%-6s %5s  %-24s %-9s %-6s %10s" side order pin direction layer position]
set previous ""
foreach row $rows {
  lassign $row group key side name direction layers position
  if {$side ne $previous} {
    set order 0
    set previous $side
  }
  incr order
  dict lappend counts $side $position
  puts $table [format "%-6s %5d  %-24s %-9s %-6s %10.3f" $side $order $name $direction $layers $position]
}
close $table
dict for {side positions} $counts {
  puts [format "pins %-5s %5d, from %.3f to %.3f um" $side [llength $positions] \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}
