set slice_odb $::env(VT_SLICE_ODB)
set top_odb $::env(VT_TOP_ODB)
set case_file [expr {[info exists ::env(VT_CASE)] ? $::env(VT_CASE) : ""}]

set limits [dict create]
foreach level {rsq_slice rsq_top} {
  source flow/$level.tcl
  dict set limits $level $slvt_limit
}
set slice_master [lindex $hard_blocks 0]
set planned_copies 4

set failed 0
proc verdict {name ok message} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts "[expr {$ok ? {pass } : {FAIL }}] $name: $message"
}

# Standard cells are the kit's plain cells and ties. Fillers, decaps (both
# spacers in the kit's LEF), taps, macros and hard blocks are left out.
proc count_cells {block} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 unknown 0 excluded 0 copies 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::slice_master} {
      dict incr counts copies
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      dict incr counts excluded
      continue
    }
    switch -regexp -- [$master getName] {
      {_ASAP7_75t_L$} {dict incr counts LVT}
      {_ASAP7_75t_R$} {dict incr counts RVT}
      {_ASAP7_75t_SL$} {dict incr counts SLVT}
      default {
        dict incr counts unknown
        lappend unknown [$master getName]
      }
    }
  }
  dict set counts unknown_masters [lsort -unique $unknown]
  return $counts
}

proc examples {items} {
  return [expr {[llength $items] > 0 ? " ([join [lrange $items 0 2] {, }])" : ""}]
}

proc standard_cells {counts} {
  return [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [dict get $counts unknown]}]
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? double($slvt) / $cells : 1.0}]
}

# DATABASES
# Each level is read into a database of its own.
set levels {}
foreach {level odb} [list rsq_slice $slice_odb rsq_top $top_odb] {
  if {![file exists $odb]} {
    verdict input_$level 0 "$odb is missing"
    continue
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $odb} message] || [$database getChip] eq "NULL"} {
    verdict input_$level 0 "$odb cannot be read: $message"
    continue
  }
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $level} {
    verdict input_$level 0 "$odb holds [$block getName], not $level"
    continue
  }
  if {$case_file ne ""} {
    source $case_file
  }
  dict set levels $level [count_cells $block]
}
if {[dict size $levels] != 2} {
  puts "VT SHARE FAIL: $failed inputs missing or unread"
  exit 1
}

# SHARES
set slice [dict get $levels rsq_slice]
set top [dict get $levels rsq_top]
set copies [dict get $top copies]
verdict slice_copies [expr {$copies == $planned_copies}] "$copies instances of $slice_master at the top, $planned_copies planned"

set all_label "all (top + $copies x slice)"
set slvt_all [expr {$copies * [dict get $slice SLVT] + [dict get $top SLVT]}]
set cells_all [expr {$copies * [standard_cells $slice] + [standard_cells $top]}]
puts [format "%-26s %8s %8s %8s %8s %8s" level cells LVT RVT SLVT "SLVT %"]
foreach level {rsq_slice rsq_top} {
  set counts [dict get $levels $level]
  set cells [standard_cells $counts]
  puts [format "%-26s %8d %8d %8d %8d %8.1f" $level $cells [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $counts SLVT] [expr {100 * [share [dict get $counts SLVT] $cells]}]]
}
puts [format "%-26s %8d %8d %8d %8d %8.1f" $all_label $cells_all \
  [expr {$copies * [dict get $slice LVT] + [dict get $top LVT]}] [expr {$copies * [dict get $slice RVT] + [dict get $top RVT]}] \
  $slvt_all [expr {100 * [share $slvt_all $cells_all]}]]
puts ""

foreach level {rsq_slice rsq_top} {
  set counts [dict get $levels $level]
  set fraction [share [dict get $counts SLVT] [standard_cells $counts]]
  set limit [dict get $limits $level]
  verdict vt_known_$level [expr {[dict get $counts unknown] == 0}] \
    "[dict get $counts unknown] standard cells of no known Vt[examples [dict get $counts unknown_masters]],\
     [dict get $counts excluded] fillers, decaps, taps and macros left out"
  verdict slvt_$level [expr {$fraction <= $limit}] [format "%.1f%% SLVT, limit %.0f%%" [expr {100 * $fraction}] [expr {100 * $limit}]]
}
set fraction [share $slvt_all $cells_all]
set limit [dict get $limits rsq_top]
verdict slvt_all [expr {$fraction <= $limit}] \
  [format "%.1f%% SLVT over the top and %d slices, limit %.0f%%" [expr {100 * $fraction}] $copies [expr {100 * $limit}]]

puts "VT SHARE [expr {$failed > 0 ? {FAIL} : {PASS}}]: $failed failed"
exit [expr {$failed > 0}]
