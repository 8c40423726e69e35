source [file dirname [info script]]/eco_common.tcl

load_design_corners $out/5_eco_guides.odb {SS FF}
set ::clock_tree_built 1
flow_setup $::env(SDC_FILE)
set block [ord::get_db_block]
set report [open $out/reports/eco_summary.txt a]

# DETAILED ROUTE
# The router stops with DRT-1231 where a pin of a net that kept its wires
# has lost its access points to a new neighbour. Each net named there loses
# its wires too, and the route starts again, six times at most: route-9's
# top ECO met a new such pin at each of its first three attempts.
set route_command [list detailed_route -droute_end_iter 64 -or_seed 1 -verbose 1 \
  -output_drc $out/reports/5_eco_drc.rpt -drc_report_iter_step 8]
# A level may route every net again from its guides (eco_route_all): route-9's
# top ECO gave 18,644 of 103,972 nets new guides, its router's first pass
# took as long as a full route's, and each of three attempts stopped about
# 10 minutes in on another pin without an access point (DRT-1231).
if {[info exists eco_route_all] && $eco_route_all} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts $report "every net routed again from its guides: $destroyed nets lose their wires"
  flush $report
}

# A repair that changed no net leaves every wire in place, and the router,
# which visits the whole block on its first pass (8 min 37 s on 10 threads
# in the slice's ECO of signoff-4), is not run.
set route_text ""
if {[design_is_routed]} {
  puts $report "detailed route skipped: the repair left every net with its wires"
  flush $report
}
for {set attempt 1} {![design_is_routed]} {incr attempt} {
  if {![catch {tee -variable route_text $route_command} message]} {
    break
  }
  set access_nets [dict create]
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $route_text] {
    # The router prints names as the database keeps them, with escaped
    # brackets, so each is looked up as printed and unescaped.
    foreach printed [split $line " \t,;:()'\""] {
      set printed [string trimright $printed .]
      foreach token [lsort -unique [list $printed [string map {\\ ""} $printed]]] {
        set slash [string last / $token]
        set inst [expr {$slash > 0 ? [$block findInst [string range $token 0 [expr {$slash - 1}]]] : "NULL"}]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set access_nets [[$iterm getNet] getName] [$iterm getNet]
          }
        } elseif {[set net [$block findNet $token]] ne "NULL"} {
          dict set access_nets $token $net
        }
      }
    }
  }
  if {$attempt == 6 || [dict size $access_nets] == 0} {
    error "detailed route stopped ($message) after $attempt attempts, and no net to unroute was found in its messages"
  }
  dict for {name net} $access_nets {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $report "detailed route attempt $attempt stopped ($message): [dict size $access_nets] more nets lose their wires, first [lindex [dict keys $access_nets] 0]"
  flush $report
}
unset route_text
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
global_connect
check_supplies
write_stage 5_eco

# REPORTS
read_routed_parasitics $out/5_eco.spef {ss ff}
remeasure_port_budgets
puts $report [eco_figures after]
close $report
report_timing_summary 5_eco
stage_summary 5_eco $out/reports/eco_stage_summary.txt
