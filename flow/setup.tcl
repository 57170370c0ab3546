# Libraries and settings shared by the layout stages

set design dma_shaper
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Technology, cells and macros
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Timing views, the slow corner unless a stage names more
if {![info exists corners]} {
  set corners {slow}
}
set corner_files {slow SS fast FF typical TT}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_files $corner]
  set views {}
  foreach vt {LVT SLVT} {
    lappend views $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend views $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag].lib.gz
    }
  }
  # The port driver of the constraints is an RVT buffer.
  lappend views $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  # The macros have a typical view only. At SS and FF the flow reads copies scaled by the kit's corner
  # ratio (scripts/macro_views.py), since one session times several corners and a derate can't tell them
  # apart. The constraints add the typical view's 10% on top, as sign-off does.
  foreach macro $macros {
    if {$tag eq "TT"} {
      lappend views $platform/lib/NLDM/$macro.lib
    } else {
      lappend views $build/macro_views/$tag/$macro.lib
    }
  }
  foreach view $views {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $view
    } else {
      read_liberty $view
    }
  }
}

# Barred cells, as in synthesis
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*}

# Hold repair with the kit's hold cells
# HB1xp67 to HB4xp67 give 1.5 to 2.2 times the delay of a BUFx2 for their area at FF. They stay barred
# for logic and are freed only while hold is repaired. The repair pads nothing that meets the margin:
# left to itself it padded 2,217 endpoints that met 8 ps on the router's estimate with 1,954 buffers
# (run 36), which the margin already covers and the hold stage checks on extracted wires.
# An HB1xp67 is a weak driver. Put ahead of a pair of register file inputs, 61 of them broke the slew
# limit of 320 ps at SS, up to 451.6 ps (run 33), so the design repair follows with the hold cells barred,
# and sizes such a cell up to a buffer.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold -hold_missed_only {*}$args
  set_dont_use $hold_cells
  repair_design
}

# Wire values
source $platform/setRC.tcl

# Repair margins after the tree
# Setup is repaired to 20 ps at SS. The functional hold margin covers what extraction took from the
# repair's estimate in run 26: over the 20,235 endpoints whose placement estimate at FF lay between 0 and
# 25 ps, extraction took at most 7.55 ps (0.1% of them lost 3.7 ps or more), and at most 6.70 ps from the
# global router's estimate. The hold stage then mends any endpoint under 4 ps on extracted wires.
set setup_margin 20
set hold_margin 8

# Shift mode hold margin
# A chain link between flops of one clock leaf has about 14 ps of hold slack at FF before any buffer
# (SDFH clock to QN about 32 ps, SI hold up to 10 ps, 8 ps of uncertainty). At the functional margin
# nearly every link took a hold buffer, 16,781 of them in release 1.0. Links are short and their ends
# share a leaf, so 8 ps covers the 6 ps that hold moved between global routing and sign-off.
set shift_hold_margin 8

# Unit regions
# Cells that a stage adds (buffers of the tree and of repair, antenna diodes) join the region of the
# cells that they are wired to, ahead of each legalization, since the regions are exclusive and cover
# the core. Taken by where they stand, hold buffers that repair had put in a channel beside another
# region were moved into it, 50 um from their loads. A macro counts for the region it stands in. A
# cell with no grouped neighbour joins the region nearest to it, and fixed cells stay as they are.
proc region_at {regions x y} {
  set best ""
  set distance inf
  foreach region $regions {
    lassign $region x0 y0 x1 y1 group
    set away [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$away < $distance} {
      set distance $away
      set best $group
    }
  }
  return $best
}

proc region_boxes {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  return $regions
}

# Tie cells at their macro pins
# repair_design gives each constant macro pin, such as the bits of a register file's write mask, a tie
# cell of its own, and placement had put the 64 ties of the write lane's tenant state macro 27 um
# away, behind the lane's tenant configuration macro. Their wires crossed that macro on M6, the one
# free horizontal layer over it, and left 150 to 170 router violations there that four more calls did
# not clear (run 50). A tie cell that drives pins of one macro alone goes beside the first of them,
# outside the macro's halo, before the cells are legalized. Every later repair_design makes its ties
# anew where the old ones stood, so each legalization does this again: with the move at placement
# alone, 500 of 512 ties ended 20 to 27 um from their pins in run 61, and the router left 225
# violations over the lanes' tenant macros that the sign-off found.
proc ties_beside_pins {} {
  set block [ord::get_db_block]
  set gap [expr {3 * [$block getDbUnitsPerMicron]}]
  set near [expr {5 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}
        || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set macro NULL
    set pin NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst} {
          continue
        }
        if {![[$other getMaster] isBlock] || ($macro ne "NULL" && $other ne $macro)} {
          set macro NULL
          break
        }
        set macro $other
        if {$pin eq "NULL"} {
          set pin $load
        }
      }
    }
    if {$macro eq "NULL"} {
      continue
    }
    set box [$macro getBBox]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set master [$inst getMaster]
    set edges [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
      [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
    set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    switch $side {
      left   { set x [expr {[$box xMin] - $gap - [$master getWidth]}] }
      right  { set x [expr {[$box xMax] + $gap}] }
      bottom { set y [expr {[$box yMin] - $gap - [$master getHeight]}] }
      top    { set y [expr {[$box yMax] + $gap}] }
    }
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $near} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "ties: $moved tie cells moved beside their macro pins"
}

proc join_regions {} {
  set block [ord::get_db_block]
  ties_beside_pins
  set regions [region_boxes]
  if {[llength $regions] == 0} {
    error "join_regions: the design has no regions"
  }
  set loose {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}
        || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      continue
    }
    lappend loose $inst
  }
  set by_nets 0
  for {set pass 0} {$pass < 12 && [llength $loose] > 0} {incr pass} {
    set left {}
    foreach inst $loose {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 64} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          set group [$neighbour getGroup]
          if {$group eq "NULL" && [[$neighbour getMaster] isBlock]} {
            set box [$neighbour getBBox]
            set group [region_at $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
          if {$group ne "NULL"} {
            dict incr votes $group
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend left $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      $best addInst $inst
      incr by_nets
    }
    if {[llength $left] == [llength $loose]} {
      break
    }
    set loose $left
  }
  foreach inst $loose {
    set box [$inst getBBox]
    [region_at $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] addInst $inst
  }
  puts "regions: $by_nets cells joined the region of their neighbours, [llength $loose] the nearest region"
}

# Port buffers at their pins
# A port buffer first joined the region of the logic that it serves, so that the wire from a north-edge
# pin ran up to 100 um to the center (run 22, cfg_req_data and scan_in: 15 to 25 fF on the port). A
# timing view gives a port one lumped capacitance, and read back against the final netlist it gave the
# hold of those inputs up to 13.9 ps optimistic at SS. Standing at its pin, in the region under it, the
# buffer keeps the long wire inside the block, where the views time it with the rest of the path.
proc place_at_pin {inst bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set regions [region_boxes]
  set group [region_at $regions $x $y]
  set master [$inst getMaster]
  foreach region $regions {
    lassign $region x0 y0 x1 y1 owner
    if {$owner eq $group} {
      set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
      set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  $group addInst $inst
}

# Clock tree measures
# Arrival at a pin at SS, late, in ps
proc arrival {iterm} {
  set pin [get_pins [string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# Register clock pins below a net, through the tree's buffers, each with the gate it hangs behind
proc registers_below {net {gate ""}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet] $gate]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet] $inst]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found [list $iterm $gate]
    }
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Port registers
# The registers that the DMA engines' and the management fabric's ports reach through any logic, as
# make check_clock finds them.
proc port_register_names {} {
  set found {}
  set seen {}
  set open {}
  foreach port [get_ports {rd_* wr_* cfg_*}] {
    lappend open [list [get_nets -of_objects $port] [expr {[get_property $port direction] eq "input" ? "out" : "in"}]]
  }
  while {[llength $open] > 0} {
    lassign [lindex $open end] net way
    set open [lrange $open 0 end-1]
    if {$net eq "" || [dict exists $seen $way,[get_full_name $net]]} {
      continue
    }
    dict set seen $way,[get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter [expr {$way eq "out" ? "direction == input" : "direction == output"}]] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match {fake*} $master] || [string match {ICG*} $master]} {
        continue
      }
      if {[get_property $cell is_sequential]} {
        dict set found [get_full_name $cell] 1
        continue
      }
      foreach next [get_pins -of_objects $cell -filter [expr {$way eq "out" ? "direction == output" : "direction == input"}]] {
        lappend open [list [get_nets -of_objects $next] $way]
      }
    }
  }
  return $found
}

# Router violations
# The nets that the router's report names are routed once more on their own, up to four times. A few
# pins at the macro edges can be left with an inward patch that meets the macro's own supply bars, and
# wires crowded over the lanes' tenant macros left 192 violations that one more call did not clear and
# three did (run 28). Where four calls still leave violations, the stage stops: run 61's hold stage went
# on with 224 left, which the sign-off's routing check found.
proc route_again {report} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    set file [open $report]
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
      if {$name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
    close $file
    if {[llength $nets] == 0} {
      return
    }
    puts "route: routing [llength $nets] nets again"
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report
    check_wiring
  }
  set file [open $report]
  set left [lsearch -all -inline -not -regexp [regexp -all -inline {net:\S+} [read $file]] {^net:(VDD|VSS)$}]
  close $file
  if {[llength $left] > 0} {
    error "route: the router still reports [llength $left] violations on signal nets after 4 more calls"
  }
}
