# Clock slew at every register clock pin of a routed layout at TT, one 'pin rise fall' line each, in ps

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set spef $::env(SPEF)
set sdc $::env(SDC)
set report $::env(REPORT)

# Cells and macros
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Layout and parasitics
set_thread_count 4
read_def $layout
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# Register clock pins
set out [open $report w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {![regexp {^(SDFH|DFF|ASYNC)} $cell]} {
    continue
  }
  puts $out "[get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  incr count
}
close $out
if {$count == 0} {
  error "leaf_slews: no register clock pins"
}
puts "leaf_slews: $count register clock pins"
