# Abstract read back in a fresh session, by edge and layer

set platform $::env(PLATFORM_DIR)
set faults {}
set report [open $::env(OUT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findMaster dma_shaper]] ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$::env(LEF) has no macro dma_shaper"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note [format "abstract %s: %.3f x %.3f um, class %s" $::env(LEF) \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [$master getType]]

# Planned edges
# Read ports on the west edge and write ports on the east edge on M4 and M6, configuration ports on
# the north edge on M5 and M7, and clock, reset and scan within 12 um of the north edge's middle,
# as the floorplan places them. The counts are those of the specification.
set plan {
  {rd_*} west {M4 M6}
  {wr_*} east {M4 M6}
  {cfg_*} north {M5 M7}
  {clk rst_n scan_*} {north center} {M5 M7}
}
set expected {west 132 east 132 north 260 {north center} 27 south 0}
set center_reach [expr {12.0 * $dbu}]

proc planned {name} {
  foreach {patterns edge layers} $::plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $edge $layers]
      }
    }
  }
  return {}
}

proc edge_of {box} {
  set edges {}
  if {[$box xMin] <= 0} {
    lappend edges west
  }
  if {[$box xMax] >= $::width} {
    lappend edges east
  }
  if {[$box yMin] <= 0} {
    lappend edges south
  }
  if {[$box yMax] >= $::height} {
    lappend edges north
  }
  return $edges
}

# Signal pins
set counts {}
set listing {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  set target [planned $name]
  if {$target eq ""} {
    lappend faults "$name has no planned edge"
    continue
  }
  lassign $target edge layers
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    lappend faults "$name has no shape"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set found [edge_of $box]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set place $found
    if {$edge eq "north center" && $found eq "north" && abs($x - $width / 2.0) <= $center_reach} {
      set place {north center}
    }
    lappend listing [format "%-20s %-13s %-3s %9.3f %9.3f" $name [join $place -] $layer \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    if {[llength $found] != 1 || [lindex $found 0] ne [lindex $edge 0]} {
      lappend faults [format "%s on %s at (%.3f, %.3f) on %s, planned on the %s edge" $name \
        [expr {[llength $found] ? "the [join $found -] edge" : {no edge}}] [expr {$x / $dbu}] [expr {$y / $dbu}] \
        $layer $edge]
    } elseif {$edge eq "north center" && $place ne "north center"} {
      lappend faults [format "%s at x %.3f, more than 12 um from the middle of the north edge" $name [expr {$x / $dbu}]]
    }
    if {$layer ni $layers} {
      lappend faults "$name on $layer, planned on [join $layers { or }]"
    }
  }
  dict incr counts "$place $layer"
  dict incr counts $place
}

note ""
note [format "%-13s %6s %6s %6s %6s %6s %8s" edge M4 M5 M6 M7 pins planned]
foreach {edge planned_count} $expected {
  set row [list $edge]
  foreach layer {M4 M5 M6 M7} {
    lappend row [expr {[dict exists $counts "$edge $layer"] ? [dict get $counts "$edge $layer"] : 0}]
  }
  set total [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
  note [format "%-13s %6s %6s %6s %6s %6d %8d" {*}$row $total $planned_count]
  if {$total != $planned_count} {
    lappend faults "$total pins on the $edge edge, $planned_count planned"
  }
}

# Obstructions
# Each routing layer from M1 to M7 must be closed over the whole outline.
note ""
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  }
}
set covered [lsort -unique $covered]
note "obstructions over the whole outline: [join [lsort -dictionary $covered] { }]"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    lappend faults "no obstruction over the whole outline on $layer"
  }
}

# Supply pins
# They must lie clear of any M9 obstruction, so that a top can lay its straps along them.
set blocked {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M9"} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    lappend faults "no supply pin $name"
    continue
  }
  set mterm [dict get $supplies $name]
  if {[$mterm getSigType] ne $type} {
    lappend faults "$name is [$mterm getSigType], not $type"
  }
  set straps 0
  set others {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        incr straps
        foreach rect $blocked {
          lassign $rect x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend faults [format "%s strap at x %.3f lies under an M9 obstruction" $name [expr {[$box xMin] / double($dbu)}]]
            break
          }
        }
      } else {
        lappend others $layer
      }
    }
  }
  note "supply pin $name ($type): $straps M9 shapes[expr {[llength $others] ? ", also on [join [lsort -unique $others] { }]" : ""}]"
  if {$straps == 0} {
    lappend faults "$name has no M9 shape"
  }
}

note ""
foreach fault $faults {
  note "FAIL $fault"
}
note "handoff_lef: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
puts $report ""
puts $report [format "%-20s %-13s %-3s %9s %9s" pin edge layer x_um y_um]
puts $report [join [lsort -dictionary $listing] \n]
close $report
exit [expr {[llength $faults] > 0}]
