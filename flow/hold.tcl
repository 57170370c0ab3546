# Taps and hold on the routed design: the six taps evened out, and delay buffers at the endpoints that
# extraction leaves short of hold

set corners {slow fast typical}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/route/$design.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set ::clock_tree_built 1
set_extraction_rules_file $platform/rcx_patterns.rules

# New or changed cells
# They stand where they were put, and only they move in the legalization. Their nets are routed again,
# clock nets too.
proc place_and_route {names report} {
  set block [ord::get_db_block]
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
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
  global_route -start_incremental
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report
  check_wiring
  route_again $report
  global_connect
}

# Taps evened out on extracted wires
# The taps were balanced on the global router's estimate, which put the read lane's port registers
# latest in run 27 where extraction put them 20 ps early, and left the banks where the estimate put them:
# the whole tree's skew in sign-off went from 31.6 ps in release 2.0 to 65.4 ps in 2.1 (run 31). Here
# each of the six taps steps along a ladder of tap cells and delay buffers ahead of it, on extracted
# wires, until its mean comes within 3 ps of the latest of the six, and keeps the step that came
# nearest. A region with port registers is measured on them, so that they meet across the lanes and the
# center, and a bank on all its registers.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set port_registers [port_register_names]
set trim_regions {B0 B1 B2 read_lane center write_lane}

proc port_mean {region} {
  global block port_registers
  set tap_output [[[$block findInst clkbuf_tap_$region] findITerm Y] getNet]
  set all {}
  set ports {}
  foreach entry [registers_below $tap_output] {
    set iterm [lindex $entry 0]
    set at [arrival $iterm]
    lappend all $at
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      lappend ports $at
    }
  }
  if {[llength $all] == 0} {
    error "hold: no register below the tap of $region"
  }
  return [mean_of [expr {[llength $ports] > 0 ? $ports : $all}]]
}

# Trim buffers ahead of a tap, and its cell; returns the names of the cells that changed
proc set_trim {region delays size} {
  global block
  set db [ord::get_db]
  set tap [$block findInst clkbuf_tap_$region]
  set changed [list clkbuf_tap_$region]
  set feed [[$tap findITerm A] getNet]
  set first [$block findInst clkbuf_trim_${region}_0]
  if {$first ne "NULL"} {
    set feed [[$first findITerm A] getNet]
  }
  for {set index 0} {[set old [$block findInst clkbuf_trim_${region}_$index]] ne "NULL"} {incr index} {
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  lassign [$tap getLocation] x y
  for {set index 0} {$index < $delays} {incr index} {
    set net [odb::dbNet_create $block clknet_trim_${region}_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_trim_${region}_$index]
    $buffer setLocation $x [expr {$y + 270 * ($index + 1)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
    lappend changed [$buffer getName]
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $feed
  $tap swapMaster [$db findMaster $size]
  $tap setPlacementStatus PLACED
  return $changed
}

unset_dont_touch [get_cells clkbuf_tap_*]
extract_parasitics -for_timing

# Port registers far from their region's mean
# The port budgets count from the port registers' mean arrival, and their spread is bounded at 20 ps at
# SS, but the tree builder balances a region's leaves only coarsely. In run 53 the write ingress's
# demand_ready register hung on a leaf 11.7 ps after the mean, and the port registers spread over
# 21.6 ps. A port register on an ungated leaf more than 6 ps from its region's port mean moves to the
# ungated leaf within 25 um whose registers lie nearest that mean, where that is 3 ps nearer. The moves
# come ahead of the tap trim, since rerouting the leaves' feeds shifts the region's mean.
set moved {}
set reach [expr {25 * [$block getDbUnitsPerMicron]}]
foreach region $trim_regions {
  set mean [port_mean $region]
  set tap_output [[[$block findInst clkbuf_tap_$region] findITerm Y] getNet]
  set entries [registers_below $tap_output]
  set leaves [dict create]
  foreach entry $entries {
    lassign $entry iterm gate
    if {$gate eq ""} {
      dict lappend leaves [[$iterm getNet] getName] [arrival $iterm]
    }
  }
  foreach entry $entries {
    lassign $entry iterm gate
    set inst [$iterm getInst]
    if {$gate ne "" || ![dict exists $port_registers [$inst getName]]} {
      continue
    }
    set at [arrival $iterm]
    if {abs($at - $mean) <= 6.0} {
      continue
    }
    lassign [$inst getLocation] x y
    set old_net [$iterm getNet]
    set best_net NULL
    set best_at $at
    dict for {name arrivals} $leaves {
      set net [$block findNet $name]
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$net eq $old_net || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} {
        continue
      }
      set leaf_at [mean_of $arrivals]
      if {abs($leaf_at - $mean) + 3.0 < abs($best_at - $mean)} {
        set best_net $net
        set best_at $leaf_at
        set best_driver $driver
      }
    }
    if {$best_net ne "NULL"} {
      foreach pin [$old_net getITerms] {
        if {[$pin isOutputSignal]} {
          lappend moved [[$pin getInst] getName]
        }
      }
      $iterm disconnect
      $iterm connect $best_net
      lappend moved [$inst getName] [$best_driver getName]
      puts [format "hold: port register %s moves from %.1f ps to a leaf at %.1f, mean %.1f" [$inst getName] $at \
        $best_at $mean]
    }
  }
}
if {[llength $moved] > 0} {
  place_and_route [lsort -unique $moved] $build/hold/trim_drc.rpt
  extract_parasitics -for_timing
  foreach region $trim_regions {
    puts [format "hold: %s port registers at %.1f ps after the moves" $region [port_mean $region]]
  }
}

foreach region $trim_regions {
  set reached($region) [port_mean $region]
  set size($region) [[[$block findInst clkbuf_tap_$region] getMaster] getName]
  set best($region) [list 0 $size($region) $reached($region)]
}

# The latest region gives back one of the tree stage's delay buffers first, where it has one and the
# six spread over more than 10 ps, so that the trim adds less delay to the others.
set latest [lindex $trim_regions 0]
set earliest $latest
foreach region $trim_regions {
  if {$reached($region) > $reached($latest)} {
    set latest $region
  }
  if {$reached($region) < $reached($earliest)} {
    set earliest $region
  }
}
set delays [llength [get_cells -quiet clkbuf_tap_${latest}_delay_*]]
if {$delays > 0 && $reached($latest) - $reached($earliest) > 10.0} {
  set last [$block findInst clkbuf_tap_${latest}_delay_[expr {$delays - 1}]]
  set feed [[$last findITerm A] getNet]
  set net [[$last findITerm Y] getNet]
  odb::dbInst_destroy $last
  odb::dbNet_destroy $net
  [[$block findInst clkbuf_tap_$latest] findITerm A] connect $feed
  place_and_route [list clkbuf_tap_$latest] $build/hold/trim_drc.rpt
  extract_parasitics -for_timing
  puts [format "hold: %s gives back a delay buffer, from %.1f ps to %.1f" $latest $reached($latest) \
    [set reached($latest) [port_mean $latest]]]
  foreach region $trim_regions {
    set reached($region) [port_mean $region]
    set best($region) [list 0 $size($region) $reached($region)]
  }
}
set target [tcl::mathfunc::max {*}[lmap region $trim_regions { set reached($region) }]]
puts [format "hold: registers at %s ps, target %.1f" \
  [join [lmap region $trim_regions { format "%s %.1f" $region $reached($region) }] ", "] $target]
set trim_ladder {}
foreach delays {0 1 2 3 4} {
  foreach cell {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
    lappend trim_ladder [list $delays $cell]
  }
}
foreach region $trim_regions {
  set rung($region) [expr {$target - $reached($region) < 3.0 ? -1 : 0}]
}
while {1} {
  set changed {}
  foreach region $trim_regions {
    if {$rung($region) < 0 || [incr rung($region)] >= [llength $trim_ladder]} {
      set rung($region) -1
      continue
    }
    lappend changed {*}[set_trim $region {*}[lindex $trim_ladder $rung($region)]]
  }
  if {[llength $changed] == 0} {
    break
  }
  place_and_route $changed $build/hold/trim_drc.rpt
  extract_parasitics -for_timing
  foreach region $trim_regions {
    if {$rung($region) < 0} {
      continue
    }
    set here [port_mean $region]
    puts [format "hold: %s with %s at %.1f ps" $region [lindex $trim_ladder $rung($region)] $here]
    if {abs($target - $here) < abs($target - [lindex $best($region) 2])} {
      set best($region) [list {*}[lindex $trim_ladder $rung($region)] $here]
    }
    if {$here > $target - 3.0} {
      set rung($region) -1
    }
  }
}

# Each tap keeps its best step.
set changed {}
foreach region $trim_regions {
  lassign $best($region) delays cell
  lappend changed {*}[set_trim $region $delays $cell]
}
place_and_route $changed $build/hold/trim_drc.rpt
extract_parasitics -for_timing
foreach region $trim_regions {
  puts [format "hold: tap %s with %d trim buffers and %s, registers at %.1f ps against %.1f" $region \
    {*}[lrange $best($region) 0 1] [port_mean $region] $target]
}

puts "hold: after the trim, functional setup on extracted wires:"
report_worst_slack -max -digits 1
set_dont_touch [get_cells clkbuf_tap_*]
if {[llength [get_cells -quiet clkbuf_trim_*]] > 0} {
  set_dont_touch [get_cells clkbuf_trim_*]
}

# The repairs of the routing stage work on estimated wires. A path from scan_en that met 8 ps there
# missed hold by 16.6 ps in sign-off (run 22), because its gated capture branch came 25 ps later once
# routed. Here every endpoint under 4 ps in any mode and corner, with extracted wires, gets delay.
set fix_margin 4.0
set buffer_ps 8.0

# read_sdc adds to the constraints in force, so the functional case analysis on scan_en is lifted
# again after shift.sdc, as in the routing stage. Reading func.sdc sets it back.
proc short_endpoints {mode} {
  global corners fix_margin
  read_sdc constraints/$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing
  set short {}
  foreach corner $corners {
    # Shift hold from scan_en
    # The pass stops where it times no hold path from scan_en, because the paths into the scan flops,
    # clock gates and scan-out gates that this stage is for would then go unchecked.
    if {$mode eq "shift"} {
      set path [lindex [find_timing_paths -path_delay min -corner $corner -from [get_ports scan_en] -sort_by_slack] 0]
      if {$path eq ""} {
        error "hold: no hold path from scan_en at $corner in shift"
      }
      puts [format "hold: shift at %s, worst hold from scan_en to %s, %.1f ps" $corner \
        [get_full_name [$path endpoint]] [expr {[$path slack] * 1e12}]]
    }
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

# Delay buffers, in rounds
# One HB1xp67 adds about 15 ps at FF to a short link, so each endpoint gets one for every 8 ps that it
# lacks. A buffer on one load of a net moves the others, so the endpoints are measured again after each
# round: in run 40 a state macro's write data pin went from over 4 ps to -0.8 ps beside a buffered one,
# and in run 62 one was still 0.6 ps short after the third round (19, 5 and 2 endpoints), so there are
# five rounds.
set report [open $build/hold/fixed.txt w]
set index 0
for {set round 1} {$round <= 5} {incr round} {
  set short {}
  foreach mode {shift func} {
    dict for {pin slack} [short_endpoints $mode] {
      if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
        dict set short $pin $slack
      }
    }
  }
  puts "hold: round $round, [dict size $short] endpoints under $fix_margin ps"
  if {[dict size $short] == 0} {
    break
  }

  set added {}
  unset_dont_use $hold_cells
  dict for {pin slack} $short {
    set count [expr {int(ceil(($fix_margin - $slack) / $buffer_ps))}]
    for {set step 0} {$step < $count} {incr step} {
      lappend added [insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_L \
        -buffer_name hold_route_$index -net_name hold_route_net_$index]
      incr index
    }
    puts $report [format "%s %.1f ps, %d buffers (round %d)" $pin $slack $count $round]
  }
  set_dont_use $hold_cells

  set new_names [lmap inst $added { get_name $inst }]
  place_and_route $new_names $build/hold/drc.rpt
}
close $report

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
