# Final netlist timed at one corner with the flow's own constraints, as in sign-off: the port slacks and
# the reference latency that the hand-off constraints carry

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
read_verilog $::env(NETLIST)
link_design dma_shaper
read_spef $::env(SPEF)

# Constraints
# The port budgets count from the mean clock arrival at the registers once the tree is built, which the
# sign-off helper finds when the constraints are read.
set ::clock_tree_built 1
sta::redirect_string_begin
if {[catch {read_sdc $::env(SDC)} error]} {
  lappend faults "sdc: $error"
}
set text [string trim [sta::redirect_string_end]]
foreach line [split $text \n] {
  if {$line ne ""} {
    lappend faults "sdc: $line"
  }
}
note "sdc $::env(SDC) on $::env(NETLIST) with $::env(SPEF), read after the tree"

write_port_slacks $::env(PORTS)

# Reference latency
# The constraints' port delays count from the clock arrival at the reference register, early for the
# early paths and late for the late ones, with the derates of the constraints.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    lappend faults "latency: no reference pin for $name ($words)"
    continue
  }
  set pin [lindex $words 3]
  set pin_name [get_full_name $pin]
  sta::redirect_string_begin
  report_arrival -digits 4 $pin_name
  set text [sta::redirect_string_end]
  set found [regexp -line "^\\s*\\($name \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]
  if {!$found} {
    lappend faults "latency: no rising arrival of $name at $pin_name in: [string trim $text]"
    continue
  }
  note [format "latency %s %s %s mean %.2f early %.2f late %.2f ps, reference pin %s" \
    $mode $corner $name $mean $early $late $pin_name]
}

foreach fault $faults {
  note "FAIL $fault"
}
note "handoff_reference $mode $corner: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report
exit [expr {[llength $faults] > 0}]
