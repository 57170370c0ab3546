# Functional ECO on the released final database
# The cones of the changed registers come from the patched netlist (scripts/eco_cones.py). They replace
# the released cones, whose cells are removed once nothing reads them. Only new cells are placed, only
# the wires of touched nets are routed again, and every other cell keeps its place.

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set eco $::env(ECO_DIR)
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
source $eco/cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $eco/eco.rpt w]

proc fail {message} {
  puts "eco: $message"
  exit 1
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  return [expr {![string match ICG* [$master getName]]}]
}

# Changed registers
# Each changed register lets go of its released D net first.
set touched [dict create]
set work {}
foreach name $eco_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "register $name is not in the database"
  }
  set d_pin [$inst findITerm D]
  lappend work [$d_pin getNet]
  $d_pin disconnect
}

# Patched cones
proc target_net {block target} {
  lassign $target kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "cell $name is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    fail "no net for $target"
  }
  return $net
}

foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    set net [target_net $block [lrange $connection 1 end]]
    [$inst findITerm [lindex $connection 0]] connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}
foreach entry $eco_d_pins {
  lassign $entry name target
  set net [target_net $block $target]
  [[$block findInst $name] findITerm D] connect $net
  dict set touched [$net getName] 1
}
global_connect
puts $report "added cells: [llength $added]"

# Released cones
# A logic cell whose outputs drive nothing once the new cones are in is removed, and so on towards the
# registers, so that the gates and buffers of the old cones go with them.
set removed {}
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  dict set touched [$net getName] 1
  if {[sinks $net] > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![is_logic $driver]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  lappend work {*}$inputs
}

# Nets left with no pin at all go too
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts $report "removed cells: [llength $removed]"
foreach entry [lsort -index 0 $removed] {
  puts $report "  [join $entry { }]"
}
if {[llength $removed] != $eco_dead_count} {
  fail "[llength $removed] cells removed, where the released netlist gives $eco_dead_count"
}
puts $report "nets touched: [dict size $touched], removed: $nets_removed"

# Placement of the new cells
# Each new cell starts at the mean place of the placed cells on its nets, over a few passes so that
# cells that see only new cells follow the others. The fill is taken out for the legalization, every
# other cell is locked, and the fill is put back wherever no new cell stands.
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $new_names [$peer getName]] && ![dict exists $placed [$peer getName]]} {
          continue
        }
        lassign [$peer getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  fail "[expr {[llength $added] - [dict size $placed]}] new cells found no place to start from"
}

set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}

# Fill back where it does not overlap a new cell
set boxes [dict create]
foreach inst $added {
  set box [$inst getBBox]
  dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
foreach entry $fill {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $boxes $y]} {
    foreach box [dict get $boxes $y] {
      lassign $box left right
      if {$x < $right && $x_max > $left} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
puts $report "fill removed under new cells: [llength $fill_removed], fill added: $new_fill"

# Placed database, and the nets to route again
file mkdir $eco/place
write_db $eco/place/$design.odb
set out [open $eco/place/touched.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out

# Routing of the touched nets
# Their wires are destroyed and routed again, globally and then in detail, around the wires that stay.
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $eco/drc.rpt
puts $report "nets routed: [dict size $touched]"
check_antennas
check_wiring
global_connect

write_db $eco/final/$design.odb
write_def $eco/final/$design.def
write_verilog $eco/final/$design.v

# Parasitics and timing
# The stage fails if the change has left a path with negative slack, which would need a repair here.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $eco/final/$design.spef
set negative 0
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} \
      [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]] 0]
    puts $report [format "%s %s worst slack %.1f ps at %s" $corner $kind [expr {[$path slack] * 1e12}] \
      [get_full_name [$path endpoint]]]
    if {[$path slack] < 0} {
      set negative 1
    }
  }
}
foreach name $eco_registers {
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -to [get_pins "[string map {[ \\[ ] \\]} $name]/D"] -path_delay $delay \
      -corner $corner] 0]
    puts $report [format "%s %s %s slack %.1f ps" $name $corner $delay [expr {[$path slack] * 1e12}]]
  }
}
close $report
if {$negative} {
  fail "negative slack after the change, see $eco/eco.rpt"
}
