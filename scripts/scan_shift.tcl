set level $::env(SCAN_LEVEL)
set out $::env(SCAN_OUT)
set netlist_file $::env(SCAN_NETLIST)
set report_file $::env(SCAN_REPORT)
set blocks [expr {[info exists ::env(SCAN_BLOCKS)] ? $::env(SCAN_BLOCKS) : {}}]
set case_file [expr {[info exists ::env(SCAN_CASE)] ? $::env(SCAN_CASE) : ""}]
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set checked_bits 128
set clock_ports {core_clk reg_clk}
set time_limit 600

set findings 0
proc finding {text} {
  global findings level
  incr findings
  puts "SCAN $level: $text"
}

proc stop {text} {
  global level
  puts "SCAN SHIFT FAIL $level: $text"
  exit 1
}

file mkdir $out
set started [clock milliseconds]
foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    stop "$tool is not on PATH"
  }
}

# Names lose the backslash of escaped identifiers, as in the chain report.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# CHAIN REPORTS
# The flow lists each chain as its ports and length, then its flops from
# scan_in to scan_out.
proc report_chains {file} {
  if {![file exists $file]} {
    stop "missing chain report $file"
  }
  set chains [dict create]
  set channel [open $file]
  set current ""
  set number 0
  foreach line [split [read $channel] "\n"] {
    incr number
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\S+) clock (\S+) in (\S+) out (\S+) length ([0-9]+)$} $line -> index clock input output length]} {
      set current [plain $input]
      dict set chains $current [dict create index $index clock $clock out [plain $output] length $length flops {}]
    } elseif {$line eq "end"} {
      set current ""
    } elseif {$current ne "" && [regexp {^  (\S+)$} $line -> flop]} {
      dict with chains $current {
        lappend flops [plain $flop]
      }
    } else {
      close $channel
      stop "chain report $file line $number cannot be read: $line"
    }
  }
  close $channel
  dict for {input chain} $chains {
    if {[llength [dict get $chain flops]] != [dict get $chain length]} {
      stop "chain report $file lists [llength [dict get $chain flops]] flops for $input, whose length is [dict get $chain length]"
    }
  }
  return $chains
}

set report [report_chains $report_file]
set block_reports [dict create]
foreach {block block_netlist block_report} $blocks {
  dict set block_reports $block [report_chains $block_report]
}

# SELF-TEST BREAK
# A case names two chains of the report and a position. The SI pins of the
# flops at that position are swapped in a copy of the netlist, so that both
# chains cross over.
set simulated_netlist $netlist_file
if {$case_file ne ""} {
  source $case_file
  set swapped {}
  dict for {input chain} $report {
    if {[dict get $chain index] in $break_chains} {
      lappend swapped [lindex [dict get $chain flops] $break_position]
    }
  }
  if {[llength $swapped] != 2} {
    stop "the case $case_file names no two flops of the report"
  }
  if {![file exists $netlist_file]} {
    stop "missing netlist $netlist_file"
  }
  set channel [open $netlist_file]
  set text [read $channel]
  close $channel
  set connections {}
  foreach flop $swapped {
    set escaped [string map {\[ \\\[ \] \\\] . \\. $ \\$} $flop]
    if {![regexp -indices "\[ \\\\\]$escaped \[^;\]*?\\.SI\\((\[^)\]*)\\)" $text -> where]} {
      stop "the case flop $flop is not in the netlist"
    }
    lappend connections $where
  }
  lassign $connections first second
  if {[lindex $first 0] > [lindex $second 0]} {
    lassign [list $second $first] first second
  }
  set first_net [string range $text {*}$first]
  set second_net [string range $text {*}$second]
  set text [string replace $text {*}$second $first_net]
  set text [string replace $text {*}$first $second_net]
  set simulated_netlist $out/netlist_broken.v
  set channel [open $simulated_netlist w]
  puts -nonewline $channel $text
  close $channel
  puts "SCAN $level: the SI pins of [join $swapped { and }] are swapped in $simulated_netlist"
}

# NETLIST READING
# A structural netlist as written by OpenROAD: declarations, assigns and cell
# instances with named pins.
proc expand {module tokens} {
  global width
  if {[llength $tokens] == 0} {
    return {}
  }
  set first [lindex $tokens 0]
  if {$first eq "\{"} {
    set bits {}
    set part {}
    set depth 0
    foreach token [lrange $tokens 1 end-1] {
      if {$token eq "\{"} {incr depth}
      if {$token eq "\}"} {incr depth -1}
      if {$token eq "," && $depth == 0} {
        lappend bits {*}[expand $module $part]
        set part {}
      } else {
        lappend part $token
      }
    }
    lappend bits {*}[expand $module $part]
    return $bits
  }
  if {[regexp {^([0-9]+)'[bB]([01xXzZ_]+)$} $first -> size digits]} {
    return [lrepeat $size constant]
  }
  if {[regexp {^[0-9]+'} $first]} {
    return [list constant]
  }
  set name [plain $first]
  if {[llength $tokens] >= 4 && [lindex $tokens 1] eq "\["} {
    set high [lindex $tokens 2]
    set low [expr {[lindex $tokens 3] eq ":" ? [lindex $tokens 4] : $high}]
    set range [list $high $low]
  } elseif {[info exists width($module,$name)]} {
    set range $width($module,$name)
  } else {
    return [list $name]
  }
  lassign $range high low
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set index $high} {1} {incr index $step} {
    lappend bits "$name\[$index\]"
    if {$index == $low} break
  }
  return $bits
}

proc read_netlist {file} {
  global width ports port_bits instances assigns modules
  set channel [open $file]
  set text [read $channel]
  close $channel
  set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+|[^\s]} $text]
  set count [llength $tokens]
  set index 0
  set module ""
  while {$index < $count} {
    set token [lindex $tokens $index]
    switch -- $token {
      module {
        set module [plain [lindex $tokens [incr index]]]
        lappend modules $module
        set ports($module) {}
        set instances($module) {}
        set assigns($module) {}
        while {[lindex $tokens $index] ne ";"} {incr index}
        incr index
      }
      endmodule {
        set module ""
        incr index
      }
      input - output - inout - wire {
        set kind $token
        incr index
        set range {}
        if {[lindex $tokens $index] eq "\["} {
          set range [list [lindex $tokens [expr {$index + 1}]] [lindex $tokens [expr {$index + 3}]]]
          incr index 5
        }
        while {[set name [lindex $tokens $index]] ne ";"} {
          if {$name ne ","} {
            set name [plain $name]
            if {$range ne {}} {
              set width($module,$name) $range
            }
            if {$kind ne "wire"} {
              lappend ports($module) [list $name $kind]
            }
          }
          incr index
        }
        incr index
      }
      assign {
        set left {}
        incr index
        while {[lindex $tokens $index] ne "="} {
          lappend left [lindex $tokens $index]
          incr index
        }
        set right {}
        incr index
        while {[lindex $tokens $index] ne ";"} {
          lappend right [lindex $tokens $index]
          incr index
        }
        incr index
        lappend assigns($module) [list [expand $module $left] [expand $module $right] $left $right]
      }
      default {
        if {$module eq ""} {
          error "netlist $file: unexpected '$token' outside a module"
        }
        set master [plain $token]
        set raw_name [lindex $tokens [incr index]]
        set name [plain $raw_name]
        incr index
        if {[lindex $tokens $index] ne "("} {
          error "netlist $file: cannot read instance $name of $master"
        }
        incr index
        set pins {}
        while {[lindex $tokens $index] ne ")"} {
          if {[lindex $tokens $index] eq ","} {
            incr index
            continue
          }
          if {[lindex $tokens $index] ne "."} {
            error "netlist $file: instance $name has a connection by position"
          }
          set pin [plain [lindex $tokens [expr {$index + 1}]]]
          incr index 3
          set expression {}
          set depth 1
          while 1 {
            set token [lindex $tokens $index]
            if {$token eq "("} {incr depth}
            if {$token eq ")"} {
              incr depth -1
              if {$depth == 0} break
            }
            lappend expression $token
            incr index
          }
          incr index
          lappend pins $pin $expression
        }
        incr index
        if {[lindex $tokens $index] ne ";"} {
          error "netlist $file: instance $name is not closed"
        }
        incr index
        lappend instances($module) [list $name $master $pins $raw_name]
      }
    }
  }

  # Port bits in declaration order, most significant first
  foreach module $modules {
    foreach entry $ports($module) {
      lassign $entry name kind
      foreach bit [expand $module [list $name]] {
        set port_bits($module,$bit) $kind
      }
    }
  }
}

set modules {}
if {![file exists $simulated_netlist]} {
  stop "missing netlist $simulated_netlist"
}
if {[catch {read_netlist $simulated_netlist} message]} {
  stop $message
}
if {$level ni $modules} {
  stop "the netlist $simulated_netlist has no module $level"
}
foreach {block block_netlist block_report} $blocks {
  if {![file exists $block_netlist]} {
    stop "missing netlist $block_netlist of $block"
  }
  if {[catch {read_netlist $block_netlist} message]} {
    stop $message
  }
  if {$block ni $modules} {
    stop "the netlist $block_netlist has no module $block"
  }
}

# CELL MODELS FROM LIBERTY
# Only the cells that the netlists use are modelled. The Liberty boolean
# syntax is parsed into a tree, which is written out in Verilog or evaluated.
proc parse_function {text} {
  global function_tokens function_at
  set function_tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]} $text]
  set function_at 0
  set tree [parse_or]
  if {$function_at != [llength $function_tokens]} {
    error "cannot read the function '$text'"
  }
  return $tree
}

proc peek {} {
  global function_tokens function_at
  return [lindex $function_tokens $function_at]
}

proc parse_or {} {
  global function_at
  set tree [parse_and]
  while {[peek] in {+ |}} {
    incr function_at
    set tree [list or $tree [parse_and]]
  }
  return $tree
}

# Juxtaposed operands are ANDed, as in "A B".
proc parse_and {} {
  global function_at
  set tree [parse_xor]
  while 1 {
    set next [peek]
    if {$next in {* &}} {
      incr function_at
    } elseif {$next eq "" || $next in {+ | ) ^ '}} {
      break
    }
    set tree [list and $tree [parse_xor]]
  }
  return $tree
}

proc parse_xor {} {
  global function_at
  set tree [parse_unary]
  while {[peek] eq "^"} {
    incr function_at
    set tree [list xor $tree [parse_unary]]
  }
  return $tree
}

proc parse_unary {} {
  global function_at function_tokens
  set token [peek]
  incr function_at
  if {$token eq "!"} {
    set tree [list not [parse_unary]]
  } elseif {$token eq "("} {
    set tree [parse_or]
    if {[peek] ne ")"} {
      error "unbalanced parentheses in '[join $function_tokens]'"
    }
    incr function_at
  } elseif {$token in {0 1}} {
    set tree [list constant $token]
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set tree [list pin $token]
  } else {
    error "unexpected '$token' in '[join $function_tokens]'"
  }
  while {[peek] eq "'"} {
    incr function_at
    set tree [list not $tree]
  }
  return $tree
}

proc to_verilog {tree} {
  lassign $tree kind first second
  switch $kind {
    pin {return $first}
    constant {return "1'b$first"}
    not {return "~[to_verilog $first]"}
    and {return "([to_verilog $first] & [to_verilog $second])"}
    or {return "([to_verilog $first] | [to_verilog $second])"}
    xor {return "([to_verilog $first] ^ [to_verilog $second])"}
  }
}

proc evaluate {tree values} {
  lassign $tree kind first second
  switch $kind {
    pin {return [dict get $values $first]}
    constant {return $first}
    not {return [expr {![evaluate $first $values]}]}
    and {return [expr {[evaluate $first $values] && [evaluate $second $values]}]}
    or {return [expr {[evaluate $first $values] || [evaluate $second $values]}]}
    xor {return [expr {[evaluate $first $values] ^ [evaluate $second $values]}]}
  }
}

# Four-state evaluation over 0, 1 and x, as a simulator resolves it.
proc evaluate_x {tree values} {
  lassign $tree kind first second
  switch $kind {
    pin {return [dict get $values $first]}
    constant {return $first}
    not {
      set value [evaluate_x $first $values]
      return [expr {$value eq "x" ? "x" : !$value}]
    }
    and - or {
      set dominant [expr {$kind eq "and" ? 0 : 1}]
      set left [evaluate_x $first $values]
      set right [evaluate_x $second $values]
      if {$left eq $dominant || $right eq $dominant} {
        return $dominant
      }
      return [expr {$left eq "x" || $right eq "x" ? "x" : !$dominant}]
    }
    xor {
      set left [evaluate_x $first $values]
      set right [evaluate_x $second $values]
      return [expr {$left eq "x" || $right eq "x" ? "x" : $left ^ $right}]
    }
  }
}

proc tree_pins {tree} {
  lassign $tree kind first second
  switch $kind {
    pin {return [list $first]}
    constant {return {}}
    not {return [tree_pins $first]}
    default {return [concat [tree_pins $first] [tree_pins $second]]}
  }
}

# The cell's groups and attributes that the model needs: pins with their
# direction and function, ff, latch and the clock-gate kind.
proc read_cell {text name} {
  set cell [dict create name $name pins {} order {} storage {} gate {}]
  set depth 0
  set group ""
  set group_args ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind args]} {
      incr depth
      if {$depth == 2} {
        set group $kind
        set group_args [string map {\" {} " " {}} $args]
        if {$group eq "pin"} {
          dict set cell pins $group_args [dict create direction "" function ""]
          dict lappend cell order $group_args
        } elseif {$group in {ff latch}} {
          dict set cell storage [dict create kind $group variables [split $group_args ,]]
        } elseif {$group in {bus bundle}} {
          error "cell $name has a $group"
        }
      }
      continue
    }
    if {[string match "*\{" $line]} {
      incr depth
      continue
    }
    if {$line eq "\}"} {
      incr depth -1
      continue
    }
    if {![regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
      continue
    }
    if {$depth == 1 && $attribute eq "clock_gating_integrated_cell"} {
      dict set cell gate $value
    } elseif {$depth == 2 && $group eq "pin"} {
      dict set cell pins $group_args $attribute $value
    } elseif {$depth == 2 && $group in {ff latch}} {
      dict set cell storage $attribute $value
    }
  }
  return $cell
}

proc cell_inputs {cell} {
  set inputs {}
  foreach pin [dict get $cell order] {
    if {[dict get $cell pins $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  return $inputs
}

proc cell_outputs {cell} {
  set outputs {}
  foreach pin [dict get $cell order] {
    if {[dict get $cell pins $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  return $outputs
}

proc pin_attribute {cell pin attribute} {
  set attributes [dict get $cell pins $pin]
  return [expr {[dict exists $attributes $attribute] ? [dict get $attributes $attribute] : ""}]
}

proc edge_of {expression} {
  set tree [parse_function $expression]
  if {[lindex $tree 0] eq "pin"} {
    return "posedge [lindex $tree 1]"
  }
  if {[lindex $tree 0] eq "not" && [lindex $tree 1 0] eq "pin"} {
    return "negedge [lindex $tree 1 1]"
  }
  error "clock expression '$expression' is not a single pin"
}

# A flip-flop with one clock pin and no clear or preset becomes a sequential
# primitive, which Icarus runs several times faster than an always block. The
# table lists only the known next states, with ? where a pin does not matter,
# and leaves every other case at x. It is kept short because Icarus searches it
# at every clock edge. The output is delayed by 1 ps, because a primitive's
# output changes within the clock edge's own time step and the next flop of a
# chain would otherwise see it at once.
proc state_primitive {cell} {
  set storage [dict get $cell storage]
  if {$storage eq "" || [dict get $storage kind] ne "ff" || [dict exists $storage clear] || [dict exists $storage preset]} {
    return ""
  }
  set clock_tree [parse_function [dict get $storage clocked_on]]
  if {[lindex $clock_tree 0] eq "pin"} {
    set clock [lindex $clock_tree 1]
    lassign {(01) (?0) (1x)} active idle falling
  } elseif {[lindex $clock_tree 0] eq "not" && [lindex $clock_tree 1 0] eq "pin"} {
    set clock [lindex $clock_tree 1 1]
    lassign {(10) (?1) (0x)} active idle falling
  } else {
    return ""
  }
  set next [parse_function [dict get $storage next_state]]
  set data [lsort -unique [tree_pins $next]]
  if {$clock in $data || [llength $data] > 6} {
    return ""
  }
  set name "[dict get $cell name]_state"
  set lines [list "primitive $name (state, $clock, [join $data {, }]);" "  output state;" "  reg state;" \
               "  input $clock, [join $data {, }];" "  table"]
  set count [llength $data]
  set rows {}
  for {set code 0} {$code < int(pow(3, $count))} {incr code} {
    set values [dict create]
    set levels {}
    set rest $code
    foreach pin $data {
      set level [lindex {0 1 x} [expr {$rest % 3}]]
      set rest [expr {$rest / 3}]
      dict set values $pin $level
      lappend levels $level
    }
    set result [evaluate_x $next $values]
    if {$result ne "x"} {
      lappend rows [list $levels $result]
    }
  }
  for {set position 0} {$position < $count} {incr position} {
    set groups [dict create]
    foreach row $rows {
      lassign $row levels result
      dict lappend groups [list [lreplace $levels $position $position *] $result] [lindex $levels $position]
    }
    set rows {}
    dict for {key symbols} $groups {
      lassign $key levels result
      if {[llength [lsort -unique $symbols]] == 3} {
        set symbols {?}
      }
      foreach symbol $symbols {
        lappend rows [list [lreplace $levels $position $position $symbol] $result]
      }
    }
  }
  foreach row $rows {
    lassign $row levels result
    lappend lines "    $active [join $levels { }] : ? : $result ;"
  }
  lappend lines "    $idle [lrepeat $count ?] : ? : - ;" "    $falling [lrepeat $count ?] : ? : - ;"
  for {set index 0} {$index < $count} {incr index} {
    lappend lines "    ? [lreplace [lrepeat $count ?] $index $index *] : ? : - ;"
  }
  lappend lines "  endtable" "endprimitive"
  return [list $name $clock $data [join $lines "\n"]]
}

proc cell_model {cell} {
  set name [dict get $cell name]
  set inputs [cell_inputs $cell]
  set outputs [cell_outputs $cell]
  set lines [list "module $name ([join [concat $inputs $outputs] {, }]);"]
  foreach pin $inputs {
    lappend lines "  input $pin;"
  }
  foreach pin $outputs {
    lappend lines "  output $pin;"
  }
  set storage [dict get $cell storage]
  set gate [dict get $cell gate]
  if {$gate ne ""} {
    foreach pin $inputs {
      foreach role {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin} {
        if {[pin_attribute $cell $pin $role] eq "true"} {
          set gate_pin($role) $pin
        }
      }
    }
    set clock $gate_pin(clock_gate_clock_pin)
    set enable $gate_pin(clock_gate_enable_pin)
    switch $gate {
      latch_posedge_precontrol {set latched "$enable | $gate_pin(clock_gate_test_pin)"}
      latch_posedge_postcontrol {set latched $enable}
      default {error "cell $name is a clock gate of kind $gate"}
    }
    lappend lines "  reg IQ;" "  always @* if (!$clock) IQ = $latched;"
  } elseif {[set primitive [state_primitive $cell]] ne ""} {
    lassign $primitive primitive_name clock data table
    lassign [dict get $storage variables] state inverse
    set lines [concat [list $table] $lines]
    set direct ""
    set referenced {}
    foreach pin $outputs {
      set function [pin_attribute $cell $pin function]
      if {$function eq $state && $direct eq ""} {
        set direct $pin
      } else {
        lappend referenced {*}[tree_pins [parse_function $function]]
      }
    }
    if {$direct ne ""} {
      if {$state in $referenced || $inverse in $referenced} {
        lappend lines "  wire $state = $direct;"
      }
      lappend lines "  $primitive_name #0.001 u_state ($direct, $clock, [join $data {, }]);"
    } else {
      lappend lines "  wire $state;" "  $primitive_name #0.001 u_state ($state, $clock, [join $data {, }]);"
    }
    if {$inverse in $referenced} {
      lappend lines "  wire $inverse = ~$state;"
    }
  } elseif {$storage ne ""} {
    lassign [dict get $storage variables] state inverse
    lappend lines "  reg $state;" "  wire $inverse = ~$state;"
    set clear [expr {[dict exists $storage clear] ? [to_verilog [parse_function [dict get $storage clear]]] : ""}]
    set preset [expr {[dict exists $storage preset] ? [to_verilog [parse_function [dict get $storage preset]]] : ""}]
    set both [expr {[dict exists $storage clear_preset_var1] ? [dict get $storage clear_preset_var1] : "X"}]
    set both [dict get {L "1'b0" H "1'b1" X "1'bx" N "1'bx" T "1'bx"} $both]
    set asynchronous {}
    if {$clear ne ""} {
      lappend lines "  wire clear_on = $clear;"
      lappend asynchronous "clear_on"
    }
    if {$preset ne ""} {
      lappend lines "  wire preset_on = $preset;"
      lappend asynchronous "preset_on"
    }
    if {[dict get $storage kind] eq "ff"} {
      set next [to_verilog [parse_function [dict get $storage next_state]]]
      set events [list [edge_of [dict get $storage clocked_on]]]
      foreach signal $asynchronous {
        lappend events "posedge $signal"
      }
      set assign "<="
      lappend lines "  always @([join $events { or }])"
    } else {
      set next [to_verilog [parse_function [dict get $storage data_in]]]
      set enable [to_verilog [parse_function [dict get $storage enable]]]
      set assign "="
      lappend lines "  always @*"
    }
    if {$clear ne "" && $preset ne ""} {
      lappend lines "    if (clear_on && preset_on) $state $assign $both; else"
    }
    if {$clear ne ""} {
      lappend lines "    if (clear_on) $state $assign 1'b0; else"
    }
    if {$preset ne ""} {
      lappend lines "    if (preset_on) $state $assign 1'b1; else"
    }
    if {[dict get $storage kind] eq "ff"} {
      lappend lines "    $state $assign $next;"
    } else {
      lappend lines "    if ($enable) $state $assign $next;"
    }
  }
  foreach pin $outputs {
    if {[info exists direct] && $pin eq $direct} {
      continue
    }
    set function [pin_attribute $cell $pin function]
    if {$function eq ""} {
      set function [pin_attribute $cell $pin state_function]
    }
    if {$function eq ""} {
      error "output $pin of $name has no function"
    }
    if {[pin_attribute $cell $pin three_state] ne ""} {
      error "output $pin of $name is three-state"
    }
    lappend lines "  assign $pin = [to_verilog [parse_function $function]];"
  }
  lappend lines "endmodule"
  return [join $lines "\n"]
}

# A repeater has one input and one output whose function is that input or
# its inverse. Its polarity is 0 for a buffer and 1 for an inverter.
proc repeater_polarity {cell} {
  set inputs [cell_inputs $cell]
  set outputs [cell_outputs $cell]
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [dict get $cell storage] ne "" || [dict get $cell gate] ne ""} {
    return ""
  }
  set tree [parse_function [pin_attribute $cell [lindex $outputs 0] function]]
  set low [evaluate $tree [dict create [lindex $inputs 0] 0]]
  set high [evaluate $tree [dict create [lindex $inputs 0] 1]]
  if {$low == 0 && $high == 1} {return 0}
  if {$low == 1 && $high == 0} {return 1}
  return ""
}

# A scan flop is a flip-flop with SI and SE pins. For each output, the
# polarity from SI to that output in shift.
proc scan_outputs {cell} {
  set storage [dict get $cell storage]
  if {$storage eq "" || [dict get $storage kind] ne "ff" || "SI" ni [cell_inputs $cell] || "SE" ni [cell_inputs $cell]} {
    return {}
  }
  lassign [dict get $storage variables] state inverse
  set next [parse_function [dict get $storage next_state]]
  set result {}
  foreach pin [cell_outputs $cell] {
    set function [parse_function [pin_attribute $cell $pin function]]
    set values [dict create]
    foreach input [cell_inputs $cell] {
      dict set values $input 0
    }
    dict set values SE 1
    set polarity {}
    foreach shifted {0 1} {
      dict set values SI $shifted
      set stored [evaluate $next $values]
      set output [evaluate $function [dict create $state $stored $inverse [expr {!$stored}]]]
      lappend polarity [expr {$output ^ $shifted}]
    }
    if {[lindex $polarity 0] != [lindex $polarity 1]} {
      error "output $pin of [dict get $cell name] does not follow SI in shift"
    }
    lappend result $pin [lindex $polarity 0]
  }
  return $result
}

# Inputs that shift does not read: a scan flop's data inputs while SE is high,
# and a clock gate's enable, which its test pin overrides.
proc shift_free_pins {cell} {
  if {[dict get $cell gate] ne ""} {
    foreach pin [cell_inputs $cell] {
      if {[pin_attribute $cell $pin clock_gate_enable_pin] eq "true"} {
        return [list $pin]
      }
    }
    return {}
  }
  set storage [dict get $cell storage]
  if {[scan_outputs $cell] eq {}} {
    return {}
  }
  set next [parse_function [dict get $storage next_state]]
  set others [lsearch -all -inline -not -regexp [lsort -unique [tree_pins $next]] {^(SE|SI)$}]
  set inputs [concat SI $others]
  set free {}
  foreach pin $others {
    set independent 1
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
      set values [dict create SE 1]
      for {set index 0} {$index < [llength $inputs]} {incr index} {
        dict set values [lindex $inputs $index] [expr {($code >> $index) & 1}]
      }
      dict set values $pin 0
      set low [evaluate $next $values]
      dict set values $pin 1
      if {[evaluate $next $values] != $low} {
        set independent 0
      }
    }
    if {$independent} {
      lappend free $pin
    }
  }
  return $free
}

# Cells with no pin in any instance (taps and fillers) are physical only and
# have no Liberty, so they get an empty model.
set masters {}
set connected {}
foreach module $modules {
  foreach instance $instances($module) {
    dict set masters [lindex $instance 1] 1
    if {[llength [lindex $instance 2]] > 0} {
      dict set connected [lindex $instance 1] 1
    }
  }
}
set wanted {}
set physical {}
dict for {master unused} $masters {
  if {$master ni $modules && ![dict exists $connected $master]} {
    lappend physical $master
  } elseif {$master ni $modules && [regexp {_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend wanted $master
  }
}

# Cells already read are kept in a cache beside the runs, valid while the
# kit's files are unchanged.
set cache_file [file dirname $out]/liberty_cells.tcl
set signature {}
foreach file [lsort [glob -nocomplain $liberty_dir/asap7sc7p5t_*_SS_*]] {
  lappend signature [file tail $file] [file mtime $file]
}
set cells [dict create]
if {[file exists $cache_file]} {
  source $cache_file
  if {$cached_signature eq $signature} {
    set cells $cached_cells
  }
}
set cells_known [dict size $cells]

foreach {suffix threshold} {L LVT R RVT SL SLVT} {
  set missing {}
  foreach master [lsearch -all -inline $wanted *_ASAP7_75t_$suffix] {
    if {![dict exists $cells $master]} {
      lappend missing $master
    }
  }
  if {[llength $missing] == 0} {
    continue
  }
  set libraries [glob -nocomplain $liberty_dir/asap7sc7p5t_*_${threshold}_SS_*.lib $liberty_dir/asap7sc7p5t_*_${threshold}_SS_*.lib.gz]
  if {[llength $libraries] == 0} {
    stop "no $threshold Liberty in $liberty_dir"
  }
  foreach library [lsort $libraries] {
    set channel [open $library rb]
    if {[string match *.gz $library]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    foreach master $missing {
      set start [string first "cell ($master)" $text]
      if {$start < 0} {
        continue
      }
      set end [string first "\n  cell (" $text [expr {$start + 1}]]
      if {$end < 0} {
        set end [string length $text]
      }
      if {[catch {read_cell [string range $text $start $end] $master} cell]} {
        stop "Liberty of $master in $library: $cell"
      }
      dict set cells $master $cell
    }
    set still {}
    foreach master $missing {
      if {![dict exists $cells $master]} {
        lappend still $master
      }
    }
    set missing $still
    unset text
  }
  if {[llength $missing] > 0} {
    stop "no Liberty for [join $missing {, }]"
  }
}

if {[dict size $cells] > $cells_known} {
  set channel [open $cache_file w]
  puts $channel [list set cached_signature $signature]
  puts $channel [list set cached_cells $cells]
  close $channel
}

set models_file $out/cells.v
set channel [open $models_file w]
puts $channel "// Generated by scripts/scan_shift.tcl from the kit's Liberty, for the scan shift check."
puts $channel "`timescale 1ns/1ps"
foreach master $physical {
  puts $channel "module $master;\nendmodule"
}
set polarity [dict create]
set scan_pins [dict create]
set free_pins [dict create]
set output_pins [dict create]
dict for {master cell} $cells {
  if {[catch {
    puts $channel [cell_model $cell]
    dict set polarity $master [repeater_polarity $cell]
    dict set scan_pins $master [scan_outputs $cell]
    dict set free_pins $master [shift_free_pins $cell]
    dict set output_pins $master [cell_outputs $cell]
  } message]} {
    close $channel
    stop $message
  }
}
close $channel

# Macros take the project's own simulation models, which also give their
# output pins.
set macro_models {}
dict for {master unused} $masters {
  if {[dict exists $cells $master] || $master in $modules || $master in $physical} {
    continue
  }
  set found ""
  foreach file [glob -nocomplain models/*.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp "(^|\n)module $master\[ (\]\[^;\]*" $text header]} {
      set found $file
      set outputs {}
      foreach {match name} [regexp -all -inline {output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)} $header] {
        lappend outputs $name
      }
      dict set output_pins $master $outputs
    }
  }
  if {$found eq ""} {
    stop "no model for $master"
  }
  lappend macro_models $found
}

# CONNECTIVITY
# Each module's nets, merged across assigns, with the pins on them.
proc root {module bit} {
  global alias
  while {[info exists alias($module,$bit)]} {
    set bit $alias($module,$bit)
  }
  return $bit
}

foreach module $modules {
  foreach pair $assigns($module) {
    foreach left [lindex $pair 0] right [lindex $pair 1] {
      if {$left eq "" || $right eq "" || $left eq "constant" || $right eq "constant"} {
        continue
      }
      set left [root $module $left]
      set right [root $module $right]
      if {$left ne $right} {
        set alias($module,$left) $right
      }
    }
  }
  foreach instance $instances($module) {
    lassign $instance name master pins
    foreach {pin expression} $pins {
      set bits [expand $module $expression]
      if {[llength $bits] == 1} {
        set pin_bits [list $pin]
      } elseif {[info exists width($master,$pin)]} {
        set pin_bits [expand $master [list $pin]]
      } else {
        set pin_bits {}
        for {set index [expr {[llength $bits] - 1}]} {$index >= 0} {incr index -1} {
          lappend pin_bits "$pin\[$index\]"
        }
      }
      foreach bit $bits pin_bit $pin_bits {
        if {$bit eq "constant" || $bit eq ""} {
          continue
        }
        set net [root $module $bit]
        lappend pins_on($module,$net) [list $name $master $pin_bit]
        set net_of($module,$name,$pin_bit) $net
        lappend instance_pins($module,$name) $pin_bit
      }
    }
  }
}

# TRACING
# From a net, through repeaters, to what the scan path reaches next: the SI
# pin of a scan flop, the scan input of a block, or a scan output port.
proc reach {module net} {
  global pins_on polarity scan_pins port_bits net_of modules
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bit [array names port_bits $module,scan_out*] {
      set bit [string range $bit [string length $module,] end]
      if {[root $module $bit] eq $net} {
        lappend found [list port $bit $inverted]
      }
    }
    if {![info exists pins_on($module,$net)]} {
      continue
    }
    foreach entry $pins_on($module,$net) {
      lassign $entry name master pin
      if {$master in $modules} {
        if {[string match scan_in* $pin] && [info exists port_bits($master,$pin)]} {
          lappend found [list block $name $master $pin $inverted]
        }
      } elseif {$pin eq "SI" && [dict exists $scan_pins $master] && [dict get $scan_pins $master] ne {}} {
        lappend found [list flop $name $master $inverted]
      } elseif {[dict exists $polarity $master] && [dict get $polarity $master] ne ""} {
        set cell_inputs [cell_inputs [dict get $::cells $master]]
        if {$pin eq [lindex $cell_inputs 0]} {
          set output [lindex [cell_outputs [dict get $::cells $master]] 0]
          if {[info exists net_of($module,$name,$output)]} {
            lappend pending [list $net_of($module,$name,$output) [expr {$inverted ^ [dict get $polarity $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# Walks one chain inside a module from a scan input port bit. Returns the
# scan output reached, the module's own flops in order, the block segments
# passed and the inversion from input to output.
proc walk {module input} {
  global net_of scan_pins
  set flops {}
  set segments {}
  set inverted 0
  set visited [dict create]
  set net [root $module $input]
  while 1 {
    set targets [reach $module $net]
    if {[llength $targets] == 0} {
      set last [expr {[llength $flops] > 0 ? "after [lindex $flops end]" : "at $input"}]
      return [list status "breaks $last" flops $flops segments $segments inverted $inverted]
    }
    if {[llength $targets] > 1} {
      set names [lmap target $targets {lindex $target 1}]
      return [list status "forks after [lindex [concat $input $flops] end] to [join [lrange $names 0 2] {, }]" \
                flops $flops segments $segments inverted $inverted]
    }
    set target [lindex $targets 0]
    switch [lindex $target 0] {
      port {
        lassign $target kind bit step
        set inverted [expr {$inverted ^ $step}]
        return [list status ok out $bit flops $flops segments $segments inverted $inverted]
      }
      flop {
        lassign $target kind name master step
        if {[dict exists $visited $name]} {
          return [list status "loops back to $name" flops $flops segments $segments inverted $inverted]
        }
        dict set visited $name 1
        lappend flops $name
        lassign [dict get $scan_pins $master] pin shift
        if {[llength [dict get $scan_pins $master]] != 2} {
          return [list status "$name ($master) has more than one output" flops $flops segments $segments inverted $inverted]
        }
        set inverted [expr {$inverted ^ $step ^ $shift}]
        if {![info exists net_of($module,$name,$pin)]} {
          return [list status "breaks at the open $pin of $name" flops $flops segments $segments inverted $inverted]
        }
        set net $net_of($module,$name,$pin)
      }
      block {
        lassign $target kind name master pin step
        set inside [walk $master $pin]
        if {[dict get $inside status] ne "ok"} {
          return [list status "[dict get $inside status] in $name" flops $flops segments $segments inverted $inverted]
        }
        set exit [dict get $inside out]
        lappend segments [list instance $name master $master in $pin out $exit flops [dict get $inside flops] \
                            position [llength $flops]]
        set inverted [expr {$inverted ^ $step ^ [dict get $inside inverted]}]
        if {![info exists net_of($module,$name,$exit)]} {
          return [list status "breaks at the open $exit of $name" flops $flops segments $segments inverted $inverted]
        }
        set net $net_of($module,$name,$exit)
      }
    }
  }
}

proc first_difference {traced listed} {
  for {set index 0} {$index < max([llength $traced], [llength $listed])} {incr index} {
    if {[lindex $traced $index] ne [lindex $listed $index]} {
      return "at position $index the netlist has '[lindex $traced $index]' and the report '[lindex $listed $index]'"
    }
  }
  return ""
}

# Every scan input bit of the level starts a chain. Its own flops are held to
# the level's report, and each block segment to the block's report.
set inputs {}
foreach bit [array names port_bits $level,scan_in*] {
  lappend inputs [string range $bit [string length $level,] end]
}
set inputs [lsort -dictionary $inputs]
if {[llength $inputs] == 0} {
  stop "$level has no scan input"
}

set chain_table {}
set on_chain [dict create]
foreach input $inputs {
  if {![regexp {\[([0-9]+)\]$} $input -> bit]} {
    set bit 0
  }
  set walked [walk $level $input]
  set status [dict get $walked status]
  set flops [dict get $walked flops]
  set segments [dict get $walked segments]
  foreach flop $flops {
    dict set on_chain $flop 1
  }

  set listed 0
  if {[dict exists $report $input]} {
    set entry [dict get $report $input]
    set listed [dict get $entry length]
    if {$status eq "ok" && [dict get $entry out] ne [dict get $walked out]} {
      finding "chain $input ends at [dict get $walked out], the report says [dict get $entry out]"
    }
    set difference [first_difference $flops [dict get $entry flops]]
    if {$status eq "ok" && [llength $flops] != $listed} {
      finding "chain $input has [llength $flops] flops in the netlist and $listed in the report"
    }
    if {$status eq "ok" && $difference ne ""} {
      finding "chain $input differs from the report $difference"
    }
  } elseif {$status eq "ok" && ([llength $flops] > 0 || [llength $segments] == 0)} {
    finding "chain $input is not in the chain report"
  }
  foreach segment $segments {
    set block [dict get $segment master]
    set block_input [dict get $segment in]
    if {![dict exists $block_reports $block] || ![dict exists [dict get $block_reports $block] $block_input]} {
      finding "chain $input passes $block_input of [dict get $segment instance], which no chain report lists"
      continue
    }
    set entry [dict get $block_reports $block $block_input]
    incr listed [dict get $entry length]
    if {[dict get $entry out] ne [dict get $segment out]} {
      finding "chain $input leaves [dict get $segment instance] at [dict get $segment out], the report of $block says [dict get $entry out]"
    }
    set difference [first_difference [dict get $segment flops] [dict get $entry flops]]
    if {$difference ne ""} {
      finding "chain $input differs in [dict get $segment instance] from the report of $block $difference"
    }
  }
  if {$status ne "ok"} {
    finding "chain $input cannot be traced: it $status"
    set inverted [expr {$listed % 2}]
  } else {
    set inverted [dict get $walked inverted]
  }
  if {$listed == 0} {
    finding "chain $input has no length in any chain report"
    continue
  }
  lappend chain_table [list $bit $listed $inverted]
}

dict for {input entry} $report {
  if {$input ni $inputs} {
    finding "the report lists $input, which $level does not have"
  }
}

set unchained 0
foreach instance $instances($level) {
  lassign $instance name master
  if {[dict exists $scan_pins $master] && [dict get $scan_pins $master] ne {} && ![dict exists $on_chain $name]} {
    incr unchained
  }
}
if {$unchained > 0} {
  finding "$unchained scan flops of $level are on no chain"
}

# SHIFT CONE
# Only the logic that reaches a scan flop's clock, SE or SI pin, or a scan
# output, is simulated. The inputs that shift does not read are driven X
# instead of their logic, so a chain that does depend on them still fails.
proc drives {module master pin} {
  global output_pins port_bits modules
  if {[dict exists $output_pins $master]} {
    return [expr {[regsub {\[[0-9]+\]$} $pin {}] in [dict get $output_pins $master]}]
  }
  if {$master in $modules} {
    return [expr {[info exists port_bits($master,$pin)] && $port_bits($master,$pin) eq "output"}]
  }
  return 1
}

proc input_nets {module name master} {
  global instance_pins net_of free_pins modules output_pins
  set nets {}
  if {$master in $modules} {
    foreach pin [shift_cone $master] {
      if {[info exists net_of($module,$name,$pin)]} {
        lappend nets $net_of($module,$name,$pin)
      }
    }
    return $nets
  }
  set free [expr {[dict exists $free_pins $master] ? [dict get $free_pins $master] : {}}]
  set outputs [expr {[dict exists $output_pins $master] ? [dict get $output_pins $master] : {}}]
  if {[info exists instance_pins($module,$name)]} {
    foreach pin $instance_pins($module,$name) {
      if {$pin ni $free && [regsub {\[[0-9]+\]$} $pin {}] ni $outputs} {
        lappend nets $net_of($module,$name,$pin)
      }
    }
  }
  return $nets
}

# Returns the input port bits of a module that its cone reaches.
proc shift_cone {module} {
  global cone_inputs instances kept pins_on port_bits scan_pins modules
  if {[info exists cone_inputs($module)]} {
    return $cone_inputs($module)
  }
  set inputs_of [dict create]
  set pending {}
  foreach key [array names port_bits $module,*] {
    set bit [string range $key [string length $module,] end]
    if {$port_bits($key) eq "input"} {
      dict lappend inputs_of [root $module $bit] $bit
    } elseif {[string match scan_out* $bit]} {
      lappend pending [root $module $bit]
    }
  }
  foreach instance $instances($module) {
    lassign $instance name master
    if {$master in $modules || ([dict exists $scan_pins $master] && [dict get $scan_pins $master] ne {})} {
      set kept($module,$name) 1
      lappend pending {*}[input_nets $module $name $master]
    }
  }
  set reached {}
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict exists $inputs_of $net]} {
      lappend reached {*}[dict get $inputs_of $net]
    }
    if {![info exists pins_on($module,$net)]} {
      continue
    }
    foreach entry $pins_on($module,$net) {
      lassign $entry name master pin
      if {![info exists kept($module,$name)] && [drives $module $master $pin]} {
        set kept($module,$name) 1
        lappend pending {*}[input_nets $module $name $master]
      }
    }
  }
  set cone_inputs($module) [lsort -unique $reached]
  return $cone_inputs($module)
}

proc identifier {name} {
  return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? $name : "\\$name "}]
}

proc write_cone {channel module} {
  global ports width instances assigns kept free_pins
  puts $channel "module $module ([join [lmap entry $ports($module) {lindex $entry 0}] {, }]);"
  set declared {}
  foreach entry $ports($module) {
    lassign $entry name kind
    set range [expr {[info exists width($module,$name)] ? "\[[join $width($module,$name) :]\] " : ""}]
    puts $channel "  $kind $range[identifier $name];"
    dict set declared $name 1
  }
  foreach key [array names width $module,*] {
    set name [string range $key [string length $module,] end]
    if {![dict exists $declared $name]} {
      puts $channel "  wire \[[join $width($key) :]\] [identifier $name];"
    }
  }
  foreach pair $assigns($module) {
    puts $channel "  assign [join [lindex $pair 2] { }] = [join [lindex $pair 3] { }] ;"
  }
  set count 0
  foreach instance $instances($module) {
    lassign $instance name master pins raw_name
    if {![info exists kept($module,$name)]} {
      continue
    }
    incr count
    set free [expr {[dict exists $free_pins $master] ? [dict get $free_pins $master] : {}}]
    set connections {}
    set bus_bits [dict create]
    foreach {pin expression} $pins {
      if {$pin in $free} {
        lappend connections ".$pin\(1'bx\)"
      } elseif {[regexp {^(.+)\[([0-9]+)\]$} $pin -> base bit] && [info exists width($master,$base)]} {
        dict set bus_bits $base $bit [join $expression { }]
      } else {
        lappend connections ".$pin\([join $expression { }] \)"
      }
    }

    # A block's bus pins written bit by bit are gathered into one connection
    dict for {base connected} $bus_bits {
      lassign $width($master,$base) high low
      set parts {}
      for {set bit $high} {1} {incr bit [expr {$high >= $low ? -1 : 1}]} {
        if {[dict exists $connected $bit]} {
          lappend parts "[dict get $connected $bit] "
        } else {
          puts $channel "  wire [identifier open_${name}_${base}_$bit];"
          lappend parts [identifier open_${name}_${base}_$bit]
        }
        if {$bit == $low} break
      }
      lappend connections ".$base\(\{[join $parts {, }]\}\)"
    }
    puts $channel "  $master $raw_name ([join $connections {, }]);"
  }
  puts $channel "endmodule"
  return $count
}

set cone_netlist $out/shift_netlist.v
set channel [open $cone_netlist w]
puts $channel "// Generated by scripts/scan_shift.tcl: the shift cone of $level, cut from [file tail $simulated_netlist]."
set cone_cells {}
foreach module [concat [lmap {block block_netlist block_report} $blocks {set block}] $level] {
  shift_cone $module
  lappend cone_cells "$module [write_cone $channel $module] of [llength $instances($module)]"
}
close $channel
puts "SCAN $level: simulating the shift cone, cells [join $cone_cells {, }]"

# SHIFT SIMULATION
# The wrapper ties every clock to the shift clock, scan_en and scan_mode high
# and every other input low.
set lines [list "module scan_dut (input shift_clk, input \[[expr {[llength $inputs] - 1}]:0\] scan_in, output \[[expr {[llength $inputs] - 1}]:0\] scan_out);"]
lappend lines "  $level dut ("
set connections {}
foreach entry $ports($level) {
  lassign $entry name kind
  if {$name in {scan_in scan_out}} {
    lappend connections "    .$name\($name\)"
  } elseif {$kind eq "input" && $name in $clock_ports} {
    lappend connections "    .$name\(shift_clk\)"
  } elseif {$kind eq "input" && $name in {scan_en scan_mode}} {
    lappend connections "    .$name\(1'b1\)"
  } elseif {$kind eq "input"} {
    lappend connections "    .$name\('0\)"
  } else {
    lappend connections "    .$name\(\)"
  }
}
lappend lines [join $connections ",\n"] "  );" "endmodule"
set channel [open $out/scan_dut.v w]
puts $channel [join $lines "\n"]
close $channel

set channel [open $out/chains.txt w]
set longest 0
foreach row $chain_table {
  puts $channel [join $row " "]
  set longest [expr {max($longest, [lindex $row 1])}]
}
close $channel

set sources [list tb/scan/rsq_scan_shift_tb.sv $out/scan_dut.v $models_file $cone_netlist]
lappend sources {*}[lsort -unique $macro_models]
set vvp $out/shift.vvp
set compile_log $out/compile.log
if {[catch {exec iverilog -g2012 -s rsq_scan_shift_tb -o $vvp \
              -Prsq_scan_shift_tb.CHAINS=[llength $chain_table] \
              -Prsq_scan_shift_tb.CYCLES=[expr {$longest + $checked_bits}] \
              -Prsq_scan_shift_tb.CHECKED_BITS=$checked_bits \
              {*}$sources > $compile_log 2>@1}]} {
  set channel [open $compile_log]
  puts [join [lrange [split [read $channel] "\n"] 0 4] "\n"]
  close $channel
  stop "compile error, see $compile_log"
}

set run_log $out/run.log
set code 0
if {[catch {exec timeout $time_limit vvp -n $vvp +chains=$out/chains.txt > $run_log 2>@1} message options]} {
  set code [lindex [dict get $options -errorcode] 2]
}
set channel [open $run_log]
set run [split [read $channel] "\n"]
close $channel
if {$code == 124} {
  stop "time-out after $time_limit s"
}
set done ""
foreach line $run {
  if {[string match "SHIFT *" $line]} {
    if {[string match "SHIFT DONE*" $line]} {
      set done $line
    } elseif {![string match "SHIFT chain * passed*" $line]} {
      finding [string range $line 6 end]
    }
  }
}
if {$done eq "" || $code != 0} {
  finding "the shift bench ended with no result (exit $code), see $run_log"
}

set seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
set lengths [lsort -unique [lmap row $chain_table {lindex $row 1}]]
if {$findings > 0} {
  puts "SCAN SHIFT FAIL $level: $findings findings, [llength $chain_table] chains, lengths [join $lengths { }] ($seconds s)"
  exit 1
}
puts "SCAN SHIFT PASS $level: [llength $chain_table] chains of [join $lengths { or }] flops, each traced as reported,\
      $checked_bits bits seen at every scan_out after exactly its length ($seconds s)"
