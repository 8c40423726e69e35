source [file dirname [info script]]/route_common.tcl
source $flow_dir/scan.tcl

load_design_corners $::env(ECO_BASE_ODB) {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)
set_global_routing_layer_adjustment [join $route_layers -] $route_adjustment
set block [ord::get_db_block]

# START
set before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [plain_name [$net getName]] $net
}
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [plain_name [$inst getName]] $inst
}
# Every filler goes, and the final stage fills the rows again once the
# changed nets are routed, as it does for the base.
remove_fillers
global_route -start_incremental

# SPARES
# A patch gate takes a spare of its function where one is left, else it is a
# new cell. Spares are found by name, as the global placement made them.
proc cell_function {master} {
  regsub {_ASAP7_75t_.*$} $master {} name
  regsub {x[0-9p]+f?$} $name {} name
  return $name
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    dict lappend spares [cell_function [[$inst getMaster] getName]] $inst
  }
}
set spare_tie [$block findNet spare_tie_lo]
if {$spare_tie eq "NULL"} {
  set spare_tie [$block findNet spare_tie_lo_net]
}
if {$spare_tie eq "NULL"} {
  error "no spare tie net"
}

# PATCH
# Patch nets are made on first use, and database nets are found by name or as
# the net on a register's or macro's pin.
set patch_nets [dict create]
set touched [dict create]
proc reference_net {reference} {
  global block patch_nets nets_by_name insts_by_name
  lassign $reference kind name pin
  switch $kind {
    patch {
      if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block eco_net_[dict size $patch_nets]]
      }
      return [dict get $patch_nets $name]
    }
    net {
      if {![dict exists $nets_by_name $name]} {
        error "the routed database has no net $name"
      }
      return [dict get $nets_by_name $name]
    }
    port {
      return [port_net $name]
    }
    pin {
      if {![dict exists $insts_by_name $name]} {
        error "the routed database has no instance $name"
      }
      set iterm [[dict get $insts_by_name $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "the pin $name/$pin has no net in the routed database"
      }
      return [$iterm getNet]
    }
  }
  error "unknown reference $reference"
}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

set patch_file [open $::env(ECO_DIR)/patch.tcl]
set lines [split [string trim [read $patch_file]] "\n"]
close $patch_file

set free_sites {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box getDX] * [$box getDY] < [dbu 40] * [dbu 1]} {
    set free_sites [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$free_sites eq ""} {
  error "no free-site blockage beside the spares"
}
lassign $free_sites free_x0 free_y0 free_x1 free_y1

# A patch gate whose inputs are all nets of the database is first matched to
# a gate of the database of the same function on the same nets, whose output
# then stands for it, and a buffer stands for its input. Only the rest take
# spares or new cells.
proc existing_net {reference} {
  global patch_nets
  if {[lindex $reference 0] eq "patch" && ![dict exists $patch_nets [lindex $reference 1]]} {
    return ""
  }
  set net [reference_net $reference]
  if {[lindex $reference 0] eq "patch" && [string match eco_net_* [$net getName]]} {
    return ""
  }
  return $net
}

proc matching_gate {function inputs} {
  global new_cells
  lassign [lindex $inputs 0] pin net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst in $new_cells || [cell_function [[$inst getMaster] getName]] ne $function} {
      continue
    }
    set same 1
    foreach pair $inputs {
      lassign $pair input_pin input_net
      set other [$inst findITerm $input_pin]
      if {$other eq "NULL" || [$other getNet] ne $input_net} {
        set same 0
        break
      }
    }
    if {!$same} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        return [$other getNet]
      }
    }
  }
  return ""
}

set new_cells {}
set reused {}
set matched 0
set index 0
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line kind name master pins
  set function [cell_function $master]
  set inputs {}
  set output ""
  set resolved 1
  foreach {pin reference} $pins {
    if {$pin in {Y YN Q QN CON SN H L}} {
      set output [lindex $reference 1]
      continue
    }
    set net [existing_net $reference]
    if {$net eq ""} {
      set resolved 0
    }
    lappend inputs [list $pin $net]
  }
  if {$resolved && [llength $inputs] > 0 && $output ne ""} {
    set net ""
    if {$function eq "BUF"} {
      set net [lindex $inputs 0 1]
    } else {
      set net [matching_gate $function $inputs]
    }
    if {$net ne ""} {
      dict set patch_nets $output $net
      incr matched
      continue
    }
  }
  if {[dict exists $spares $function] && [llength [dict get $spares $function]] > 0} {
    set inst [lindex [dict get $spares $function] 0]
    dict set spares $function [lrange [dict get $spares $function] 1 end]
    $inst setDoNotTouch 0
    lappend reused $inst
  } else {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
      error "no master $master for the patch cell $name"
    }
    set inst [odb::dbInst_create $block $lib_master eco_cell_$index]
    incr index
    $inst setLocation [expr {($free_x0 + $free_x1) / 2}] [expr {($free_y0 + $free_y1) / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin for $name"
    }
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
  }
}

# REGISTERS
# Each changed register takes its patch cone on D. The old cone is swept
# from its D net back, gate by gate, while a gate drives nothing.
set old_nets {}
set registers 0
foreach line $lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line kind name reference
  if {![dict exists $insts_by_name $name]} {
    error "the routed database has no register $name"
  }
  set data [[dict get $insts_by_name $name] findITerm D]
  set old [$data getNet]
  set net [reference_net $reference]
  if {$net eq $old} {
    continue
  }
  $data disconnect
  $data connect $net
  touch $net
  lappend old_nets $old
  incr registers
}

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock]
      || [string match spare_* [$driver getName]] || ![drives_nothing $driver]} {
    touch $net
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[string match SDF* $master_name] || [string match DFF* $master_name] || [string match ICG* $master_name]} {
    touch $net
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal]} {
      lappend queue $input
    }
  }
  lappend removed "[$driver getName] $master_name"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# New cells are legalized at the free sites with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# GUIDES
# Nets on the patch cells, the reused spares and the changed registers lose
# their wires and are routed again, along new guides.
foreach inst [concat $new_cells $reused] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The routed wires fill the global router's grid, so overflow is left to the
# detailed router, as in the base's own ECO.
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $out/reports/eco_congestion.rpt
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets have no guides after the incremental global route, first [lindex $unguided 0]"
}

# COUNTS
# Counted against the routed base, fillers apart.
set added 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set gone 0
dict for {name values} $before {
  if {![dict exists $present $name]} {
    incr gone
  }
}
set report [open $out/reports/eco_summary.txt w]
puts $report [format "patch cells %d: %d matched to database gates, %d spares reused, %d new cells" \
  [expr {$matched + [llength $reused] + [llength $new_cells]}] $matched [llength $reused] [llength $new_cells]]
puts $report [format "registers rewired %d" $registers]
puts $report [format "cells added %d, removed %d, moved %d, resized %d (fillers apart)" $added $gone $moved $resized]
puts $report [format "nets routed again %d" [dict size $touched]]
puts $report "removed:"
foreach entry $removed {
  puts $report "  $entry"
}
close $report

write_stage 5_eco_guides
