# Clock tree: a trunk from the north-center clock pin down to the die center, an H-tree along the channel
# to one tap per unit region, and a local tree under each tap. The tree builder balances the gated
# branches of each local tree, the taps are evened out by measured delay, and each macro hangs on its
# own region's register tree.

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/place/$design.odb
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the local trees' trunks run, not by the platform's average.
set_wire_rc -clock -layer M5

# The trunk and the nodes are SLVT buffers. With LVT ones there the registers came about 30 ps later at SS.
set trunk_cell BUFx16f_ASAP7_75t_SL

# The local trees' leaves are LVT, sized by load, and their inner levels SLVT, which keeps the registers
# within the 380 ps bound: with LVT throughout the latest came at 377 ps at SS (run 27). Left to itself
# the tree builder drew SLVT BUFx12f leaves, each driving about 15 registers at a slew of 33 ps at SS.
set leaf_cells {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set inner_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cells $leaf_cells
set regions {B0 B1 B2 read_lane center write_lane}

proc region_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  lassign [$inst getLocation] x y
  set best ""
  set distance inf
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set away [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$away < $distance} {
        set distance $away
        set best [$region getName]
      }
    }
  }
  return $best
}

proc add_buffer {name master x y input output} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well before the flops. Their
# clock pins are taken off the clock net here and joined to their region's register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

# Sinks by region
set clock_net [[$block findBTerm clk] getNet]
set gates {}
foreach region $regions {
  set sinks($region) {}
  set macro_sinks($region) {}
}
foreach iterm $macro_clocks {
  lappend macro_sinks([region_of [$iterm getInst]]) $iterm
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    set inst [$iterm getInst]
    lappend sinks([region_of $inst]) $iterm
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
}

# Tap places
# A tap stands at the centroid of its region's sinks, macro clock pins included.
foreach region $regions {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [concat $sinks($region) $macro_sinks($region)] {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set tap_x($region) [expr {$sum_x / $count}]
  set tap_y($region) [expr {$sum_y / $count}]
  puts [format "cts: %s has %d sinks, tap at %.1f %.1f um" $region $count \
    [expr {$tap_x($region) / $dbu}] [expr {$tap_y($region) / $dbu}]]
}

# Trunk and H-tree
# The trunk buffer stands under the clock pin and drives the trunk down to the die center, which lies
# in the channel between the north band and the lanes. The H-tree's bar runs east and west along that
# channel to a node over each column of regions, and each node feeds the tap of the bank tile above and
# of the lane or center below it.
set channel_y [expr {(82.62 + 85.59) / 2.0 * $dbu}]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]

# The trunk buffer stands at the clock pin, in the channel between B1's calendar and configuration macros,
# so the port drives a few um of wire and the buffer the long trunk.
set pin_y [expr {[$pin_box yMin] - 2.0 * $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= $pin_x && $pin_x <= [$box xMax]} {
    error "cts: [$inst getName] stands under the clock pin"
  }
}

# The trunk buffer drives the trunk and the bar as one net, 251 um, with no buffer at the die center. A
# buffer there cost about 25 ps at SS in release 2.0. Without it the node inputs see a slew of 130 to
# 145 ps at SS (run 29, extracted), which the node buffers restore.
set trunk_net [add_net clknet_trunk]
add_buffer clkbuf_trunk $trunk_cell $pin_x $pin_y $clock_net $trunk_net
set tree_nets [list $clock_net $trunk_net]
foreach {column north south} {west B0 read_lane middle B1 center east B2 write_lane} {
  set node_x [expr {($tap_x($north) + $tap_x($south)) / 2.0}]
  set node_net [add_net clknet_h_$column]
  add_buffer clkbuf_h_$column $trunk_cell $node_x $channel_y $trunk_net $node_net
  lappend tree_nets $node_net
  foreach region [list $north $south] {
    set tap_net($region) [add_net clknet_tap_$region]
    set tap_feed($region) $node_net
    add_buffer clkbuf_tap_$region BUFx16f_ASAP7_75t_L $tap_x($region) $tap_y($region) $node_net $tap_net($region)
  }
}

# The hand-placed buffers are legalized now and then held, because the tree builder and the repair
# otherwise pull them toward their loads: the trunk buffer ended in the channel at the die center,
# with the port's own driver on the 90 um trunk.
join_regions
detailed_placement
proc hold_in_place {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
hold_in_place clkbuf_trunk
hold_in_place clkbuf_h_*
hold_in_place clkbuf_tap_*

# Sinks onto the taps
foreach region $regions {
  foreach iterm $sinks($region) {
    $iterm disconnect
    $iterm connect $tap_net($region)
  }
}

# Non-default rule
# The port's net, the trunk and the H-tree keep twice the spacing on every clock layer, at the layers' own
# width. A rule of twice the width was routed at the least width, tapered and without its spacing,
# because the width tables of M6 and M7 allow 32, 160, 288 nm and up, and no 64 nm.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Local trees
# The gated nets get their trees first. The tap trees are built next, with the gates' own trees
# standing, so that the tree builder counts the time behind each gate and hangs the gate that much
# higher. Built in one call, the gated registers came 40 to 160 ps after the free-running ones.
set gated_nets [lmap gate $gates { [$gate findITerm GCLK] getNet }]
# A leaf takes up to 24 registers, against about 15 in release 2.0, at a slew of up to 48 ps at SS
# (about 35 ps at TT).
set_max_transition -clock_path 48 [get_clocks core_clk]
# Gates
# The tree builder sizes the clock gates by load while it balances the branches behind them. Left free
# it makes every gate an SLVT ICGx8DC (0.70 um2), which the gates that synthesis infers, each driving a
# few registers or one buffer, don't need. It gets the LVT gates from ICGx2 to ICGx5 (0.28 to 0.32 um2).
# Gates sized down after the trees came about 30 ps after the free-running registers of their region
# (run 33).
set_dont_use {ICGx1_* ICGx*DC_* ICGx*_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $inner_cells -sink_clustering_buffer $leaf_cells -sink_clustering_size 24 \
  -clk_nets [lmap net $gated_nets { $net getName }]

clock_tree_synthesis -buf_list $inner_cells -sink_clustering_buffer $leaf_cells -sink_clustering_size 24 \
  -clk_nets [lmap region $regions { $tap_net($region) getName }]

# Leaves by load
# On the gated nets the tree builder drew SLVT BUFx12f leaves whatever cells it was given, 1,204 of them
# with 13 registers each on average (run 28), and sized them so again while it built the tap trees (run
# 29). Each leaf becomes the smallest LVT leaf cell that keeps the slew at its output at 45 ps or less at
# SS.
estimate_parasitics -placement
set leaf_sizes {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![string match clkbuf* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set drives_cells 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_cells 1
    }
  }
  if {$drives_cells} {
    continue
  }
  set pin [get_pins [string map {\\ \\\\} [$inst getName]]/Y]
  foreach cell $leaf_cells {
    $inst swapMaster [$db findMaster $cell]
    if {[get_property $pin slew_max] <= 45.0} {
      break
    }
  }
  dict incr leaf_sizes $cell
}
puts "cts: leaves by load: $leaf_sizes"
set gate_masters {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict incr gate_masters [[$inst getMaster] getName]
  }
}
puts "cts: gates by load: $gate_masters"

# The tree's cells are held as built. The setup repair behind the tree had swapped 1,045 leaves to SLVT
# BUFx12f (run 27).
set_dont_touch [get_cells clkbuf* -filter "name !~ clkbuf_trunk && name !~ clkbuf_h_* && name !~ clkbuf_tap_*"]
set_propagated_clock [all_clocks]
join_regions
detailed_placement
estimate_parasitics -placement




proc summary {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set values [lsort -real $values]
  return [format "%5d at %.1f / %.1f / %.1f ps" [llength $values] [lindex $values 0] [mean_of $values] \
    [lindex $values end]]
}

proc report_arrivals {title} {
  global regions clock_net macro_sinks
  puts "cts: $title, earliest / mean / latest at SS"
  foreach region $regions {
    set free_at($region) {}
    set gated_at($region) {}
  }
  foreach entry [registers_below $clock_net] {
    lassign $entry iterm gate
    set region [region_of [$iterm getInst]]
    if {$gate eq ""} {
      lappend free_at($region) [arrival $iterm]
    } else {
      lappend gated_at($region) [arrival $iterm]
    }
  }
  foreach region $regions {
    set macro_at {}
    foreach iterm $macro_sinks($region) {
      if {[$iterm getNet] ne "NULL"} {
        lappend macro_at [arrival $iterm]
      }
    }
    puts "cts:   [format %-10s $region] free [summary $free_at($region)], gated [summary $gated_at($region)],\
      macro pins [summary $macro_at]"
  }
}
report_arrivals "registers after the local trees"

proc region_mean {region} {
  global tap_net
  return [mean_of [lmap entry [registers_below $tap_net($region)] { arrival [lindex $entry 0] }]]
}

# Macros onto their region's register tree
# Each macro gets a BUFx16f of its own beside its clock pins, fed from a net above the nearest
# free-running register leaf of its own region. The net is picked so that the macro comes about
# 10 ps ahead of its region's registers, which also eases the 50 ps hold time of the macro inputs.
# The first round guesses the buffer's delay, and the second uses the delay measured at each macro.
set macro_lead 10.0
foreach region $regions {
  set reached($region) [region_mean $region]
}
set macro_buffer_delay 25.0
foreach region $regions {
  set leaves($region) {}
  foreach entry [registers_below $tap_net($region)] {
    lassign $entry iterm gate
    if {$gate eq ""} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves($region) [list $x $y [$iterm getNet]]
    }
  }
}

# Nets from a leaf up to its tap, each with the arrival at its loads
proc nets_above {net region} {
  global tap_net
  set nets {}
  while {1} {
    set driver [$net getFirstOutput]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    lappend nets [list $net [arrival [lindex $loads 0]]]
    if {$net eq $tap_net($region) || $driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

set pins_of {}
set macro_buffers {}
foreach iterm $macro_clocks {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set macro_net_of {}
set index 0
dict for {name iterms} $pins_of {
  set region [region_of [[lindex $iterms 0] getInst]]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best {}
  set distance inf
  foreach leaf $leaves($region) {
    lassign $leaf leaf_x leaf_y net
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  set buffer [add_buffer clkbuf_macro_$index BUFx16f_ASAP7_75t_L $x $y $best [add_net clknet_macro_$index]]
  foreach iterm $iterms {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  lappend macro_buffers $buffer
  dict set macro_net_of $name [list $buffer $best $region $macro_buffer_delay]
  incr index
}
# Each macro buffer is the smallest of the clock cells that keeps the slew at its one or two macro
# clock pins under 45 ps at SS. A BUFx16f stood at each in release 2.0.
estimate_parasitics -placement
foreach buffer $macro_buffers {
  set output [get_pins [$buffer getName]/Y]
  foreach cell $clock_cells {
    $buffer swapMaster [$db findMaster $cell]
    if {[get_property $output slew_max] <= 45.0} {
      break
    }
  }
  puts [format "cts: %s is %s, slew %.1f ps" [$buffer getName] $cell [get_property $output slew_max]]
}

foreach round {1 2} {
  dict for {name entry} $macro_net_of {
    lassign $entry buffer leaf region own_delay
    set aim [expr {$reached($region) - $macro_lead}]
    set best {}
    set miss inf
    foreach candidate [nets_above $leaf $region] {
      lassign $candidate net at
      if {abs($at + $own_delay - $aim) < $miss} {
        set miss [expr {abs($at + $own_delay - $aim)}]
        set best $net
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
  join_regions
  detailed_placement
  estimate_parasitics -placement
  dict for {name entry} $macro_net_of {
    lassign $entry buffer leaf region own_delay
    set pin [lindex [dict get $pins_of $name] 0]
    set own_delay [expr {[arrival $pin] - [arrival [$buffer findITerm A]]}]
    dict set macro_net_of $name [list $buffer $leaf $region $own_delay]
    if {$round == 2} {
      puts [format "cts: macro %s in %s at %.1f ps, its registers at %.1f" $name $region [arrival $pin] \
        $reached($region)]
    }
  }
}
report_arrivals "registers and macros with the macros hung"

set port_registers [port_register_names]
puts "cts: [dict size $port_registers] port registers"

# Mean arrival that a tap is balanced on: its port registers where it has some, all its registers elsewhere
proc balance_mean {region} {
  global tap_net port_registers
  set all {}
  set ports {}
  foreach entry [registers_below $tap_net($region)] {
    set iterm [lindex $entry 0]
    set at [arrival $iterm]
    lappend all $at
    if {[dict exists $port_registers [[$iterm getInst] getName]]} {
      lappend ports $at
    }
  }
  return [mean_of [expr {[llength $ports] > 0 ? $ports : $all}]]
}

# Wires as the global router lays them, on their layers and with the trunk's rule
proc routed_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Taps evened out
# Every region is brought to the latest region's mean, on globally routed wires: the port registers'
# mean where a region has port registers, so that they meet across the lanes and the center, and all
# registers elsewhere. On placement estimates the port registers of release 2.0 spread over 37.4 ps at SS
# once extracted. An early tap steps along a ladder of smaller tap cells and delay buffers ahead of it,
# and keeps the step that comes nearest. The nodes feed two taps each, so a step at one tap moves its
# neighbour by a picosecond or two.
set tap_ladder {}
foreach delays {0 1 2 3 4} {
  foreach size {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
    lappend tap_ladder [list $delays $size]
  }
}

proc set_tap {region delays size} {
  global block db tap_feed
  set tap [$block findInst clkbuf_tap_$region]
  lassign [$tap getLocation] x y
  for {set index 0} {[set old [$block findInst clkbuf_tap_${region}_delay_$index]] ne "NULL"} {incr index} {
    set net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
  set feed $tap_feed($region)
  for {set index 0} {$index < $delays} {incr index} {
    set net [add_net clknet_tap_${region}_delay_$index]
    add_buffer clkbuf_tap_${region}_delay_$index BUFx16f_ASAP7_75t_L $x [expr {$y + 270 * ($index + 1)}] $feed $net
    set feed $net
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $feed
  $tap swapMaster [$db findMaster $size]
  routed_estimate
  return [balance_mean $region]
}

routed_estimate
foreach region $regions {
  set reached($region) [balance_mean $region]
}
set target [tcl::mathfunc::max {*}[lmap region $regions { set reached($region) }]]
foreach region $regions {
  set best [list 0 BUFx16f_ASAP7_75t_L $reached($region)]
  foreach step [lrange $tap_ladder 1 end] {
    if {$target - [lindex $best 2] < 3.0} {
      break
    }
    set here [set_tap $region {*}$step]
    if {abs($target - $here) < abs($target - [lindex $best 2])} {
      set best [list {*}$step $here]
    }
    if {$here > $target} {
      break
    }
  }
  lassign $best delays size
  set reached($region) [set_tap $region $delays $size]
  puts [format "cts: tap %s with %d delay buffers and %s, registers at %.1f ps against %.1f" $region $delays \
    $size $reached($region) $target]
}
join_regions
detailed_placement
routed_estimate
report_arrivals "registers and macros on the built tree, globally routed"
foreach region $regions {
  puts [format "cts: %-10s balanced at %.1f ps" $region [balance_mean $region]]
}
estimate_parasitics -placement
foreach pattern {clkbuf_trunk clkbuf_h_* clkbuf_tap_* clkbuf_macro_*} {
  hold_in_place $pattern
  set_dont_touch [get_cells $pattern]
}
global_connect

# Port budgets now count from the built tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Repair behind the tree, setup at SS and hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
join_regions
detailed_placement
check_placement

# Results
report_clock_latency -include_internal_latency -corner slow > $build/cts/latency.rpt
report_clock_latency -include_internal_latency -corner fast >> $build/cts/latency.rpt
report_worst_slack -max -digits 1 > $build/cts/timing.rpt
report_worst_slack -min -digits 1 >> $build/cts/timing.rpt
report_tns -digits 1 >> $build/cts/timing.rpt

write_db $build/cts/$design.odb
write_def $build/cts/$design.def
