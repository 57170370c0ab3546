# Timing view of one corner read back in a wrapper, and its port slacks written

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
sta::redirect_string_begin
if {[catch {read_liberty $::env(VIEW)} error]} {
  lappend faults "view: $error"
}
set text [string trim [sta::redirect_string_end]]
foreach line [split $text \n] {
  if {$line ne ""} {
    lappend faults "view: $line"
  }
}
set cell [get_lib_cells -quiet dma_shaper_$corner/dma_shaper]
if {$cell eq ""} {
  error "$::env(VIEW) has no cell dma_shaper in library dma_shaper_$corner"
}

# Wrapper
# The view stands as one instance in a top with the final netlist's ports.
set declarations {}
set names {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|assign|endmodule)\b} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  }
}
close $netlist
set top [open $::env(WRAPPER) w]
puts $top "module handoff_top ([join $names {, }]);"
puts $top [join $declarations \n]
puts $top "  dma_shaper block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $top "endmodule"
close $top
read_verilog $::env(WRAPPER)
link_design handoff_top
note "view $::env(VIEW): cell dma_shaper linked to the [llength [get_ports *]] ports of $::env(NETLIST)"

# Constraints
# The view's delay arcs are written without derates, so the constraints' derates apply to it as to
# the cells of the netlist.
sta::redirect_string_begin
read_sdc $::env(SDC)
set text [string trim [sta::redirect_string_end]]
foreach line [split $text \n] {
  if {$line ne ""} {
    lappend faults "sdc: $line"
  }
}
write_port_slacks $::env(MODEL_PORTS)

foreach fault $faults {
  note "FAIL $fault"
}
note "handoff_model $mode $corner: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report
exit [expr {[llength $faults] > 0}]
