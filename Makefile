# ============================================================================
# Makefile : Cerise-RPO flow from RTL to GDS and sign-off
# ============================================================================

LEVEL   ?= rpo_lane
THREADS ?= 4

LEVELS  := rpo_lane cerise_rpo
BUILD   := build/$(LEVEL)
LOGS    := $(BUILD)/logs
STAMPS  := $(BUILD)/stamps
TECH    := build/tech/tech.tcl
WORK    := build/work_flow

ifeq ($(filter $(LEVEL),$(LEVELS)),)
  $(error LEVEL must be one of $(LEVELS))
endif

export LEVEL THREADS

.DELETE_ON_ERROR:
.PHONY: all tech synth floorplan pdn place cts grt route eco tune finish abstract \
        handoff signoff check-floorplan taps FORCE

# ============================================================================
# Inputs
# ============================================================================

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LEVEL).json)
ifeq ($(RTL_FILES),)
  $(error no RTL files in designs/$(LEVEL).json)
endif

SETTINGS   := flow/settings/$(LEVEL).tcl

# A word or a braced list set on one line of the level's settings file
setting = $(shell awk '$$1 == "set" && $$2 == "$(1)" { $$1 = ""; $$2 = ""; gsub(/[{}]/, ""); print; found = 1 } END { exit !found }' $(SETTINGS) || echo MISSING)

FLOW_STAGES := $(call setting,flow_stages)
FLOW_BLOCKS := $(call setting,flow_blocks)
ifneq ($(filter MISSING,$(FLOW_STAGES) $(FLOW_BLOCKS)),)
  $(error $(SETTINGS) must set flow_stages and flow_blocks)
endif
ifneq ($(firstword $(FLOW_STAGES)),2_floorplan)
  $(error flow_stages in $(SETTINGS) must begin with 2_floorplan)
endif
SDC_FILES  := $(wildcard constraints/$(LEVEL)_*.sdc)

# The stages read only the SDC files that the settings name, so a change to
# another mode's SDC, which only sign-off and the own checks read, reruns no
# stage
STAGE_SDC := $(sort $(call setting,sdc_file) $(call setting,abstract_sdc_file))
ifneq ($(filter MISSING,$(STAGE_SDC)),)
  $(error $(SETTINGS) must set sdc_file and abstract_sdc_file)
endif
FLOW_LIB   := $(wildcard flow/lib/*.tcl)
STAGE_LIB  := $(wildcard flow/stages/[!0-9]*)
PIN_FILES  := $(wildcard flow/pins/*)
COMMON     := $(TECH) $(FLOW_LIB) $(SETTINGS)

# A level places its hardened blocks from their abstracts
BLOCK_VIEWS := $(foreach block,$(FLOW_BLOCKS),build/$(block)/$(block).lef \
                 $(foreach corner,slow typical fast,build/$(block)/$(block)_$(corner).lib))
BLOCK_GDS   := $(foreach block,$(FLOW_BLOCKS),build/$(block)/6_final.gds)

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of its stage's inputs and is rewritten only when
# that hash changes. Stages depend on stamps, never on source dates, so a
# fresh checkout over an old build folder redoes only what really changed.
# Each make writes its own temporary file, so that two makes side by side
# (make signoff runs the top's synthesis beside the lane) do not race on the
# technology's stamp.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "stamp: $(@F) changed"; fi
endef

build/tech/stamps/tech.hash: flow/tech/make_tech.tcl FORCE
	$(write_stamp)

$(STAMPS)/1_synth.hash: flow/synth/synth.tcl designs/$(LEVEL).json $(RTL_FILES) $(COMMON) FORCE
	$(write_stamp)

$(STAMPS)/2_floorplan.hash: flow/stages/2_floorplan.tcl $(BUILD)/1_synth.v $(STAGE_LIB) $(PIN_FILES) $(BLOCK_VIEWS) $(STAGE_SDC) $(COMMON) FORCE
	$(write_stamp)

# Every stage after the floorplan times the blocks by their views too
$(STAMPS)/%.hash: flow/stages/%.tcl $(STAGE_LIB) $(STAGE_SDC) $(COMMON) $(BLOCK_VIEWS) FORCE
	$(write_stamp)

# ============================================================================
# Technology
# ============================================================================

tech: $(TECH)

$(TECH): build/tech/stamps/tech.hash
	@mkdir -p build/tech
	TECH_DIR=build/tech openroad -exit -no_init -threads $(THREADS) flow/tech/make_tech.tcl \
	  > build/tech/make_tech.log 2>&1 || { tail -n 30 build/tech/make_tech.log; exit 1; }
	@tail -n 1 build/tech/make_tech.log

# ============================================================================
# Synthesis
# ============================================================================

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.hash
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(BUILD) SYNTH_FILES="$(RTL_FILES)" yosys -c flow/synth/synth.tcl \
	  > $(LOGS)/1_synth.log 2>&1 || { tail -n 30 $(LOGS)/1_synth.log; exit 1; }
	@grep "^synth:" $(LOGS)/1_synth.log

# Sizes over the accepted range of a parameter that the level's settings
# name (the lane's equalizer taps), in scratch folders
TAPS ?= 8 9 10 11 12
SIZE_PARAMETER = $(strip $(call setting,synth_size_parameter))

taps:
	@test -n "$(SIZE_PARAMETER)" -a "$(SIZE_PARAMETER)" != MISSING || \
	  { echo "taps: $(SETTINGS) names no synth_size_parameter"; exit 1; }
	@$(MAKE) --no-print-directory tech
	@for taps in $(TAPS); do \
	  dir=$(WORK)/taps_$$taps; mkdir -p $$dir; \
	  SYNTH_DIR=$$dir SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMS="$(SIZE_PARAMETER)=$$taps" \
	    yosys -c flow/synth/synth.tcl > $$dir/synth.log 2>&1 || { tail -n 30 $$dir/synth.log; exit 1; }; \
	done
	@for taps in $(TAPS); do \
	  printf "%s %-3s %s\n" $(SIZE_PARAMETER) $$taps "$$(awk '/^cells +[0-9]/ {total=$$2} /without/ {logic=$$NF} END {print total " cells, " logic " without buffers and ties"}' $(WORK)/taps_$$taps/reports/synth_cells.rpt)"; \
	done

# ============================================================================
# Back end
# ============================================================================

# The level's stages run in the order of its settings, and the finish stage
# takes the last one's checkpoint
STAGES      := $(FLOW_STAGES)
FINISH_FROM := $(lastword $(STAGES))

floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
grt:       $(BUILD)/6_grt.odb
route:     $(BUILD)/7_route.odb
eco:       $(BUILD)/7_eco.odb
tune:      $(BUILD)/7_tune.odb
finish:    $(BUILD)/6_final.odb

PREVIOUS :=
$(foreach stage,$(STAGES),$(if $(PREVIOUS),$(eval $(STAMPS)/$(stage).hash: $(BUILD)/$(PREVIOUS).odb))$(eval PREVIOUS := $(stage)))
$(STAMPS)/8_finish.hash: $(BUILD)/$(FINISH_FROM).odb $(BLOCK_GDS)

$(addprefix $(BUILD)/,$(addsuffix .odb,$(STAGES))): $(BUILD)/%.odb: $(STAMPS)/%.hash
	@mkdir -p $(LOGS) $(BUILD)/reports
	openroad -exit -no_init -threads $(THREADS) flow/stages/$*.tcl \
	  > $(LOGS)/$*.log 2>&1 || { tail -n 30 $(LOGS)/$*.log; exit 1; }
	@test -f $@ || { echo "$*: no checkpoint $@"; exit 1; }

$(BUILD)/6_final.odb: $(STAMPS)/8_finish.hash
	@mkdir -p $(LOGS) $(BUILD)/reports
	openroad -exit -no_init -threads $(THREADS) flow/stages/8_finish.tcl \
	  > $(LOGS)/8_finish.log 2>&1 || { tail -n 30 $(LOGS)/8_finish.log; exit 1; }

# Views of a level for the level above and for hand-off, one corner a session
ABSTRACT_FROM ?= 6_final
VIEWS := $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL)_typical.lib $(BUILD)/$(LEVEL)_fast.lib

abstract: $(VIEWS)

$(STAMPS)/abstract.hash: $(BUILD)/$(ABSTRACT_FROM).odb

$(VIEWS) &: $(STAMPS)/abstract.hash
	@mkdir -p $(LOGS)
	ABSTRACT_FROM=$(ABSTRACT_FROM) openroad -exit -no_init -threads $(THREADS) flow/stages/abstract.tcl \
	  > $(LOGS)/abstract.log 2>&1 || { tail -n 30 $(LOGS)/abstract.log; exit 1; }

ifneq ($(BLOCK_VIEWS),)
$(BLOCK_VIEWS) $(BLOCK_GDS):
	@echo "$@ is missing: build that block's finish and abstract first"
	@exit 1
endif

# GDS, LEF, Liberty, netlist, SPEF and SDC of a finished level
HANDOFF := build/handoff/$(LEVEL)

handoff: $(BUILD)/6_final.odb $(VIEWS)
	@mkdir -p $(HANDOFF) $(LOGS)
	HANDOFF_DIR=$(HANDOFF) openroad -exit -no_init -threads $(THREADS) flow/handoff/handoff.tcl \
	  > $(LOGS)/handoff.log 2>&1 || { tail -n 30 $(LOGS)/handoff.log; exit 1; }
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD)/6_final.spef $(HANDOFF)/$(LEVEL).spef
	cp $(VIEWS) $(SDC_FILES) $(HANDOFF)/
	@ls $(HANDOFF)

check-floorplan: $(BUILD)/4_place.odb
	openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# ============================================================================
# Everything
# ============================================================================

# The lane goes first, because the top is placed around its views
all:
	$(MAKE) LEVEL=rpo_lane finish abstract
	$(MAKE) LEVEL=cerise_rpo finish abstract

# Both levels from RTL to GDS, the project's own checks, then sign-off
signoff:
	bash scripts/run_signoff.sh

.DEFAULT_GOAL := all

# ============================================================================
# Own checks: RTL lint, four-state runs, scan, clock tree, timing
# ============================================================================

.PHONY: lint check-scan check-reset-x check-search-x check-clock-tree flat-timing correlation check-cases

# The top's check also reads the lane's LEF for its lane stubs
check-scan: $(BUILD)/4_place.odb $(BLOCK_VIEWS)
	python3 scripts/check_scan_shift.py $(LEVEL)

lint:
	python3 scripts/check_rtl.py --run lint

check-reset-x:
	python3 scripts/check_rtl.py --run reset

check-search-x:
	python3 scripts/check_rtl.py --run search

check-clock-tree: $(BUILD)/6_final.odb $(BLOCK_VIEWS)
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_clock_tree.tcl

flat-timing:
	python3 scripts/flat_timing.py --threads $(THREADS)

correlation: $(BUILD)/6_final.odb
	python3 scripts/correlation.py $(LEVEL)

check-cases:
	bash tests/cases/check_floorplan_bad.sh
	bash tests/cases/check_scan_shift_bad.sh
	bash tests/cases/check_reset_x_bad.sh
	bash tests/cases/check_rtl_undriven_bad.sh
	bash tests/cases/check_clock_tree_bad.sh
	bash tests/cases/flat_timing_bad.sh
	bash tests/cases/correlation_bad.sh
