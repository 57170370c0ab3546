# Parasitics of the final layout for the hand-off views

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

foreach lef $::env(LEFS) {
  read_lef $lef
}
# One Liberty file gives the units that the kit's RC script is read in.
read_liberty [lindex $::env(LIBERTY) 0]
read_def $::env(LAYOUT_DIR)/dma_shaper.def

# Via resistance
# The technology LEF gives the cuts none, so the kit's values are set before extraction, as in the
# sign-off extraction. The wire resistance comes from the rules file.
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
