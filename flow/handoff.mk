# Hand-off views and the README picture

# HANDOFF_FROM, HANDOFF_SYNTH and HANDOFF_CONFIG name another layout, such as an ECO's.
HANDOFF := build/handoff
HANDOFF_FROM ?= build/final
HANDOFF_SYNTH ?= build/synth/$(DESIGN).v
HANDOFF_CONFIG ?= signoff/$(DESIGN).toml
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES := func shift
HANDOFF_STA := sta -no_splash -threads $(THREADS) -exit

# Signed differences of port slacks, the compared slack less the reference's, in ps
# A timing view may promise at most HANDOFF_TOLERANCE_PS more slack than the final netlist
# (optimistic), and the hand-off constraints must give sign-off's port slacks within it either way.
# The ready inputs drive wide load enables, whose hold the view folds into one arc, and that arc reads up
# to 5.4 ps pessimistic on the release 1.1 layout at SS. A pessimistic arc only costs the chip margin, so
# it has a bound of its own, HANDOFF_PESSIMISM_PS.
HANDOFF_TOLERANCE_PS ?= 5
HANDOFF_PESSIMISM_PS ?= 8

# Abstract outline and pins of release 1.1, which later layouts keep
HANDOFF_PINS ?= tests/fixtures/$(DESIGN)_1.1_pins.txt

# Read-back runs, as MODE_CORNER
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# $(call handoff_liberty,CORNER): cells, the RVT buffer of the port drivers and the macros
handoff_liberty = $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(foreach group,INVBUF_$(vt)_$(1)_nldm_220122 AO_$(vt)_$(1)_nldm_211120 OA_$(vt)_$(1)_nldm_211120 \
    SIMPLE_$(vt)_$(1)_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call handoff_checked,COMMAND): runs a check that writes its report to $@
# A failed report is moved to $@.failed, so that the check runs again on the next call.
handoff_checked = $(1) > $(@:.txt=.log) 2>&1 || { mv -f $@ $@.failed 2>/dev/null; tail -5 $(@:.txt=.log); exit 1; }

.PHONY: handoff handoff-sdc handoff-pins readme-picture
handoff: $(HANDOFF)/manifest.txt
	@cat $<

# Hand-off constraints against sign-off's, and the abstract's pins against release 1.1's
handoff-sdc: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECKS)/sdc_$(run).txt)
	@grep -h -E "^most|^handoff_sdc" $^

handoff-pins: $(HANDOFF_CHECKS)/pins.txt
	@cat $<

# GDS
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_FROM)/$(DESIGN).gds
	@mkdir -p $(HANDOFF_CHECKS)
	cp $< $@

$(HANDOFF_CHECKS)/gds.txt: $(HANDOFF)/$(DESIGN).gds scripts/handoff_gds.py
	$(call handoff_checked,python3 scripts/handoff_gds.py --gds $< --source $(HANDOFF_FROM)/$(DESIGN).gds \
	  --def $(HANDOFF_FROM)/$(DESIGN).def --top $(DESIGN) --report $@)

# Abstract
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_FROM)/$(DESIGN).odb flow/abstract.tcl flow/setup.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	LAYOUT_DIR=$(HANDOFF_FROM) OUT=$@ $(call layout,flow/abstract.tcl) > $(HANDOFF_CHECKS)/abstract.log 2>&1 \
	  || { rm -f $@; exit 1; }

$(HANDOFF_CHECKS)/lef.txt: $(HANDOFF)/$(DESIGN).lef flow/handoff_lef.tcl
	LEF=$< OUT=$@ $(call handoff_checked,$(call layout,flow/handoff_lef.tcl))

$(HANDOFF_CHECKS)/pins.txt: $(HANDOFF)/$(DESIGN).lef $(HANDOFF_PINS) scripts/lef_pins.py
	$(call handoff_checked,python3 scripts/lef_pins.py compare --lef $< --reference $(HANDOFF_PINS) --report $@)

# Netlists
$(HANDOFF)/$(DESIGN).v: $(HANDOFF_FROM)/$(DESIGN).odb
	@mkdir -p $(HANDOFF_CHECKS)
	cp $(HANDOFF_FROM)/$(DESIGN).v $@

$(HANDOFF)/$(DESIGN)_synth.v: $(HANDOFF_SYNTH)
	@mkdir -p $(HANDOFF_CHECKS)
	cp $< $@

$(HANDOFF_CHECKS)/netlists.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_synth.v $(HANDOFF)/$(DESIGN).lef \
  $(HANDOFF_CONFIG) scripts/handoff_netlists.py
	$(call handoff_checked,python3 scripts/handoff_netlists.py --final $(HANDOFF)/$(DESIGN).v $(HANDOFF_FROM)/$(DESIGN).v \
	  --synth $(HANDOFF)/$(DESIGN)_synth.v $(HANDOFF_SYNTH) --signoff $(HANDOFF_CONFIG) \
	  --lef $(HANDOFF)/$(DESIGN).lef --top $(DESIGN) --report $@)

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same extraction, as in sign-off.
$(HANDOFF)/$(DESIGN)_$(firstword $(HANDOFF_CORNERS)).spef: $(HANDOFF_FROM)/$(DESIGN).odb flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	LEFS="$(LEFS)" LIBERTY="$(call handoff_liberty,$(firstword $(HANDOFF_CORNERS)))" LAYOUT_DIR=$(HANDOFF_FROM) OUT=$@ \
	  openroad -no_splash -exit flow/handoff_spef.tcl > $(HANDOFF_CHECKS)/spef.log 2>&1 || { rm -f $@; exit 1; }

$(foreach corner,$(wordlist 2,9,$(HANDOFF_CORNERS)),$(HANDOFF)/$(DESIGN)_$(corner).spef): \
  $(HANDOFF)/$(DESIGN)_$(firstword $(HANDOFF_CORNERS)).spef
	cp $< $@

# Constraints
# Each mode and corner has its own copy, whose port delays count from virtual clocks that carry that
# corner's reference latency (written in the read-back below). The timing views are written from a copy without the port drivers, so
# that no arc can carry a driver's delay, and without case analysis, so that the scan ports keep their
# arcs.
$(HANDOFF_CHECKS)/view.sdc: constraints/func.sdc scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF_CHECKS)
	python3 scripts/handoff_sdc.py --sdc $< --out $@ --drop set_driving_cell set_case_analysis

# Timing views, one session a corner
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_FROM)/$(DESIGN).odb $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_CHECKS)/view.sdc \
  flow/timing_view.tcl
	LIBERTY="$(call handoff_liberty,$*)" SPEF=$(HANDOFF)/$(DESIGN)_$*.spef SDC=$(HANDOFF_CHECKS)/view.sdc \
	  CORNER=$* LAYOUT_DIR=$(HANDOFF_FROM) OUT=$@ $(call layout,flow/timing_view.tcl) > $(HANDOFF_CHECKS)/timing_view_$*.log 2>&1 \
	  || { rm -f $@; exit 1; }

# Read-back of one mode and corner
# $(call handoff_timing,MODE,CORNER)
# The final netlist is timed with the flow's constraints, as in sign-off, which gives the reference
# latency and port slacks. It is then timed with the hand-off constraints alone, and the timing view
# with the same constraints, and each is compared with the one before.
define handoff_timing
$(HANDOFF_CHECKS)/reference_$(1)_$(2).txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_$(2).spef constraints/$(1).sdc \
  flow/handoff_reference.tcl flow/handoff_ports.tcl
	LIBERTY="$(call handoff_liberty,$(2))" NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef \
	  SDC=constraints/$(1).sdc MODE=$(1) CORNER=$(2) PORTS=$(HANDOFF_CHECKS)/reference_ports_$(1)_$(2).tsv OUT=$$@ \
	  $$(call handoff_checked,$(HANDOFF_STA) flow/handoff_reference.tcl)

$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc: constraints/$(1).sdc $(HANDOFF_CHECKS)/reference_$(1)_$(2).txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc $$< --out $$@ --reference $(HANDOFF_CHECKS)/reference_$(1)_$(2).txt \
	  --mode $(1) --corner $(2)

$(HANDOFF_CHECKS)/timing_$(1)_$(2).txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_$(2).spef \
  $(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc flow/handoff_timing.tcl flow/handoff_ports.tcl
	LIBERTY="$(call handoff_liberty,$(2))" NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$(2).spef \
	  SDC=$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc MODE=$(1) CORNER=$(2) PORTS=$(HANDOFF_CHECKS)/ports_$(1)_$(2).tsv OUT=$$@ \
	  $$(call handoff_checked,$(HANDOFF_STA) flow/handoff_timing.tcl)

$(HANDOFF_CHECKS)/sdc_$(1)_$(2).txt: $(HANDOFF_CHECKS)/reference_$(1)_$(2).txt $(HANDOFF_CHECKS)/timing_$(1)_$(2).txt \
  scripts/handoff_slacks.py
	$$(call handoff_checked,python3 scripts/handoff_slacks.py \
	  --reference "flow constraints" $(HANDOFF_CHECKS)/reference_ports_$(1)_$(2).tsv \
	  --compared "hand-off constraints" $(HANDOFF_CHECKS)/ports_$(1)_$(2).tsv \
	  --tolerance $(HANDOFF_TOLERANCE_PS) --pessimism $(HANDOFF_TOLERANCE_PS) --name "handoff_sdc $(1) $(2)" --report $$@)

$(HANDOFF_CHECKS)/view_read_$(1)_$(2).txt: $(HANDOFF)/$(DESIGN)_$(2).lib $(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc \
  flow/handoff_model.tcl flow/handoff_ports.tcl
	LIBERTY="$(call handoff_liberty,$(2))" VIEW=$(HANDOFF)/$(DESIGN)_$(2).lib NETLIST=$(HANDOFF)/$(DESIGN).v \
	  SDC=$(HANDOFF)/$(DESIGN)_$(1)_$(2).sdc MODE=$(1) CORNER=$(2) \
	  MODEL_PORTS=$(HANDOFF_CHECKS)/view_ports_$(1)_$(2).tsv WRAPPER=$(HANDOFF_CHECKS)/view_top_$(1)_$(2).v \
	  OUT=$$@ $$(call handoff_checked,$(HANDOFF_STA) flow/handoff_model.tcl)

$(HANDOFF_CHECKS)/view_$(1)_$(2).txt: $(HANDOFF_CHECKS)/timing_$(1)_$(2).txt $(HANDOFF_CHECKS)/view_read_$(1)_$(2).txt \
  scripts/handoff_slacks.py
	$$(call handoff_checked,python3 scripts/handoff_slacks.py \
	  --reference "final netlist" $(HANDOFF_CHECKS)/ports_$(1)_$(2).tsv \
	  --compared "timing view" $(HANDOFF_CHECKS)/view_ports_$(1)_$(2).tsv \
	  --tolerance $(HANDOFF_TOLERANCE_PS) --pessimism $(HANDOFF_PESSIMISM_PS) --name "handoff_view $(1) $(2)" --report $$@)
endef
$(foreach run,$(HANDOFF_RUNS),$(eval $(call handoff_timing,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# Reference latency by mode and corner, for the integration notes
$(HANDOFF)/$(DESIGN)_latency.txt: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECKS)/reference_$(run).txt) \
  scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py latency --out $@ $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_CHECKS)/reference_$(run).txt)

# Manifest
handoff_reports = $(foreach run,$(filter $(2),$(HANDOFF_RUNS)),$(foreach check,$(1),$(HANDOFF_CHECKS)/$(check)_$(run).txt))
HANDOFF_VIEWS := --view GDS $(HANDOFF)/$(DESIGN).gds $(HANDOFF_CHECKS)/gds.txt \
  --view LEF $(HANDOFF)/$(DESIGN).lef $(HANDOFF_CHECKS)/lef.txt $(HANDOFF_CHECKS)/pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),--view Liberty $(HANDOFF)/$(DESIGN)_$(corner).lib \
    $(call handoff_reports,view_read view,%_$(corner))) \
  --view Netlist $(HANDOFF)/$(DESIGN).v $(HANDOFF_CHECKS)/netlists.txt $(call handoff_reports,reference timing,%) \
  --view Netlist $(HANDOFF)/$(DESIGN)_synth.v $(HANDOFF_CHECKS)/netlists.txt \
  $(foreach corner,$(HANDOFF_CORNERS),--view SPEF $(HANDOFF)/$(DESIGN)_$(corner).spef \
    $(call handoff_reports,reference timing,%_$(corner))) \
  $(foreach run,$(HANDOFF_RUNS),--view SDC $(HANDOFF)/$(DESIGN)_$(run).sdc $(call handoff_reports,timing sdc,$(run))) \
  --view Latency $(HANDOFF)/$(DESIGN)_latency.txt $(call handoff_reports,reference,%)

$(HANDOFF)/manifest.txt: $(filter-out --view GDS LEF Liberty Netlist SPEF SDC Latency,$(HANDOFF_VIEWS)) \
  scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py manifest --out $@ $(HANDOFF_VIEWS)

# README picture
# Cells are coloured by the unit in their name, or else by the units of the cells they share nets with.
readme-picture: $(HANDOFF_FROM)/$(DESIGN)_units.png
$(HANDOFF_FROM)/$(DESIGN)_units.png: $(HANDOFF_FROM)/$(DESIGN).odb scripts/handoff_picture.py
	python3 scripts/handoff_picture.py --def $(HANDOFF_FROM)/$(DESIGN).def --lef $(LEFS) --out $@
