# Hold slack of every endpoint on the routed database, with the wire estimates that the repairs used and with
# extraction

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build/route/$design.odb"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/hold_estimate/$mode.tsv"}]
file mkdir [file dirname $report]

read_db $layout
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Worst hold slack at each endpoint and corner, in ps
proc endpoint_slacks {} {
  global corners
  set found {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000000 \
        -endpoint_path_count 1] {
      set pin [$path endpoint]
      set name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        set cell port
        set lib_pin ""
      } else {
        set cell [get_property [$pin instance] ref_name]
        set lib_pin [get_property $pin lib_pin_name]
      }
      dict set found $corner $name [list $cell $lib_pin [expr {[$path slack] * 1e12}]]
    }
    puts "hold_estimate: $corner, [dict size [dict get $found $corner]] endpoints"
  }
  return $found
}

# Placement estimate, as the repair after the tree
# The tree stage estimated the clock wires on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set placement [endpoint_slacks]
source $platform/setRC.tcl

# Extraction, as the hold stage
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set extracted [endpoint_slacks]

# Global routing estimate, as the repair of the routing stage
# The router's guides are rebuilt here over the detailed wires, so the database is never written.
global_route
estimate_parasitics -global_routing
set global [endpoint_slacks]

# One line per endpoint and corner
set out [open $report w]
puts $out "mode\tendpoint\tcell\tpin\tcorner\tplacement_ps\tglobal_ps\textracted_ps"
foreach corner $corners {
  set names [lsort -unique [concat [dict keys [dict get $placement $corner]] [dict keys [dict get $global $corner]] \
    [dict keys [dict get $extracted $corner]]]]
  foreach name $names {
    set cell ""
    set lib_pin ""
    set slacks {}
    foreach estimate [list $placement $global $extracted] {
      if {[dict exists $estimate $corner $name]} {
        lassign [dict get $estimate $corner $name] cell lib_pin slack
        lappend slacks [format %.2f $slack]
      } else {
        lappend slacks NA
      }
    }
    puts $out [join [list $mode $name $cell $lib_pin $corner {*}$slacks] \t]
  }
}
close $out
puts "hold_estimate: $mode written to $report"
