# Timing view of one corner read back, and its port timing compared with the final netlist's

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

# Comparison
proc read_table {file} {
  set table {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name direction setup hold
    dict set table $name [list $direction $setup $hold]
  }
  close $channel
  return $table
}
set flat [read_table $::env(PORTS)]
set model [read_table $::env(MODEL_PORTS)]
if {[dict size $flat] != [llength [get_ports *]]} {
  lappend faults "$::env(PORTS) has [dict size $flat] ports, the netlist [llength [get_ports *]]"
}
set tolerance $::env(TOLERANCE_PS)
set worst 0.0
set worst_name ""
set compared 0
set untimed 0
dict for {name row} $flat {
  if {![dict exists $model $name]} {
    lappend faults "port $name is missing in the view"
    continue
  }
  lassign $row direction flat_setup flat_hold
  lassign [dict get $model $name] - model_setup model_hold
  foreach kind {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    if {$flat_slack eq "clock" && $model_slack eq "clock"} {
      continue
    }
    if {[string match constant* $flat_slack]} {
      dict set held $name $flat_slack
      continue
    }
    if {$flat_slack eq "bound" && $model_slack eq "bound"} {
      lappend bounds $name
      continue
    }
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      incr untimed
      continue
    }
    if {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} {
      lappend faults "port $name $kind: $flat_slack ps on the netlist, $model_slack ps in the view"
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    dict set differences $name $kind [list $flat_slack $model_slack $difference]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_name "$name $kind"
    }
  }
}

# Arcs of the integration notes, then the largest difference
note [format "%-22s %-6s %10s %10s %10s" port check netlist view difference]
foreach name {rd_demand_valid wr_demand_valid cfg_req_valid rd_demand_data[0] rd_grant_ready scan_en scan_in[0]
              rd_grant_valid wr_grant_valid cfg_rsp_valid rd_grant_data[0] rd_demand_ready scan_out[0]} {
  if {![info exists differences] || ![dict exists $differences $name]} {
    continue
  }
  set direction [lindex [dict get $flat $name] 0]
  dict for {kind values} [dict get $differences $name] {
    set check [expr {$direction eq "input" ? $kind : ($kind eq "setup" ? "late" : "early")}]
    note [format "%-22s %-6s %10.2f %10.2f %10.2f" $name $check {*}$values]
  }
}
note "slacks in ps under $::env(SDC). For an output, late and early are the setup and hold slack of the"
note "path to the port, so their difference is that of the clock-to-output time."
if {[info exists held]} {
  set buses {}
  foreach name [dict keys $held] {
    dict incr buses [regsub {\[\d+\]$} $name ""]
  }
  note "held constant in $mode on the netlist, so not compared:\
 [join [lmap {bus count} [lsort -stride 2 $buses] { format "%s (%d)" $bus $count }] {, }]"
}
if {[info exists bounds]} {
  note "timed by set_max_delay on both, which ignores the clock that the view's checks hold, so not compared:\
 [join [lsort -unique $bounds] {, }]"
}
note [format "%d slacks compared, %d pairs untimed in both, largest difference %.2f ps at %s (tolerance %s ps)" \
  $compared $untimed $worst $worst_name $tolerance]
if {$compared == 0} {
  lappend faults "no slack compared"
}
if {abs($worst) > $tolerance} {
  lappend faults [format "view differs from the netlist by %.2f ps at %s" $worst $worst_name]
}

foreach fault $faults {
  note "FAIL $fault"
}
note "handoff_model $mode $corner: [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report
exit [expr {[llength $faults] > 0}]
