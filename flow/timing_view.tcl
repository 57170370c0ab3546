# Timing view of the final layout at one corner

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

foreach view $::env(LIBERTY) {
  read_liberty $view
}
read_db $::env(LAYOUT_DIR)/dma_shaper.odb
read_spef $::env(SPEF)
read_sdc $::env(SDC)

write_timing_model -library_name dma_shaper_$::env(CORNER) $::env(OUT)
