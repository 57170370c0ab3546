# Scan chains: stitched after the clock tree, two chains in each unit region, ordered by clock leaf

source [file join [file dirname [info script]] setup.tcl]

read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The scan-out gates hang on scan_en behind its port buffer: on the port's own net, one that repair left
# unbuffered failed the sign-off's port buffer check (run 42).
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "chains: scan_en drives [llength $port_loads] pins, not its port buffer alone"
}
set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set chains_per_region 2

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by region and clock leaf
# Every scan flop stands in its unit's region. Within a region the leaf nets are taken along a
# serpentine of 10 um strips over their drivers, and the flops of one leaf one after another, nearest
# first, so that neighbours in a chain share a leaf or sit on the next one.
set strip [expr {int(10.0 * $dbu)}]
set chain 0
set chain_file [open $build/chains/chains.txt w]
foreach region {B0 B1 B2 read_lane center write_lane} {
  set leaves {}
  foreach inst [[$block findGroup $region] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set leaf_order {}
  dict for {net members} $leaves {
    set driver [$net getFirstOutput]
    lassign [center_of [expr {$driver eq "NULL" ? [lindex $members 0] : [$driver getInst]}]] x y
    set band [expr {$y / $strip}]
    lappend leaf_order [list $band [expr {$band % 2 ? -$x : $x}] $net]
  }
  set leaf_order [lsort -integer -index 1 $leaf_order]
  set leaf_order [lsort -integer -index 0 $leaf_order]

  set order {}
  set here {}
  foreach entry $leaf_order {
    set left [dict get $leaves [lindex $entry 2]]
    if {$here eq ""} {
      set here [center_of [lindex $left 0]]
    }
    while {[llength $left] > 0} {
      set best 0
      set distance inf
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [center_of [lindex $left $index]] x y
        set away [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$away < $distance} {
          set distance $away
          set best $index
        }
      }
      set inst [lindex $left $best]
      lappend order $inst
      set here [center_of $inst]
      set left [lreplace $left $best $best]
    }
  }

  # Chains of the region, cut into equal lengths
  set total [llength $order]
  for {set part 0} {$part < $chains_per_region} {incr part} {
    set members [lrange $order [expr {$part * $total / $chains_per_region}] \
      [expr {($part + 1) * $total / $chains_per_region - 1}]]

    # Chain input
    # A buffer at the pin drives the chain's first flop (setup.tcl, place_at_pin).
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $net
    }
    set receiver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    [$receiver findITerm A] connect $net
    set head_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$receiver findITerm Y] connect $head_net
    place_at_pin $receiver $input
    $receiver setDoNotTouch 1
    [[lindex $members 0] findITerm SI] connect $head_net

    # Stages
    for {set index 1} {$index < [llength $members]} {incr index} {
      set from [[lindex $members [expr {$index - 1}]] findITerm QN]
      set shift_net [$from getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "scan_chain_${chain}_stage_$index"]
        $from connect $shift_net
      }
      [[lindex $members $index] findITerm SI] connect $shift_net
    }

    # Chain output
    # The RTL ties each scan output low. The tie cell goes, and the last flop drives the port through an
    # AND with scan_en, so that the output stays low in functional operation as in the RTL, instead of
    # showing a data register that may take no reset. A buffer stands between the gate and the port,
    # because port buffering sees the gate's output as constant under the functional case analysis.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      $output disconnect
      odb::dbNet_destroy $tied
    }
    set last [lindex $members end]
    set last_out [$last findITerm QN]
    set out_net [$last_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
      $last_out connect $out_net
    }
    lassign [$last getLocation] x y
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $out_net
    [$gate findITerm B] connect $scan_enable
    set gated_net [odb::dbNet_create $block "scan_chain_${chain}_gated"]
    [$gate findITerm Y] connect $gated_net
    set driver [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $gated_net
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$driver findITerm Y] connect $port_net
    $output connect $port_net
    place_at_pin $driver $output
    $driver setDoNotTouch 1

    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members {
      puts $chain_file "  [$inst getName]"
    }
    puts "chains: chain $chain in $region, [llength $members] flops on [dict size $leaves] leaves of the region"
    incr chain
  }
}
close $chain_file

# Legalization of the output gates
join_regions
detailed_placement
check_placement

write_db $build/chains/$design.odb
write_def $build/chains/$design.def
