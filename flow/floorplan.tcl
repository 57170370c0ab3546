# Floorplan: outline, macro tiles, channels and pins

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The outline was frozen at the RTL freeze: 4,094 sites by 655 rows, 1.08 um inside the die on every
# side (die 223.236 x 179.01 um). The utilization printed below is that of the netlist in this core.
set row_height 0.270
set site_width 0.054
set margin 1.08
set core_width [expr {4094 * $site_width}]
set core_height [expr {655 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro lookup
# Macros are found by master and by the bank or lane in their instance name.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# place_macro puts the pins on their tracks in y. In x, every macro is put on one grid of 0.576 um from
# the core's west edge, the least common multiple of the M3 to M7 track pitches, so that all copies of a
# macro meet the tracks alike. A copy at another offset once left 390 router violations at its pins
# while its twins routed clean. place_macro takes the name without the escapes of the netlist.
proc put_macro {inst x y orientation} {
  set pitch 0.576
  set x [expr {$::left + floor(($x - $::left) / $pitch + 1e-6) * $pitch}]
  place_macro -macro_name [string map {\\ ""} [$inst getName]] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Bank tiles
# The three bank tiles share the north band, B0 west, B1 middle and B2 east, each with two facing pairs
# of upright macros against the north edge: the two state halves, and the configuration macro with the
# calendar. Pins are on the macro's west edge in R0 with read data at its foot, so R0 and MY keep read
# data nearest the bank logic below. The configuration pair of each tile sits on the side nearer the die
# center, where the lanes that take the parent VM id are closest on average. In B0 and B1 the calendar
# stands west of the configuration macro. In B1 that puts the channel between them under the clock pin
# (x = 120.48 um), so the tree's first buffer can stand at the pin, where the configuration macro kept it
# 87 um away in release 2.0.
set left $margin
set right [expr {$margin + $core_width}]
set bottom $margin
set top [expr {$margin + $core_height}]
set channel 11.0
lassign [macro_size fakeram_256x128] config_width config_height
lassign [macro_size fakeregfile_64x64] calendar_width calendar_height
lassign [macro_size fakeregfile_128x64] state_width state_height
set pair_config [expr {$config_width + $channel + $calendar_width}]
set pair_state [expr {2 * $state_width + $channel}]

# The two pairs of a tile stand back to back, 2 um apart for the macro grids' halos, and the spare width
# goes to the two channels between tiles.
set back 2.0
set tile_width [expr {$pair_config + $pair_state + $back}]
set tile_gap [expr {($core_width - 3 * $tile_width) / 2.0}]
if {$tile_gap < 10.0} {
  error "floorplan: $tile_gap um between bank tiles, under the 10 um channel"
}

proc bank_macros {bank} {
  set pattern "^\[^0-9\]*bank\[^0-9\]*${bank}\[^0-9\]"
  set config [macros_of fakeram_256x128 $pattern]
  set calendar [macros_of fakeregfile_64x64 $pattern]
  set states [macros_of fakeregfile_128x64 $pattern]
  if {[llength $config] != 1 || [llength $calendar] != 1 || [llength $states] != 2} {
    error "bank $bank: expected 4 macros, found [lmap inst [concat $config $calendar $states] { $inst getName }]"
  }
  return [list $config $calendar {*}$states]
}

# Each pair is the west macro (MY, pins east) and the east macro (R0, pins west) around one channel.
proc north_pair {x west east channel top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west_master [$west getMaster]
  set west_width [expr {double([$west_master getWidth]) / $dbu}]
  set west_height [expr {double([$west_master getHeight]) / $dbu}]
  set east_height [expr {double([[$east getMaster] getHeight]) / $dbu}]
  put_macro $west $x [expr {$top - $west_height}] MY
  put_macro $east [expr {$x + $west_width + $channel}] [expr {$top - $east_height}] R0
}

foreach {bank order} {0 {state config} 1 {state config} 2 {config state}} {
  lassign [bank_macros $bank] config calendar state_low state_high
  set x [expr {$left + $bank * ($tile_width + $tile_gap)}]
  foreach pair $order {
    if {$pair eq "state"} {
      north_pair $x $state_low $state_high $channel $top
      set x [expr {$x + $pair_state + $back}]
    } elseif {$bank in {0 1}} {
      north_pair $x $calendar $config $channel $top
      set x [expr {$x + $pair_config + $back}]
    } else {
      north_pair $x $config $calendar $channel $top
      set x [expr {$x + $pair_config + $back}]
    }
  }
}

# Lanes
# Each lane stands its five macros along the south edge from its own die corner inward: the VM state
# pair, the tenant pair, then the VM configuration macro with its pins toward the lane's own macros, since
# its registers belong to the lane's region and the center region lies on its other side. With its pins
# toward the center, as in release 1.x, the write lane's wires to them went round the macro's foot and
# left 429 router violations there. South-edge macros use MX and R180, which put read data at the top,
# nearest the lane logic above them. The pin window of the lane starts above the macros, so none of
# them stands in front of it.
lassign [macro_size fakeram_256x64] vm_config_width vm_config_height
set lane_gap 10.0
set pair_width [expr {2 * $state_width + $channel}]
set lane_height 0.0
set pin_channels {}
foreach {lane pattern} {read {^[^0-9]*lane[^0-9]*0[^0-9]} write {^[^0-9]*lane[^0-9]*1[^0-9]}} {
  set states [macros_of fakeregfile_128x64 $pattern]
  set tenants [macros_of fakeregfile_64x64 $pattern]
  set vm_config [macros_of fakeram_256x64 $pattern]
  if {[llength $states] != 2 || [llength $tenants] != 2 || [llength $vm_config] != 1} {
    error "$lane lane: expected 5 macros, found [lmap inst [concat $states $tenants $vm_config] { $inst getName }]"
  }
  if {$lane eq "read"} {
    set pairs [list $states $tenants]
    set x $left
  } else {
    set pairs [list $tenants $states]
    set x [expr {$right - 2 * $pair_width - $lane_gap - $lane_gap - $vm_config_width}]
    put_macro $vm_config $x $bottom R180
    set x [expr {$x + $vm_config_width + $lane_gap}]
  }
  foreach pair $pairs {
    put_macro [lindex $pair 0] $x $bottom R180
    put_macro [lindex $pair 1] [expr {$x + $state_width + $channel}] $bottom MX
    lappend pin_channels $pair
    set x [expr {$x + $pair_width + $lane_gap}]
  }
  if {$lane eq "read"} {
    put_macro $vm_config $x $bottom MX
  }
  set lane_height [expr {max($lane_height, $vm_config_height, $state_height)}]
}

# Rows and taps
# Rows keep 2 um from every macro, and each row piece gets a tap at both ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Narrow channels
# Gaps under 10 um between macros, or between a macro and the core edge, get a soft blockage, so that
# global placement leaves them to buffers and hold cells.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
lappend boxes [list [expr {[$core xMin] - 1}] [$core yMin] [$core xMin] [$core yMax]]
lappend boxes [list [$core xMax] [$core yMin] [expr {[$core xMax] + 1}] [$core yMax]]
set narrow [expr {int(10.0 * $dbu)}]
set blockages 0
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set low [expr {max($ay0, $by0)}]
    set high [expr {min($ay1, $by1)}]
    if {$bx0 > $ax1 && $bx0 - $ax1 < $narrow && $high > $low} {
      set blockage [odb::dbBlockage_create $block $ax1 $low $bx0 $high]
      $blockage setSoft
      incr blockages
    }
    set low [expr {max($ax0, $bx0)}]
    set high [expr {min($ax1, $bx1)}]
    if {$by0 > $ay1 && $by0 - $ay1 < $narrow && $high > $low} {
      set blockage [odb::dbBlockage_create $block $low $ay1 $high $by0]
      $blockage setSoft
      incr blockages
    }
  }
}
puts "floorplan: $blockages soft blockages in narrow channels"

# Lane pin channels
# The two macros of a lane pair face each other with their pins across an 11 um channel, where their
# hold buffers and the ties of their write masks must stand. Global placement filled it with lane
# logic, so the ties were legalized 20 to 27 um away, across the neighbouring macro (run 61). The
# channel gets a soft blockage like the narrow ones.
foreach pair $pin_channels {
  set west [[lindex $pair 0] getBBox]
  set east [[lindex $pair 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
    [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
  $blockage setSoft
}
puts "floorplan: [llength $pin_channels] soft blockages in the lanes' pin channels"

# Unit regions
# Each bank tile and each lane is an exclusive region for its unit's cells, and the center region between
# the lanes holds the crossbar, allocator, configuration unit, timebase and reset. The bank band reaches
# 10 um below the configuration macros. B1's region is its tile with the macros' halos, and the outer
# tiles take the channels between tiles, since their logic area is the same and B1's tile has room on
# both sides. The center spans the free south edge between the lanes' macros, less their halos. Every cell is
# given its region at placement, and cells that later stages add join the region where they land.
set bank_bottom [expr {$top - $config_height}]
set band_bottom [expr {$bank_bottom - 10.0}]
set band_bottom [expr {$bottom + round(($band_bottom - $bottom) / $row_height) * $row_height}]
set middle_tile [expr {$left + $tile_width + $tile_gap}]
set borders [list $left [expr {$middle_tile - 3.5}] [expr {$middle_tile + $tile_width + 3.5}] $right]
set lane_east $left
set lane_west $right
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {lane} [$inst getName]]} {
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    if {$x0 < ($left + $right) / 2.0} {
      set lane_east [expr {max($lane_east, $x1 + 2.0)}]
    } else {
      set lane_west [expr {min($lane_west, $x0 - 2.0)}]
    }
  }
}
# Regions keep a channel of about 3 um between them for the cells of no region: the buffers that
# timing-driven placement tries out, and those of ports, the tree and repair until they join a region.
set gap 1.5
set row_gap 5
set band_low [expr {$band_bottom - $row_gap * $row_height}]
set band_high [expr {$band_bottom + ($row_gap + 1) * $row_height}]
set region_boxes [dict create \
  B0 [list $left $band_high [expr {[lindex $borders 1] - $gap}] $top] \
  B1 [list [expr {[lindex $borders 1] + $gap}] $band_high [expr {[lindex $borders 2] - $gap}] $top] \
  B2 [list [expr {[lindex $borders 2] + $gap}] $band_high $right $top] \
  read_lane [list $left $bottom [expr {$lane_east - $gap}] $band_low] \
  center [list [expr {$lane_east + $gap}] $bottom [expr {$lane_west - $gap}] $band_low] \
  write_lane [list [expr {$lane_west + $gap}] $bottom $right $band_low]]
set region_file [open $build/floorplan/regions.txt w]
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  odb::dbGroup_create $region $name
  puts $region_file "$name $x0 $y0 $x1 $y1"
  puts [format "floorplan: region %-10s %7.2f %7.2f %7.2f %7.2f um" $name {*}$box]
}
close $region_file

# Pins
# Read ports on the west edge and write ports on the east edge, at the lanes' height above their macros;
# configuration ports on the north edge with clock, reset and scan at its middle; none on the south edge,
# which faces the packet buffer. The chip has floorplanned the abstract of release 1.1, so every signal
# pin is put exactly where that abstract has it, from its pin table (tests/fixtures). The pin placer
# orders pins by the placement around them, and with the regions of release 2.0 it moved 482 of them.
set pin_table [open tests/fixtures/dma_shaper_1.1_pins.txt]
set pins_placed 0
while {[gets $pin_table line] >= 0} {
  if {[llength $line] != 9 || [lindex $line 2] ne "SIGNAL" || [lindex $line 4] ne "rect"} {
    continue
  }
  lassign $line name direction use layer shape x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: no port $name for the pin of the release 1.1 table"
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  # The shapes go in by database unit, because a center and a size in um moved the north pins' edges
  # 1 nm past the die.
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
    expr {int(round($value * $dbu))}
  }]
  $pin setPlacementStatus PLACED
  incr pins_placed
}
close $pin_table
if {$pins_placed != [llength [get_ports * -filter "name != VDD && name != VSS"]]} {
  error "floorplan: $pins_placed pins in the release 1.1 table for [llength [get_ports *]] ports"
}
puts "floorplan: $pins_placed pins placed as in release 1.1"

write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
