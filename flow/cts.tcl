# Clock tree: one tree from the north-center clock pin, macros hung on the register tree

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

read_db $build/place/$design.odb
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree's trunks run, not by the platform's average.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well before the flops. Their
# clock pins are taken off the clock net here and joined to the register tree afterwards.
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

# Tree
# BUFx4 is left out of the tree. As a branch cell it drove groups of leaf buffers at 60 ps a stage at
# SS, and the flops behind it were the latest of the tree.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]

# Macros onto the register tree
# Each macro gets a BUFx16f of its own beside its clock pins, fed from the branch net two levels above
# the nearest register leaf. A macro's clock pins load about 50 fF. Hung straight on a leaf they slowed
# that leaf and the macro to over 400 ps, and behind a BUFx8 one level above the leaf the macros still
# came up to 60 ps after the flops (377 ps at SS). From two levels up they come some 20 ps ahead of the
# flops, which also eases the 50 ps hold time of the macro inputs.
set dbu [$block getDbUnitsPerMicron]

# Only registers on the free-running clock serve, since the macros take the clock ungated. A leaf
# net counts as free if its drivers back to the port are buffers alone.
proc free_running {net} {
  global free_nets
  if {[dict exists $free_nets $net]} {
    return [dict get $free_nets $net]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set free [expr {[llength [$net getBTerms]] > 0}]
  } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set free [free_running [[[$driver getInst] findITerm A] getNet]]
  } else {
    set free 0
  }
  dict set free_nets $net $free
  return $free
}
set free_nets {}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFFHQN* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[free_running $net]} {
      lappend leaves [list {*}[$inst getLocation] $net]
    }
  }
}

set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set pins_of {}
foreach iterm $macro_clocks {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $pins_of {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best {}
  set distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  set parent $best
  foreach level {1 2} {
    set source [$parent getFirstOutput]
    if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
      set parent [[[$source getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr index
}
puts "cts: $index macros on buffers of their own"
join_regions
detailed_placement
global_connect

# Port budgets now count from the built tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Repair behind the tree, setup at SS and hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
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
