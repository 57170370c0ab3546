# Tools of the flow and their command lines

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# $(call layout,SCRIPT)
layout = $(LAYOUT_TOOL) -exit $(1)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; eqcheck --version

# $(call equivalence,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4)

# Gate-level simulations, in four states from an unknown start
SIMULATOR := poppy
SIMULATION_THREADS := 4

# $(call scan_shift_simulate,FILES,EXPECTED_CHAINS)
scan_shift_simulate = $(SIMULATOR) sim --top scan_shift_tb --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps --seed 1 $(1) +chains=$(2)

# $(call reset_x_simulate,FILES)
reset_x_simulate = $(SIMULATOR) sim --top reset_x_tb --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps --seed 1 $(1)

# $(call bench_simulate,FILES,TEST): one test of the sign-off bench at the release clock, in four states
bench_simulate = $(SIMULATOR) sim --top dma_shaper_tb --threads $(SIMULATION_THREADS) \
  --build-threads $(SIMULATION_THREADS) --timescale 1ns/1ps --seed 1 $(1) +test=$(2) +period_ns=0.851
