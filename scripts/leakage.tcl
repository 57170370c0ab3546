# Leakage of every instance of a layout at one corner (SS, TT or FF), in W

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set report $::env(REPORT)
# The register libraries are read from the folder that the sign-off timing reads them from.
set seq_folder [expr {[info exists ::env(SEQ_LIBERTY)] ? $::env(SEQ_LIBERTY) : "$platform/lib/NLDM"}]
if {$corner ni {SS TT FF}} {
  error "leakage: CORNER must be SS, TT or FF, not $corner"
}

# Cells and macros
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Views of the corner
# The macros have a typical view only, which serves every corner.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner].lib.gz
  }
  set seq $seq_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {![file exists $seq]} {
    error "leakage: no register library at $seq"
  }
  read_liberty $seq
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $layout

# Per-instance table
# Leakage needs no activity or wires, so neither is read. An instance without a timing view is an error,
# except for fillers and taps, which have none.
set out [open $report w]
puts $out "instance\tcell\tleakage_w"
set count 0
set without {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {![string match FILLER* $cell] && ![string match TAPCELL* $cell]} {
      lappend without $cell
    }
    puts $out "[string map {\\ {}} [get_full_name $inst]]\t$cell\t0"
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $out "[string map {\\ {}} [get_full_name $inst]]\t$cell\t$leakage"
  incr count
}
close $out
if {[llength $without] > 0} {
  error "leakage: [llength $without] instances have no timing view, cells [lsort -unique $without]"
}
puts "leakage: $corner, $count instances written to $report"
