# Layout checks on the final design (routed, hold-fixed and filled) in one mode, one line an item in
# build/final/checks_MODE.rpt. The router's violations come from its last run, in the hold stage.

set corners {slow fast typical}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/final/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(MODE)
set out [open $build/final/checks_$mode.rpt w]

# Constraints that match nothing
# The object queries are wrapped while the constraints are read, and every empty answer is counted.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename plain_$query $query
}
foreach entry $unmatched {
  puts "unmatched: $entry"
}
puts $out "unmatched_constraints_$mode [llength $unmatched]"

set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Unconstrained endpoints
# Input ports that drive nothing are listed as unconstrained endpoints too. They have no path to
# constrain, so they are counted apart as unread inputs, which the structure check of sign-off judges.
# An answer that is neither empty nor a list of the count that it states stays unparsed, and fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
puts $text
set count 0
set unread 0
if {[string trim $text] ne ""} {
  set count unparsed
  if {[regexp {(\d+) unconstrained endpoints?} $text -> total]} {
    set names [regexp -all -inline -line {^\s+\S+$} $text]
    if {[llength $names] == $total} {
      foreach name $names {
        set port [get_ports -quiet [string trim $name]]
        if {$port ne "" && [get_property $port direction] eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
          incr unread
        }
      }
      set count [expr {$total - $unread}]
    }
  }
}
puts $out "unconstrained_endpoints_$mode $count"
puts $out "unread_inputs_$mode $unread"

# Slack at every corner
foreach corner $corners {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "check_layout: no $kind path in mode $mode at the $corner corner"
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
    puts $out [format "%s_slack_%s_%s %.1f" $kind $mode $corner [expr {$worst * 1e12}]]
  }
}

if {$mode ne "func"} {
  close $out
  exit
}

# Macros: fixed, inside the die, on the grid, apart
set macros {}
set illegal 0
set die [$block getDieArea]
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    puts "illegal macro: $name is [$inst getPlacementStatus]"
    incr illegal
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "illegal macro: $name lies outside the die"
    incr illegal
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "illegal macro: $name is off the manufacturing grid"
    incr illegal
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      puts "illegal macro: $name overlaps $other_name"
      incr illegal
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $out "macros [llength $macros]"
puts $out "illegal_macros $illegal"

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts $out "unconnected_supply $unconnected"

# Signal nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set ends [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$ends > 1 && [$net getWire] eq "NULL"} {
    if {$unrouted < 10} {
      puts "unrouted: [$net getName]"
    }
    incr unrouted
  }
}
puts $out "unrouted_nets $unrouted"

# Router violations, from the router's own report
set report [open $build/hold/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts $out "router_violations $violations"

close $out
