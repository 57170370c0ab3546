# Albertite-SHP shaper block, RTL to layout

include tools/tools.mk

DESIGN := dma_shaper
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := build
export THREADS := 8

RTL := rtl/shaper_pkg.sv $(filter-out rtl/shaper_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc
PICTURE := QT_QPA_PLATFORM=offscreen openroad -exit

.PHONY: all synth floorplan pdn scan place cts chains route hold final gds report picture run-pictures check_floorplan \
  check_clock check_slvt check_crossbar overflow handoff signoff signoff_run clean FORCE
all: gds report picture check_floorplan

# Content stamps
# Checkouts get fresh dates, so every stage waits on a hash of its inputs, which is rewritten only when
# the content changes.
define stamp
build/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk))
$(eval $(call stamp,floorplan,build/synth/$(DESIGN).v flow/setup.tcl flow/floorplan.tcl tests/fixtures/dma_shaper_1.1_pins.txt \
  scripts/macro_views.py))
$(eval $(call stamp,pdn,build/floorplan/$(DESIGN).odb flow/setup.tcl flow/pdn.tcl))
$(eval $(call stamp,scan,build/pdn/$(DESIGN).odb flow/setup.tcl flow/scan.tcl))
$(eval $(call stamp,place,build/scan/$(DESIGN).odb flow/setup.tcl flow/place.tcl flow/spares.tcl $(SDC) \
  scripts/units.py scripts/unit_groups.py))
$(eval $(call stamp,cts,build/place/$(DESIGN).odb flow/setup.tcl flow/cts.tcl $(SDC)))
$(eval $(call stamp,chains,build/cts/$(DESIGN).odb flow/setup.tcl flow/chains.tcl $(SDC)))
$(eval $(call stamp,route,build/chains/$(DESIGN).odb flow/setup.tcl flow/route.tcl $(SDC)))
$(eval $(call stamp,hold,build/route/$(DESIGN).odb flow/setup.tcl flow/hold.tcl $(SDC)))
$(eval $(call stamp,final,build/hold/$(DESIGN).odb flow/setup.tcl flow/final.tcl $(SDC)))

# Stages
synth: build/synth/$(DESIGN).v
build/synth/$(DESIGN).v: build/stamps/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,build/synth,constraints/func.sdc,$(RTL)) > build/synth/synth.log 2>&1
	grep -E "^cells|^registers|^area" build/synth/results.rpt

floorplan: build/floorplan/$(DESIGN).odb
pdn: build/pdn/$(DESIGN).odb
scan: build/scan/$(DESIGN).odb
place: build/place/$(DESIGN).odb
cts: build/cts/$(DESIGN).odb
chains: build/chains/$(DESIGN).odb
route: build/route/$(DESIGN).odb
hold: build/hold/$(DESIGN).odb
final: build/final/$(DESIGN).odb

# The final stage also writes the netlist and DEF that the ECO and the checks read.
build/final/$(DESIGN).v build/final/$(DESIGN).def: build/final/$(DESIGN).odb ;

# Corner views of the macros, scaled from the kit's typical view
MACRO_NAMES := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64
MACRO_VIEWS := $(foreach corner,SS FF,$(foreach macro,$(MACRO_NAMES),build/macro_views/$(corner)/$(macro).lib))
.PHONY: macro-views
macro-views: $(MACRO_VIEWS)
build/macro_views/%.lib: scripts/macro_views.py
	python3 scripts/macro_views.py --corner $(patsubst %/,%,$(dir $*)) --out $(dir $@) \
	  --view $(PLATFORM_DIR)/lib/NLDM/$(notdir $*).lib

# A routed database with overflow is moved aside, so that the next make routes again rather than take
# it as built.
build/%/$(DESIGN).odb: build/stamps/%.sha | $(MACRO_VIEWS)
	@mkdir -p $(@D)
	$(if $(filter place,$*),python3 scripts/unit_groups.py --def build/scan/$(DESIGN).def --out build/place/unit_groups.txt)
	$(call layout,flow/$*.tcl) > build/$*/$*.log 2>&1
	$(if $(filter route,$*),python3 scripts/check_overflow.py build/route/route.log \
	  || { mv $@ build/route/overflow.odb; exit 1; })


# Functional ECO on the final database
# ECO=NAME applies eco/NAME_*.patch to a copy of the sources under build/NAME/source, synthesizes the
# copy with the release's script, copies the fan-in cones of the registers listed in eco/NAME.registers
# into the final database, places only the new cells and routes only the touched nets. Release 2.0 has
# no ECO, so these targets stand unused until the next change names one.
ECO ?=
.PHONY: eco eco-synth
ifneq ($(ECO),)
ECO_DIR := build/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_TREE := $(RTL) $(sort $(wildcard tb/*.sv)) model/shaper_model.py $(sort $(wildcard tests/*.py tests/cases/*))
ECO_RTL := $(addprefix $(ECO_DIR)/source/,$(RTL))
ECO_LEFS := $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LIBERTY := $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 \
    SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

$(eval $(call stamp,eco_source,$(ECO_TREE) $(ECO_PATCHES)))
$(ECO_DIR)/source/applied: build/stamps/eco_source.sha
	rm -rf $(ECO_DIR)/source
	mkdir -p $(ECO_DIR)/source
	tar cf - $(ECO_TREE) | tar xf - -C $(ECO_DIR)/source
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/source < $$patch || exit 1; done
	touch $@
$(ECO_RTL): $(ECO_DIR)/source/applied ;

$(eval $(call stamp,eco_synth,$(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk))
eco-synth: $(ECO_DIR)/synth/$(DESIGN).v
$(ECO_DIR)/synth/$(DESIGN).v: build/stamps/eco_synth.sha
	@mkdir -p $(@D)
	$(call synthesize,$(ECO_DIR)/synth,constraints/func.sdc,$(ECO_RTL)) > $(ECO_DIR)/synth/synth.log 2>&1
	grep -E "^cells|^registers|^area" $(ECO_DIR)/synth/results.rpt

$(eval $(call stamp,eco_cones,$(ECO_DIR)/synth/$(DESIGN).v build/final/$(DESIGN).v eco/$(ECO).registers \
  scripts/eco_cones.py))
$(ECO_DIR)/cones.tcl: build/stamps/eco_cones.sha
	python3 scripts/eco_cones.py --patched $(ECO_DIR)/synth/$(DESIGN).v --released build/final/$(DESIGN).v \
	  --registers eco/$(ECO).registers --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO)_ \
	  --tcl $@ --summary $(ECO_DIR)/cones.txt

$(eval $(call stamp,eco,$(ECO_DIR)/cones.tcl build/final/$(DESIGN).odb flow/setup.tcl flow/eco.tcl $(SDC)))
eco: $(ECO_DIR)/final/$(DESIGN).odb
$(ECO_DIR)/final/$(DESIGN).odb: build/stamps/eco.sha
	@mkdir -p $(@D)
	ECO_DIR=$(ECO_DIR) $(call layout,flow/eco.tcl) > $(ECO_DIR)/eco.log 2>&1 || { tail -5 $(ECO_DIR)/eco.log; exit 1; }
	grep -v "^  " $(ECO_DIR)/eco.rpt
else
eco eco-synth:
	@echo "eco: name an ECO with ECO=NAME, with eco/NAME_*.patch and eco/NAME.registers"; exit 1
endif

# GDS
# The layout is streamed with the kit's cell GDS. The memory macros have no GDS of their own, so their
# cells are allowed to stay empty.
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# FINAL names the folder of the final layout: the release's by default, an ECO's with FINAL=build/NAME/final.
FINAL ?= build/final
gds: $(FINAL)/$(DESIGN).gds
.PRECIOUS: %/klayout.lyt
%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

%/$(DESIGN).gds: %/$(DESIGN).odb %/klayout.lyt
	GDS_ALLOW_EMPTY='fake(ram|regfile).*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$*/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$*/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $*/gds.log 2>&1

# Reports and pictures
# STAGE selects the stage that the report and the picture are made of (place by default).
STAGE ?= place
report: build/$(STAGE)/report.rpt
build/%/report.rpt: build/%/$(DESIGN).odb flow/report.tcl $(SDC)
	STAGE=$* $(call layout,flow/report.tcl) > build/$*/report.log 2>&1

picture: build/$(STAGE)/$(DESIGN).png
build/%/$(DESIGN).png: build/%/$(DESIGN).odb flow/picture.tcl
	STAGE=$* $(PICTURE) flow/picture.tcl > build/$*/picture.log 2>&1

# Pictures for the run records, cut to a small palette
run-pictures: build/place/$(DESIGN).png build/final/$(DESIGN).png
	convert build/place/$(DESIGN).png -colors 64 runs/$(DESIGN)_place.png
	convert build/final/$(DESIGN).png -colors 64 runs/$(DESIGN)_route.png

# Floorplan, region and scan check on the final design, or on another layout that PLACED names
PLACED ?= build/final/$(DESIGN).def
check_floorplan: $(PLACED:.def=.odb)
	python3 scripts/check_floorplan.py --floorplan build/floorplan/$(DESIGN).def --placed $(PLACED) \
	  --chains build/chains/chains.txt --flow flow --lef $(PLATFORM_DIR)/lef --groups build/place/unit_groups.txt

# Clock insertion delay on the final layout, and the spread of the port registers at SS, each corner and
# mode in a session of its own
CLOCK_BOUND_PS ?= 380
PORT_SPREAD_PS ?= 20
check_clock: $(FINAL)/$(DESIGN).odb
	@failed=0; for mode in func shift; do for corner in slow fast typical; do \
	  LAYOUT=$(FINAL)/$(DESIGN).def CORNER=$$corner MODE=$$mode BOUND_PS=$(CLOCK_BOUND_PS) SPREAD_PS=$(PORT_SPREAD_PS) \
	    $(call layout,scripts/check_clock.tcl) > $(FINAL)/clock_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep -E "^(corner|latest|earliest|mean|port |clock slew|FAIL|check_clock)" $(FINAL)/clock_$${mode}_$$corner.log; \
	  grep -q "^check_clock: PASS" $(FINAL)/clock_$${mode}_$$corner.log && [ $$status -eq 0 ] || failed=1; \
	done; done; exit $$failed

# SLVT share of the final netlist, without macros, taps and fillers
SLVT_BOUND_PCT ?= 28
check_slvt: $(FINAL)/$(DESIGN).odb
	python3 scripts/check_slvt.py --netlist $(FINAL)/$(DESIGN).v --max-pct $(SLVT_BOUND_PCT)

# Worst setup slack at SS per bank on crossbar paths, and on the two paths out of configuration macros
check_crossbar: $(FINAL)/$(DESIGN).odb
	@LAYOUT=$(FINAL)/$(DESIGN).def REPORT=$(FINAL)/crossbar.rpt $(call layout,scripts/check_crossbar.tcl) \
	  > $(FINAL)/crossbar.log 2>&1; status=$$?; cat $(FINAL)/crossbar.rpt; \
	  grep -q "^check_crossbar: PASS" $(FINAL)/crossbar.rpt && [ $$status -eq 0 ]

# Global routing overflow, from the router's own report in the routing log (ROUTE_LOG)
ROUTE_LOG ?= build/route/route.log
ROUTE_DB ?= build/route/$(DESIGN).odb
overflow: $(ROUTE_DB)
	python3 scripts/check_overflow.py $(ROUTE_LOG)

# Measurements of a build
# Power and leakage by part of the design and by Vt class, hold buffers by endpoint, clock tree cells,
# and hold slack with each wire estimate against extraction. FINAL, ROUTE_DB and SIGNOFF_OUT select
# another build's layouts and sign-off output.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
SEQ_LIBERTY ?= $(SIGNOFF_OUT)/liberty$(PLATFORM_DIR)/lib/NLDM
MEASURE_DIR ?= build/measure
MEASURE_THREADS := 4
LEAKAGE_CORNERS := SS TT FF
.PHONY: measure power_breakdown leakage hold_buffers clock_cells hold_estimate
measure: power_breakdown leakage hold_buffers clock_cells hold_estimate

power_breakdown:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/power_breakdown.py --power $(POWER_TABLE) --def $(FINAL)/$(DESIGN).def \
	  --tsv $(MEASURE_DIR)/power_breakdown.tsv > $(MEASURE_DIR)/power_breakdown.txt; \
	  status=$$?; cat $(MEASURE_DIR)/power_breakdown.txt; exit $$status

# One corner a session, so that make -j3 runs them side by side
leakage: $(foreach corner,$(LEAKAGE_CORNERS),$(MEASURE_DIR)/leakage_$(corner).tsv)
	python3 scripts/leakage.py $^ --def $(FINAL)/$(DESIGN).def > $(MEASURE_DIR)/leakage.txt; \
	  status=$$?; cat $(MEASURE_DIR)/leakage.txt; exit $$status
$(MEASURE_DIR)/leakage_%.tsv: $(FINAL)/$(DESIGN).def scripts/leakage.tcl
	@mkdir -p $(@D)
	LAYOUT=$< CORNER=$* SEQ_LIBERTY=$(SEQ_LIBERTY) REPORT=$@.new \
	  openroad -no_splash -threads $(MEASURE_THREADS) -exit scripts/leakage.tcl > $(MEASURE_DIR)/leakage_$*.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/leakage_$*.log; exit 1; }
	mv $@.new $@

hold_buffers:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/hold_buffers.py --def $(FINAL)/$(DESIGN).def \
	  $(foreach stage,cts chains route hold,--stage $(stage)=$(dir $(FINAL))$(stage)/$(DESIGN).def) \
	  > $(MEASURE_DIR)/hold_buffers.txt; status=$$?; cat $(MEASURE_DIR)/hold_buffers.txt; exit $$status

clock_cells:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/clock_cells.py --def $(FINAL)/$(DESIGN).def > $(MEASURE_DIR)/clock_cells.txt; \
	  status=$$?; cat $(MEASURE_DIR)/clock_cells.txt; exit $$status

# Macro paths at each corner, from a sign-off run's layout and parasitics, under the constraints in
# MACRO_SDC_DIR (constraints by default)
MACRO_SDC_DIR ?= constraints
.PHONY: macro_paths
macro_paths:
	@mkdir -p $(MEASURE_DIR)
	@for mode in func shift; do for corner in SS TT FF; do \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) CORNER=$$corner MODE=$$mode SDC=$(MACRO_SDC_DIR)/$$mode.sdc \
	    openroad -no_splash -threads 1 -exit scripts/macro_paths.tcl > $(MEASURE_DIR)/macro_paths_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	for mode in func shift; do for corner in SS TT FF; do \
	  grep "^macro_paths: " $(MEASURE_DIR)/macro_paths_$${mode}_$$corner.log | grep -q "into a macro, hold" \
	    || { echo "macro_paths: FAIL in $$mode at $$corner"; tail -3 $(MEASURE_DIR)/macro_paths_$${mode}_$$corner.log; exit 1; }; \
	  grep "^macro_paths: " $(MEASURE_DIR)/macro_paths_$${mode}_$$corner.log; \
	done; done

hold_estimate: $(MEASURE_DIR)/hold_estimate_func.tsv $(MEASURE_DIR)/hold_estimate_shift.tsv
	python3 scripts/hold_estimate.py $^ --near $(MEASURE_DIR)/hold_near.tsv > $(MEASURE_DIR)/hold_estimate.txt; \
	  status=$$?; cat $(MEASURE_DIR)/hold_estimate.txt; exit $$status
$(MEASURE_DIR)/hold_estimate_%.tsv: $(ROUTE_DB) flow/hold_estimate.tcl flow/setup.tcl $(SDC) | $(MACRO_VIEWS)
	@mkdir -p $(@D)
	MODE=$* LAYOUT=$(ROUTE_DB) REPORT=$@.new THREADS=$(MEASURE_THREADS) $(call layout,flow/hold_estimate.tcl) \
	  > $(MEASURE_DIR)/hold_estimate_$*.log 2>&1 || { tail -5 $(MEASURE_DIR)/hold_estimate_$*.log; exit 1; }
	mv $@.new $@

# Hand-off views and the README picture
include flow/handoff.mk

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf build/stamps build/synth build/floorplan build/pdn build/scan build/place build/cts build/chains build/route build/hold build/final \
	  build/handoff build/equivalence

# Landing checks
.PHONY: ci ci-function ci-layout ci-early ci-floorplan-check ci-equivalence ci-equivalence-synth
ci:
	python3 scripts/ci_steps.py

ci-function:
	python3 -m pytest -q tests
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function

ci-layout: build/final/$(DESIGN).odb
	for mode in func shift; do \
	  MODE=$$mode $(call layout,flow/check_layout.tcl) > build/final/check_$$mode.log 2>&1 || exit 1; \
	done
	python3 scripts/check_layout.py --reports build/final --pending signoff/pending

ci-early: build/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early build/place/$(DESIGN).def -j 4 --out build/signoff-early

ci-floorplan-check: check_floorplan

# The final netlist is the one handed off. It is the hold stage's with fill cells added, which the check
# leaves out.
EQUIVALENCE_WALL_S ?= 1800
ci-equivalence: build/final/$(DESIGN).v
	EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) \
	  $(call equivalence,build/equivalence,build/final/$(DESIGN).v,build/synth/stages,$(RTL))

# The synthesized netlist, whose clock gates synthesis inferred
ci-equivalence-synth: build/synth/$(DESIGN).v
	EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) \
	  $(call equivalence,build/equivalence-synth,build/synth/$(DESIGN).v,build/synth/stages,$(RTL))

# Sign-off
# The release is built to GDS, and every part runs to its end whatever the others gave, with one line
# each. A part that needs a layout counts as failed, unrun, when that layout did not build. A failed
# part that the pending list names is OPEN when its bench ran to its end and its figure is no worse than
# the listed one (scripts/pending_steps.py). The target fails while any part fails or any pending row
# stands.
SIGNOFF_LAYOUT_PARTS := signoff_run scan_shift reset_x reset_bench reset_bench_mutant check_clock check_slvt check_crossbar check_floorplan overflow
SIGNOFF_BENCH_PARTS := storm age lane_unit sustained_two_bank
SIGNOFF_PARTS ?= build/signoff-parts
.PHONY: signoff
signoff:
	@parts=$(SIGNOFF_PARTS); mkdir -p $$parts; status=0; layout=PASS; \
	start=$$(date +%s); \
	$(MAKE) -k --no-print-directory gds > $$parts/layout.log 2>&1 || { layout=FAIL; status=1; }; \
	echo "$$layout layout ($$(( ($$(date +%s) - start) / 60 )) min)"; \
	if [ $$layout = FAIL ]; then tail -8 $$parts/layout.log | sed 's/^/    /'; fi; \
	for part in $(SIGNOFF_LAYOUT_PARTS) $(SIGNOFF_BENCH_PARTS); do \
	  log=$$parts/$$part.log; start=$$(date +%s); \
	  if [ $$layout = FAIL ] && [ -n "$$(echo ' $(SIGNOFF_LAYOUT_PARTS) ' | grep -F " $$part ")" ]; then \
	    echo "not run, the layout did not build" > $$log; code=1; \
	  else \
	    $(MAKE) -k --no-print-directory $$part > $$log 2>&1; code=$$?; \
	  fi; \
	  detail=$$(python3 scripts/pending_steps.py judge $$part $$code $$log); \
	  case $$? in 0) result=PASS ;; 3) result=OPEN ;; *) result=FAIL; status=1 ;; esac; \
	  echo "$$result $$part ($$(( ($$(date +%s) - start) / 60 )) min)$${detail:+: $$detail}"; \
	  if [ $$part = overflow ]; then grep "^overflow: [0-9]" $$log | sed 's/^/    /'; fi; \
	  if [ $$result = FAIL ]; then tail -8 $$log | sed 's/^/    /'; fi; \
	done; \
	rows=$$(python3 scripts/pending_steps.py rows) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL, logs in $$parts"; \
	elif [ -n "$$rows" ]; then status=1; echo "signoff: OPEN, pending rows $$rows; logs in $$parts"; \
	else echo "signoff: PASS"; fi; \
	exit $$status

# SIGNOFF_FLAGS=--release applies the release bars, and --record writes the figures to runs/signoff.csv.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_FLAGS ?=
signoff_run: $(FINAL)/$(DESIGN).gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# Benches outside the sign-off bench
# Each is built by Verilator from the RTL and the macro and clock gate models. A run passes when the
# simulator exits with 0 and the bench prints a PASS line and no FAIL line. BENCH_RTL, BENCH_TB and
# CHECK_DIR select the sources and the build folder, an ECO's where one is named.
BENCH_MODELS := $(sort $(wildcard tb/macros/*.v tb/cells/*.v))
BENCH_S ?= 1800
BENCH_RTL ?= $(RTL)
BENCH_TB ?= tb
CHECK_DIR ?= build

# $(call bench_build,NAME,TOP,BENCH_FILE)
define bench_build
$(CHECK_DIR)/$(1)/V$(2): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)/$(3)
	@mkdir -p $$(@D)
	verilator --binary --timing -j 4 --top-module $(2) -Wno-MODDUP -Wno-fatal --Mdir $(CHECK_DIR)/$(1) \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)/$(3) > $(CHECK_DIR)/$(1)/build.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/$(1)/build.log; exit 1; }
endef
$(eval $(call bench_build,storm,dma_shaper_storm_tb,dma_shaper_storm_tb.sv))
$(eval $(call bench_build,age,dma_shaper_age_tb,dma_shaper_age_tb.sv))
$(eval $(call bench_build,lane_unit,shaper_lane_tb,shaper_lane_tb.sv))
$(eval $(call bench_build,sustained_two_bank,dma_shaper_sustained_tb,dma_shaper_sustained_tb.sv))

# $(call bench_run,NAME,TOP,PLUSARGS,RUN)
# The bench's FIGURE and BENCH lines are copied to the output, where scripts/pending_steps.py reads them.
bench_run = timeout $(BENCH_S) $(CHECK_DIR)/$(1)/V$(2) $(3) > $(CHECK_DIR)/$(1)/$(4).log 2>&1; code=$$?; \
  grep -E "^(FIGURE|BENCH) " $(CHECK_DIR)/$(1)/$(4).log; \
  if [ $$code -eq 0 ] && grep -q PASS $(CHECK_DIR)/$(1)/$(4).log && ! grep -q FAIL $(CHECK_DIR)/$(1)/$(4).log; then \
    echo "$(1) $(4): PASS"; \
  else \
    tail -5 $(CHECK_DIR)/$(1)/$(4).log | grep -v -E "^(FIGURE|BENCH) "; echo "$(1) $(4): FAIL (exit $$code)"; false; \
  fi

# Wake-up storms, one run for each throttled level
STORM_RUNS := tenant vm all
.PHONY: storm age lane_unit sustained_two_bank
storm: $(CHECK_DIR)/storm/Vdma_shaper_storm_tb
	@status=0; for run in $(STORM_RUNS); do \
	  $(call bench_run,storm,dma_shaper_storm_tb,+run=$$run,$$run) || status=1; \
	done; exit $$status

# Age rule over three epochs at the top level
age: $(CHECK_DIR)/age/Vdma_shaper_age_tb
	@$(call bench_run,age,dma_shaper_age_tb,,run)

# Lane unit test
lane_unit: $(CHECK_DIR)/lane_unit/Vshaper_lane_tb
	@$(call bench_run,lane_unit,shaper_lane_tb,,run)

# Read traffic in one bank and write traffic in another, past the start of the forced sweep
sustained_two_bank: $(CHECK_DIR)/sustained_two_bank/Vdma_shaper_sustained_tb
	@$(call bench_run,sustained_two_bank,dma_shaper_sustained_tb,,run)

# Gate-level simulations
# The cell models are written from the kit's Liberty at each run. GATE_NETLIST selects the netlist (the
# final one by default) and SCAN_CHAINS the stitching record that the chains are held to.
GATE_NETLIST ?= $(FINAL)/$(DESIGN).v
SCAN_CHAINS ?= build/chains/chains.txt
GATE_SIMULATION_S ?= 900
GATE_LIBERTY := $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 \
    SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))
GATE_MACROS := $(sort $(wildcard tb/macros/*.v))
GATE_MODELS = $(GATE_NETLIST) $(CHECK_DIR)/$(1)/cells.v tb/gate/clock_gate_cell.sv $(GATE_MACROS)

# Open share of every clock gate on the sustained workload: a netlist (the synthesized one by default) run
# with the bench's workload test, each gate's latch replaced by a model that counts its open edges
ACTIVITY_NETLIST ?= build/synth/$(DESIGN).v
ACTIVITY_DIR := $(MEASURE_DIR)/gate_activity
.PHONY: gate_activity
gate_activity: $(ACTIVITY_NETLIST)
	@mkdir -p $(ACTIVITY_DIR)
	python3 scripts/gate_models.py --netlist $< --liberty $(GATE_LIBERTY) --macro-models $(GATE_MACROS) \
	  --out $(ACTIVITY_DIR)/cells.v
	python3 scripts/gate_activity.py model --out $(ACTIVITY_DIR)/clock_gate_count.sv
	timeout $(GATE_SIMULATION_S) $(call bench_simulate,$< $(ACTIVITY_DIR)/cells.v $(ACTIVITY_DIR)/clock_gate_count.sv \
	  $(GATE_MACROS) tb/dma_shaper_tb.sv,workload) > $(ACTIVITY_DIR)/simulation.log 2>&1 \
	  || { tail -5 $(ACTIVITY_DIR)/simulation.log; echo "gate_activity: FAIL, the simulation did not end"; exit 1; }
	python3 scripts/gate_activity.py table --netlist $< --log $(ACTIVITY_DIR)/simulation.log \
	  --out $(ACTIVITY_DIR)/gate_open.tsv --bit-energy 1.719 --gate-open 2.862 --gate-closed 1.503

# Registers by unit and clock gate, and the registers' power split into clock pin and data, from a
# sign-off run's power table and activity (SIGNOFF_OUT) on a final layout (FINAL)
TT_SEQ_LIBERTY := $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
.PHONY: register_power
register_power:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/register_units.py --netlist $(FINAL)/$(DESIGN).v --registers $(MEASURE_DIR)/registers.tsv \
	  --leaves $(MEASURE_DIR)/clock_pins.tsv > $(MEASURE_DIR)/register_units.txt
	cat $(MEASURE_DIR)/register_units.txt
	LAYOUT=$(SIGNOFF_OUT)/layout/final.def SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef SDC=$(SIGNOFF_OUT)/power/mode.sdc \
	  REPORT=$(MEASURE_DIR)/leaf_slews.txt MACRO_LIBS="$(wildcard $(SIGNOFF_OUT)/power/macro*.lib)" \
	  $(call layout,scripts/leaf_slews.tcl) > $(MEASURE_DIR)/leaf_slews.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/leaf_slews.log; exit 1; }
	python3 scripts/register_power.py --power $(POWER_TABLE) --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	  --registers $(MEASURE_DIR)/registers.tsv --clock-cells $(MEASURE_DIR)/clock_pins.tsv --liberty $(TT_SEQ_LIBERTY) \
	  --slews $(MEASURE_DIR)/leaf_slews.txt --tsv $(MEASURE_DIR)/register_power.tsv

# Clock gate and hold cell figures from the kit's Liberty and LEF, with the hold buffers of a final layout
.PHONY: cell_figures
cell_figures:
	python3 scripts/clock_gate_cost.py --tt $(TT_SEQ_LIBERTY) \
	  --ss $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --ff $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib --leaf-energy 0.467 --slew 20
	python3 scripts/hold_cells.py \
	  --ff $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz) \
	  --ss $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --def $(FINAL)/$(DESIGN).def

.PHONY: scan_shift reset_x reset_bench reset_bench_mutant
scan_shift:
	python3 scripts/scan_shift.py --netlist $(GATE_NETLIST) --chains $(SCAN_CHAINS) --liberty $(GATE_LIBERTY) \
	  --macro-models $(GATE_MACROS) --out $(CHECK_DIR)/scan_shift --timeout $(GATE_SIMULATION_S) \
	  --simulate '$(call scan_shift_simulate,$(call GATE_MODELS,scan_shift) tb/scan_shift_tb.sv,$(CHECK_DIR)/scan_shift/expected.txt)'

# The bench's reset test on a gate-level netlist from an unknown start: the registers that the reset must
# clear are read back through the configuration port. reset_x reads only the control outputs, and a clock
# gate whose enable lacks the reset term passed it. reset_bench_mutant runs the test on the synthesized
# netlist with that fault made in one gate, and passes only if the test fails there.
reset_bench:
	@mkdir -p $(CHECK_DIR)/reset_bench
	python3 scripts/gate_models.py --netlist $(GATE_NETLIST) --liberty $(GATE_LIBERTY) --macro-models $(GATE_MACROS) \
	  --out $(CHECK_DIR)/reset_bench/cells.v
	timeout $(GATE_SIMULATION_S) $(call bench_simulate,$(call GATE_MODELS,reset_bench) tb/dma_shaper_tb.sv,reset) \
	  > $(CHECK_DIR)/reset_bench/simulation.log 2>&1; status=$$?; \
	grep -E "^BENCH" $(CHECK_DIR)/reset_bench/simulation.log; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(CHECK_DIR)/reset_bench/simulation.log \
	  || { echo "reset_bench: FAIL (exit $$status)"; exit 1; }
	@echo "reset_bench: PASS"

reset_bench_mutant: build/synth/$(DESIGN).v
	@mkdir -p $(CHECK_DIR)/reset_bench_mutant
	python3 scripts/mutate_netlist.py --netlist $< --register 'g_bank[0].u_bank.latency_read[0]$$_DFFE_PP_' --reset \
	  --out $(CHECK_DIR)/reset_bench_mutant/dma_shaper.v
	@if $(MAKE) --no-print-directory reset_bench GATE_NETLIST=$(CHECK_DIR)/reset_bench_mutant/dma_shaper.v \
	    CHECK_DIR=$(CHECK_DIR)/reset_bench_mutant > $(CHECK_DIR)/reset_bench_mutant/run.log 2>&1; then \
	  echo "reset_bench_mutant: FAIL, the reset test passed on a gate without its reset term"; exit 1; \
	fi; \
	grep -E "^BENCH FAIL" $(CHECK_DIR)/reset_bench_mutant/reset_bench/simulation.log \
	  || { tail -5 $(CHECK_DIR)/reset_bench_mutant/run.log; echo "reset_bench_mutant: FAIL, the test did not run"; exit 1; }
	@echo "reset_bench_mutant: PASS, the reset test fails on the mutant"

reset_x:
	python3 scripts/gate_models.py --netlist $(GATE_NETLIST) --liberty $(GATE_LIBERTY) --macro-models $(GATE_MACROS) \
	  --out $(CHECK_DIR)/reset_x/cells.v
	timeout $(GATE_SIMULATION_S) $(call reset_x_simulate,$(call GATE_MODELS,reset_x) tb/reset_x_tb.sv) \
	  > $(CHECK_DIR)/reset_x/simulation.log 2>&1; status=$$?; \
	grep -E "^reset_x:" $(CHECK_DIR)/reset_x/simulation.log; \
	[ $$status -eq 0 ] && grep -q "^reset_x: PASS" $(CHECK_DIR)/reset_x/simulation.log || { echo "reset_x: FAIL (exit $$status)"; exit 1; }
