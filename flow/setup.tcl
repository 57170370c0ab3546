# Libraries and settings shared by the layout stages

set design dma_shaper
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Technology, cells and macros
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Timing views, the slow corner unless a stage names more
if {![info exists corners]} {
  set corners {slow}
}
set corner_files {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_files $corner]
  set views {}
  foreach vt {LVT SLVT} {
    lappend views $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend views $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag].lib.gz
    }
  }
  # The port driver of the constraints is an RVT buffer.
  lappend views $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  # The macros have one typical view, which serves every corner under the 10% derate.
  foreach macro $macros {
    lappend views $platform/lib/NLDM/$macro.lib
  }
  foreach view $views {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $view
    } else {
      read_liberty $view
    }
  }
}

# Barred cells, as in synthesis
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*}

# Wire values
source $platform/setRC.tcl

# Repair margins after the tree
# Setup is repaired to 20 ps at SS, and hold to 20 ps at both corners without taking setup under
# 20 ps. Detailed routing and extraction took about 6 ps of hold between global routing and sign-off
# in layout run 10, and the hold margin leaves 10 ps of the 20 for that.
set setup_margin 20
set hold_margin 20
