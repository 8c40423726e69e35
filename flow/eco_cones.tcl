source [file dirname [info script]]/common.tcl
source $flow_dir/scan.tcl

# Finds the fan-in cones of the changed registers in the patched netlist and
# writes them as a patch for the routed database. A cone ends at registers,
# macros, ports and every named net that the routed database has outside the
# changed modules, since those carry the same function in both netlists.

# NAMES OF THE ROUTED DATABASE
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
# Output port nets are left out, so that no patch gate loads a slice pin.
set base_nets [dict create]
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    dict set base_nets [plain_name [$net getName]] 1
  }
}
set base_insts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set base_insts [plain_name [$inst getName]] [[$inst getMaster] getName]
  }
}

# PATCHED NETLIST
# The database keeps the technology and the masters, so the patched netlist
# is linked against the same LEF as the routed slice.
odb::dbChip_destroy [[ord::get_db] getChip]
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]

set changed_paths {}
set listing [open $::env(ECO_INSTANCES)]
foreach line [split [read $listing] "\n"] {
  if {[llength $line] == 2 && [lindex $line 0] in $::env(ECO_MODULES)} {
    lappend changed_paths [lindex $line 1]
  }
}
close $listing
if {[llength $changed_paths] == 0} {
  error "no instance of the changed modules $::env(ECO_MODULES)"
}

proc in_changed_module {name} {
  global changed_paths
  set name [plain_name $name]
  foreach path $changed_paths {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

proc is_state {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [string match DFF* $name] || [string match SDF* $name]
    || [string match ICG* $name] || [string match ASYNC* $name]}]
}

proc public_net {name} {
  return [expr {![regexp {^_\d+_$} $name] && [string first "\$" $name] < 0}]
}

# CONES
# Each net of the patched netlist becomes one reference: a net or a pin of
# the routed database, or a net of the patch.
set references [dict create]
set cells {}
set visited [dict create]

proc net_reference {net} {
  global references cells visited base_nets base_insts
  set name [$net getName]
  if {[dict exists $references $name]} {
    return [dict get $references $name]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set references $name [list port [$bterm getName]]
      return [dict get $references $name]
    }
  }
  if {[public_net $name] && [dict exists $base_nets [plain_name $name]] && ![in_changed_module $name]} {
    dict set references $name [list net [plain_name $name]]
    return [dict get $references $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "the patched net $name has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[is_state $master]} {
    if {![dict exists $base_insts [plain_name [$inst getName]]]} {
      error "the register or macro [$inst getName] is not in the routed database"
    }
    dict set references $name [list pin [plain_name [$inst getName]] [[$driver getMTerm] getName]]
    return [dict get $references $name]
  }
  dict set references $name [list patch $name]
  if {![dict exists $visited [$inst getName]]} {
    dict set visited [$inst getName] 1
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$iterm isInputSignal] == 0 && [$iterm isOutputSignal] == 0} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend pins [[$iterm getMTerm] getName] [list patch [$pin_net getName]]
      } else {
        lappend pins [[$iterm getMTerm] getName] [net_reference $pin_net]
      }
    }
    lappend cells [list [$inst getName] [$master getName] $pins]
  }
  return [dict get $references $name]
}

set registers {}
foreach inst [$block getInsts] {
  if {![in_changed_module [$inst getName]] || ![is_state [$inst getMaster]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    continue
  }
  if {![dict exists $base_insts [plain_name [$inst getName]]]} {
    error "the patched netlist has a new register [$inst getName], which this script does not place"
  }
  lappend registers [list [plain_name [$inst getName]] [net_reference [$data getNet]]]
}

# PATCH
set patch [open $::env(ECO_DIR)/patch.tcl w]
foreach cell $cells {
  puts $patch [list cell {*}$cell]
}
foreach register $registers {
  puts $patch [list register {*}$register]
}
close $patch
puts "patch: [llength $cells] cells, [llength $registers] registers of $changed_paths"
