# Clock insertion delay and slew at every flop and macro clock pin, and the port registers' spread, one
# corner and mode a session

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set bound [expr {[info exists ::env(BOUND_PS)] ? double($::env(BOUND_PS)) : 380.0}]
set tag [dict get {slow SS fast FF typical TT} $corner]

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group {INVBUF_%s_%s_nldm_220122 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag].lib.gz
  }
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Layout and constraints
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Clock pins
# Flop clock pins by their library pin, macro clock pins by name, since the macros' views hold no
# sequential cell that all_registers would see.
set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin
}
set flop_count [llength $sinks]
set macro_count 0
foreach cell [get_cells * -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend sinks $pin
      incr macro_count
    }
  }
}
if {$flop_count == 0 || $macro_count == 0} {
  puts "check_clock: FAIL, found $flop_count flop and $macro_count macro clock pins"
  exit 1
}

# Clock slew at every pin of the tree
# The tree is walked from the clock port through buffers, inverters and clock gates, and every pin on
# its nets is taken, drivers and loads, the register and macro clock pins included. A pin without a
# slew fails the check.
set tree_pins {}
set seen_nets {}
set open_nets [get_nets -of_objects [get_ports [get_property [lindex [all_clocks] 0] sources]]]
while {[llength $open_nets] > 0} {
  set net [lindex $open_nets 0]
  set open_nets [lrange $open_nets 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $seen_nets $net_name]} {
    continue
  }
  dict set seen_nets $net_name 1
  foreach pin [get_pins -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]] && [get_property $pin lib_pin_name] ni {ENA SE}} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend open_nets {*}[get_nets -of_objects $output]
      }
    }
  }
}
set slew_bins {10 20 30 40 50 60}
set slew_counts [lrepeat [expr {[llength $slew_bins] + 1}] 0]
set worst_slew {-1 none}
set worst_sink_slew {-1 none}
set sink_names {}
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
set slew_failures 0
foreach pin $tree_pins {
  set slew -1
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < 1e6 && $value > $slew} {
      set slew $value
    }
  }
  if {$slew < 0} {
    if {$slew_failures < 20} {
      puts "FAIL [get_full_name $pin] has no clock slew"
    }
    incr slew_failures
    continue
  }
  set bin 0
  while {$bin < [llength $slew_bins] && $slew >= [lindex $slew_bins $bin]} {
    incr bin
  }
  lset slew_counts $bin [expr {[lindex $slew_counts $bin] + 1}]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew [get_full_name $pin]]
  }
  if {[dict exists $sink_names [get_full_name $pin]] && $slew > [lindex $worst_sink_slew 0]} {
    set worst_sink_slew [list $slew [get_full_name $pin]]
  }
}
if {[llength $tree_pins] == 0 || [lindex $worst_slew 0] < 0 || [lindex $worst_sink_slew 0] < 0} {
  puts "check_clock: FAIL, no clock slew found on the tree"
  exit 1
}
puts [format "clock slew   worst %.1f ps at %s over %d tree pins in %d nets" {*}$worst_slew [llength $tree_pins] \
  [dict size $seen_nets]]
puts [format "clock slew   worst %.1f ps at a register or macro clock pin, at %s" {*}$worst_sink_slew]
set lower 0
set bins {}
foreach upper [concat $slew_bins inf] in_bin $slew_counts {
  lappend bins [expr {$upper eq "inf" ? "$lower+" : "$lower-$upper"}] $in_bin
  set lower $upper
}
puts "clock slew   pins by ps: $bins"

# Arrivals
# The clock has the default waveform, so its falling edge leaves the source at half the period, and a
# falling arrival less that is the falling edge's insertion delay.
set sdc_file [open constraints/$mode.sdc]
if {[string match *-waveform* [read $sdc_file]]} {
  puts "check_clock: FAIL, constraints/$mode.sdc gives a clock waveform, which this check does not read"
  exit 1
}
close $sdc_file
set half [expr {[get_property [lindex [all_clocks] 0] period] / 2.0}]

# Port registers
# The registers that the DMA engines' and the management fabric's ports reach through any logic, in and
# out, which take their skew against the mean arrival out of the port budgets. scan_en is held in the
# functional mode and reaches every scan flop, the scan ports shift at 100 MHz, and rst_n enters the
# synchronizer alone, so they don't count.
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
set port_flops [port_register_names]
set sum(all) 0.0
set count(all) 0
set sum(port) 0.0
set count(port) 0
set range(port) {1e9 -1}
set port_regions {}
set failures 0
set worst(flop) {-1 none}
set worst(macro) {-1 none}
set earliest {1e9 none}
foreach pin $sinks {
  set name [get_full_name $pin]
  set kind [expr {[string match */CLK $name] ? "flop" : "macro"}]
  set arrival -1
  foreach {property edge} [list arrival_max_rise 0.0 arrival_max_fall $half] {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < 1e6 && $value - $edge > $arrival} {
      set arrival [expr {$value - $edge}]
    }
  }
  if {$arrival < 0} {
    puts "FAIL $name has no clock arrival"
    incr failures
    continue
  }
  set sum(all) [expr {$sum(all) + $arrival}]
  incr count(all)
  set owner [join [lrange [split $name /] 0 end-1] /]
  # The port registers are taken at their active, rising edge, from which the port budgets count.
  if {$kind eq "flop" && [dict exists $port_flops $owner]} {
    set active [get_property $pin arrival_max_rise]
    set sum(port) [expr {$sum(port) + $active}]
    incr count(port)
    set range(port) [list [expr {min([lindex $range(port) 0], $active)}] [expr {max([lindex $range(port) 1], $active)}]]
    set group [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getGroup]
    dict lappend port_regions [expr {$group eq "NULL" ? "none" : [$group getName]}] $active
  }
  if {$arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$arrival > [lindex $worst($kind) 0]} {
    set worst($kind) [list $arrival $name]
  }
  if {$arrival > $bound} {
    if {$failures < 20} {
      puts [format "FAIL %s %.1f ps, over %.0f ps" $name $arrival $bound]
    }
    incr failures
  }
}

puts [format "corner %s, mode %s: %d flop and %d macro clock pins, bound %.0f ps" $corner $mode $flop_count \
  $macro_count $bound]
puts [format "latest flop  %.1f ps at %s" {*}$worst(flop)]
puts [format "latest macro %.1f ps at %s" {*}$worst(macro)]
puts [format "earliest     %.1f ps at %s, skew %.1f ps" {*}$earliest \
  [expr {max([lindex $worst(flop) 0], [lindex $worst(macro) 0]) - [lindex $earliest 0]}]]
puts [format "mean         %.1f ps over all %d clock pins" [expr {$sum(all) / $count(all)}] $count(all)]
if {$count(port) == 0} {
  puts "check_clock: FAIL, no port register found"
  exit 1
}
puts [format "port flops   %.1f / %.1f / %.1f ps (earliest / mean / latest) over %d flops" [lindex $range(port) 0] \
  [expr {$sum(port) / $count(port)}] [lindex $range(port) 1] $count(port)]
foreach region [lsort [dict keys $port_regions]] {
  set arrivals [dict get $port_regions $region]
  puts [format "port region  %-10s %.1f / %.1f / %.1f ps over %d flops" $region [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# Port register spread
# Latest less earliest arrival at the port registers, bounded at 20 ps at the slow corner and printed
# at the others. The specification, section Clock tree, takes each port register's skew against their
# mean arrival straight out of its port budget.
set spread_bound [expr {[info exists ::env(SPREAD_PS)] ? double($::env(SPREAD_PS)) : 20.0}]
set spread [expr {[lindex $range(port) 1] - [lindex $range(port) 0]}]
if {$corner eq "slow"} {
  puts [format "port spread  %.1f ps, bound %.0f ps" $spread $spread_bound]
} else {
  puts [format "port spread  %.1f ps, bounded at the slow corner only" $spread]
}
# Port registers behind an inferred gate
# Synthesis leaves the port registers free by name (the specification, Clock gating). Each port register's
# clock is traced up through buffers and inverters to the first gate, and one behind a gate that synthesis
# put in fails the check.
set gated_ports {}
dict for {name _} $port_flops {
  set net [get_nets -of_objects [get_pins $name/CLK]]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      if {[string match {clockgate$*} [get_full_name $cell]]} {
        lappend gated_ports $name
      }
      break
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set net [get_nets -of_objects $input]
  }
}
puts "port flops behind an inferred gate: [llength $gated_ports]"
if {[llength $gated_ports] > 0} {
  puts "check_clock: FAIL, port registers behind an inferred clock gate, such as [lindex $gated_ports 0]"
  exit 1
}
if {$slew_failures > 0} {
  puts "check_clock: FAIL, $slew_failures tree pins without a clock slew"
  exit 1
}
if {$failures > 0} {
  puts "check_clock: FAIL, $failures clock pins over the bound"
  exit 1
}
if {$corner eq "slow" && $spread > $spread_bound} {
  puts [format "check_clock: FAIL, port registers spread over %.1f ps, above %.0f ps" $spread $spread_bound]
  exit 1
}
puts "check_clock: PASS"
