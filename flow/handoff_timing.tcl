# Hand-off netlist, parasitics and constraints read back at one corner

source [file join [file dirname [info script]] handoff_ports.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set faults {}
set report [open $::env(OUT) w]
proc note {text} {
  puts $::report $text
  puts $text
}

foreach view $::env(LIBERTY) {
  read_liberty $view
}

# Netlist
# Fillers and taps have no Liberty view and stay black boxes, every other cell must link.
read_verilog $::env(NETLIST)
link_design dma_shaper
set boxes {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    dict incr boxes [get_property $inst ref_name]
  }
}
note "netlist $::env(NETLIST): [llength [get_cells *]] instances, [llength [get_ports *]] ports"
dict for {master count} $boxes {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    note "  $count $master without timing, physical only"
  } else {
    lappend faults "netlist: $count instances of $master have no Liberty cell"
  }
}

# Parasitics
# Nets without a load (unread inputs, spare outputs) carry no wire and are not annotated.
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unloaded 0
set missing 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) partially} $line -> count] && $count > 0} {
    lappend faults "spef: $count drivers partially annotated"
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    lappend faults "spef: unannotated driver $name not found"
    continue
  }
  set loads 0
  if {$net ni {"" NULL}} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    lappend faults "spef: $name drives $loads loads and is not annotated"
    incr missing
  } else {
    incr unloaded
  }
}
note "spef $::env(SPEF): [expr {$missing ? "$missing loaded nets not annotated" : "every loaded net annotated"}],\
 $unloaded drivers without load and without wire"

# Constraints
# Every warning counts, because a name that matches nothing only warns and drops its constraint.
sta::redirect_string_begin
if {[catch {read_sdc $::env(SDC)} error]} {
  lappend faults "sdc: $error"
}
set text [sta::redirect_string_end]
foreach line [split [string trim $text] \n] {
  if {$line ne ""} {
    lappend faults "sdc: $line"
  }
}
note "sdc $::env(SDC): read with [expr {[llength [lsearch -all -glob $faults sdc:*]] ? {warnings} : {no warning}}],\
 clocks [join [lsort [lmap clock [all_clocks] { get_name $clock }]] {, }]"

# Port slacks, for the comparison with sign-off's constraints and with the timing view
write_port_slacks $::env(PORTS)

foreach fault $faults {
  note "FAIL $fault"
}
note "handoff_timing $mode $corner: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report
exit [expr {[llength $faults] > 0}]
