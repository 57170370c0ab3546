name,figure,value
dma_shaper,bench_grants_per_kcycle,1926
dma_shaper,bench_select_to_grant_cycles,10
dma_shaper,bench_select_to_writeback_cycles,12
dma_shaper,bench_two_bank_forced_sweep_slots,0
dma_shaper,bench_two_bank_grants_per_kcycle,2000
dma_shaper,cell_area_um2,17061.3
dma_shaper,core_area_um2,39097.3
dma_shaper,die_area_um2,39961.5
dma_shaper,excepted_endpoints,4
dma_shaper,exceptions,5
dma_shaper,hold_slack_ns,0.002855
dma_shaper,max_delays_ns,0.851
dma_shaper,period_ns,0.851
dma_shaper,power_mw,217.066
dma_shaper,power_outside_macros_mw,25.0373
dma_shaper,setup_slack_ns,0.055954
dma_shaper,synth_cells,99019
dma_shaper,timed_endpoints,118190
dma_shaper,wire_length_um,896049
