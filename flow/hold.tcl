# Hold on the routed design: delay buffers at the endpoints that extraction leaves short of hold

set corners {slow fast typical}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/route/$design.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set ::clock_tree_built 1
set_extraction_rules_file $platform/rcx_patterns.rules

# The repairs of the routing stage work on estimated wires. A path from scan_en that met 8 ps there
# missed hold by 16.6 ps in sign-off (run 22), because its gated capture branch came 25 ps later once
# routed. Here every endpoint under 4 ps in any mode and corner, with extracted wires, gets delay.
set fix_margin 4.0
set buffer_ps 8.0

proc short_endpoints {mode} {
  global corners fix_margin
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing
  set short {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $fix_margin] {
      set pin [get_full_name [$path endpoint]]
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
        dict set short $pin $slack
      }
    }
  }
  return $short
}

# Short endpoints over both modes
set short {}
foreach mode {shift func} {
  dict for {pin slack} [short_endpoints $mode] {
    if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
      dict set short $pin $slack
    }
  }
}
set report [open $build/hold/fixed.txt w]
puts "hold: [dict size $short] endpoints under $fix_margin ps"

# Delay buffers
# One BUFx2 adds about 10 ps at FF to a short link, so each endpoint gets one buffer for every 8 ps
# that it lacks.
set added {}
set index 0
dict for {pin slack} $short {
  set count [expr {int(ceil(($fix_margin - $slack) / $buffer_ps))}]
  for {set step 0} {$step < $count} {incr step} {
    lappend added [insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name hold_route_$index -net_name hold_route_net_$index]
    incr index
  }
  puts $report [format "%s %.1f ps, %d buffers" $pin $slack $count]
}
close $report

# Placement of the new buffers
# The new buffers stand at their loads, and only they move in the legalization.
remove_fillers
set new_names [lmap inst $added { get_name $inst }]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
  }
}
join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Routing of the touched nets
global_route -start_incremental
foreach name $new_names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build/hold/drc.rpt
check_wiring
global_connect

# Result
foreach mode {shift func} {
  set left [short_endpoints $mode]
  dict for {pin slack} $left {
    if {$slack < 0} {
      error "hold: $pin still $slack ps short in $mode"
    }
  }
  puts "hold: $mode, [dict size $left] endpoints under $fix_margin ps, none short"
}

write_db $build/hold/$design.odb
write_def $build/hold/$design.def
write_verilog $build/hold/$design.v
