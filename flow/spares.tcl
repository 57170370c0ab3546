# Spare cells: a cluster in each quarter of every region, inputs tied low, outputs open

set spare_mix {AO32x1 3 AO221x1 3 AO33x2 3 AO22x1 2 NAND2x1 4 NOR2x1 6 XNOR2x1 2 XOR2x1 2 INVx1 4 BUFx2 3}
set spare_clusters 4
set block [ord::get_db_block]
set db [ord::get_db]
set spare_count 0

proc spare_site_clear {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 8000 - 6000 && $x < $x1 + 8000 && $y > $y0 - 8000 && $y < $y1 + 8000} {
      return 0
    }
  }
  return 1
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    lappend macro_boxes [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]]
  }
}
foreach region [$block getRegions] {
  set name [$region getName]
  set group [$block findGroup $name]
  set box [lindex [$region getBoundaries] 0]

  # Clusters near the centres of the region's quarters, cells shared out among them in turn
  # A cluster keeps 8 um from every macro and 3 um from the region's edges, so that it stands in the
  # open logic and not in a macro's pin channel, whose tracks the macro pins need.
  set sites {}
  foreach {fx fy} {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75} {
    set want_x [expr {[$box xMin] + $fx * [$box getDX]}]
    set want_y [expr {[$box yMin] + $fy * [$box getDY]}]
    set best {}
    set distance inf
    for {set x [expr {[$box xMin] + 3000}]} {$x < [$box xMax] - 6000} {incr x 1000} {
      for {set y [expr {[$box yMin] + 3000}]} {$y < [$box yMax] - 3000} {incr y 1080} {
        set away [expr {abs($x - $want_x) + abs($y - $want_y)}]
        if {$away >= $distance || ![spare_site_clear $x $y]} {
          continue
        }
        set distance $away
        set best [list $x $y]
      }
    }
    if {$best eq ""} {
      error "spares: no site in region $name clear of the macros"
    }
    lappend sites $best
  }
  set ties {}
  for {set cluster 0} {$cluster < $spare_clusters} {incr cluster} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${name}_tie_$cluster]
    $tie setLocation {*}[lindex $sites $cluster]
    $tie setPlacementStatus PLACED
    $group addInst $tie
    set net [odb::dbNet_create $block spare_${name}_low_$cluster]
    [$tie findITerm L] connect $net
    lappend ties $net
  }
  set index 0
  foreach {cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    for {set copy 0} {$copy < $count} {incr copy} {
      set cluster [expr {$index % $spare_clusters}]
      set inst [odb::dbInst_create $block $master spare_${name}_${cell}_$copy]
      lassign [lindex $sites $cluster] x y
      $inst setLocation [expr {$x + ($index / $spare_clusters) * 540}] $y
      $inst setPlacementStatus PLACED
      $group addInst $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties $cluster]
        }
      }
      incr index
      incr spare_count
    }
  }
}
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spares: $spare_count cells in [llength [$block getRegions]] regions"
