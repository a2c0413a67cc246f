# ======================================================================
# scripts/supply_trial/trial.mk
# Chip grid trials of supply pin access
# ======================================================================

DESIGN    ?= tubeworm_kf
BUILD_DIR ?= build
THREADS   ?= 2

ifndef PNR_CMD
include tools/tools.mk
endif

SUPPLY_TRIAL_SRC := scripts/supply_trial
SUPPLY_TRIAL_DIR := $(BUILD_DIR)/supply_trial

# The final database is named by its absolute path, which no rule of the
# Makefile matches. Included there, the trial then judges the database
# that is built and never sets off the flow behind it.
SUPPLY_TRIAL_DB  ?= $(abspath $(BUILD_DIR)/final/$(DESIGN).odb)

.PHONY: supply-trial
supply-trial: $(SUPPLY_TRIAL_DIR)/results.txt

# ----------------------------------------------------------------------
# Abstracts under trial
# ----------------------------------------------------------------------
# The release abstract is the committed one. The variant has M9 open over
# the supply straps, and the open copy has no M9 blockage at all.
SUPPLY_LEF_release := views/$(DESIGN).lef
SUPPLY_LEF_variant := $(SUPPLY_TRIAL_DIR)/abstracts/$(DESIGN)_m9_straps.lef
SUPPLY_LEF_open    := $(SUPPLY_TRIAL_DIR)/abstracts/$(DESIGN)_m9_open.lef

ifndef FLOW_SDC
FLOW_SDC  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))')
SHIFT_SDC := constraints/shift.sdc constraints/tubeworm_kf.sdc
endif

$(SUPPLY_LEF_variant): $(SUPPLY_TRIAL_DB) $(SUPPLY_TRIAL_SRC)/abstract_m9_straps.tcl
	@mkdir -p $(@D)
	DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) FLOW_SDC="$(FLOW_SDC)" SHIFT_SDC="$(SHIFT_SDC)" \
	STAGE_INPUT_DB=$(SUPPLY_TRIAL_DB) ABSTRACT_LEF=$@ \
	    $(PNR_CMD) $(SUPPLY_TRIAL_SRC)/abstract_m9_straps.tcl > $(@D)/m9_straps_log.txt 2>&1 \
	    || { tail -20 $(@D)/m9_straps_log.txt; exit 1; }
	@tail -1 $(@D)/m9_straps_log.txt

# The M9 entry of the OBS section stands four spaces in, and the pins'
# M9 layers six, so only the blockage and its rectangle are removed.
$(SUPPLY_LEF_open): $(SUPPLY_LEF_release)
	@mkdir -p $(@D)
	sed '/^    LAYER M9 ;$$/,+1d' $< > $@
	@if [ $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -ne 2 ]; then \
	    echo "the M9 blockage of $< was not removed as one rectangle"; rm -f $@; exit 1; \
	fi

# ----------------------------------------------------------------------
# Trials
# ----------------------------------------------------------------------
# Each trial is named TOOL_ABSTRACT_STYLE. The unjoined style runs on the
# release abstract only, and the probe style on both blocking abstracts.
SUPPLY_TOOL_layout   = $(PNR_CMD)
SUPPLY_TOOL_openroad = $(OPENROAD_CMD)

SUPPLY_STYLES_release := pad pad_m9 unjoined probe
SUPPLY_STYLES_variant := pad pad_m9 probe
SUPPLY_STYLES_open    := pad pad_m9

SUPPLY_BLOCK_BOX := 15.12 14.58 170.64 121.77

define supply_trial
SUPPLY_TRIALS += $(1)_$(2)_$(3)

$(SUPPLY_TRIAL_DIR)/$(1)_$(2)_$(3)/summary.txt: $(SUPPLY_LEF_$(2)) $(addprefix $(SUPPLY_TRIAL_SRC)/,wrapper.tcl chip.v crossing.py) flow/kit.tcl
	@mkdir -p $$(@D)
	BLOCK_LEF=$(SUPPLY_LEF_$(2)) GRID_STYLE=$(3) TRIAL_OUT=$$(@D) \
	    $$(SUPPLY_TOOL_$(1)) $(SUPPLY_TRIAL_SRC)/wrapper.tcl > $$(@D)/log.txt 2>&1 \
	    || { tail -20 $$(@D)/log.txt; exit 1; }
	grep -E '^TRIAL|PSM-|PDN-0213' $$(@D)/log.txt > $$@.new
	python3 $(SUPPLY_TRIAL_SRC)/crossing.py $$(@D)/chip_routed.def cross_north $(SUPPLY_BLOCK_BOX) >> $$@.new
	mv $$@.new $$@
endef

SUPPLY_TRIALS :=
$(foreach tool,layout openroad,$(foreach abstract,release variant open, \
    $(foreach style,$(SUPPLY_STYLES_$(abstract)),$(eval $(call supply_trial,$(tool),$(abstract),$(style))))))

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------
$(SUPPLY_TRIAL_DIR)/results.txt: $(SUPPLY_TRIALS:%=$(SUPPLY_TRIAL_DIR)/%/summary.txt)
	@for trial in $(SUPPLY_TRIALS); do echo "== $$trial"; cat $(SUPPLY_TRIAL_DIR)/$$trial/summary.txt; done > $@
	@cat $@
