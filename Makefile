# ======================================================================
# Makefile
# Synthesis and placement of the engine, by content of inputs
# ======================================================================

include tools/tools.mk

DESIGN      := tubeworm_kf
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build
THREADS     ?= 4

# ----------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------
# The design description lists the RTL and the constraints of the flow.
design_key   = $(shell python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda d, k: (d or {}).get(k), sys.argv[2:], json.load(open(sys.argv[1]))); \
    print(" ".join(value or []))' $(DESIGN_JSON) $(1))
RTL_FILES   := $(call design_key,files)
RTL_INCLUDE := $(call design_key,inc)
FLOW_SDC    := $(call design_key,flow sdc)

export DESIGN BUILD_DIR THREADS FLOW_SDC

FLOW_COMMON := flow/load.tcl flow/kit.tcl flow/settings.tcl flow/checks.tcl $(FLOW_SDC)

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stage runs again only when the content of its inputs, or one of its
# settings, has changed: each stamp is rewritten only when its hash moves.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk flow/kit.tcl $(FLOW_SDC),$(SYNTH_CMD) $(SYNTH_EFFORT) $(RTL_INCLUDE))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	SYNTH_TOP=$(DESIGN) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f \
	SYNTH_INCLUDE_DIRS="$(RTL_INCLUDE)" SYNTH_SDC="$(FLOW_SDC)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_CMD) > $(SYNTH_DIR)/log.txt 2>&1 || { tail -20 $(SYNTH_DIR)/log.txt; exit 1; }
	$(LOG_CHECK) $(SYNTH_DIR)/log.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# Each stage reads the checkpoint of the one before and writes its own
# database, DEF and figures into its folder.
define layout_stage
$(BUILD_DIR)/$(1)/inputs.sha256: FORCE $(2)
	$$(call stamp,$(2) flow/$(1).tcl $(FLOW_COMMON) tools/tools.mk,$$(PNR_CMD))

$(BUILD_DIR)/$(1)/$(DESIGN).odb: $(BUILD_DIR)/$(1)/inputs.sha256
	@rm -f $$@
	$(3)=$(2) $$(PNR_CMD) flow/$(1).tcl > $(BUILD_DIR)/$(1)/log.txt 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$(1)/log.txt; exit 1; }
	$$(LOG_CHECK) $(BUILD_DIR)/$(1)/log.txt
	@cat $(BUILD_DIR)/$(1)/figures.txt
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),STAGE_INPUT_NETLIST))
$(eval $(call layout_stage,scan,$(BUILD_DIR)/floorplan/$(DESIGN).odb,STAGE_INPUT_DB))
$(eval $(call layout_stage,global_place,$(BUILD_DIR)/scan/$(DESIGN).odb,STAGE_INPUT_DB))
$(eval $(call layout_stage,place,$(BUILD_DIR)/global_place/$(DESIGN).odb,STAGE_INPUT_DB))
$(eval $(call layout_stage,cts,$(BUILD_DIR)/place/$(DESIGN).odb,STAGE_INPUT_DB))
$(eval $(call layout_stage,route,$(BUILD_DIR)/cts/$(DESIGN).odb,STAGE_INPUT_DB))

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------
$(BUILD_DIR)/place/layout.png: $(BUILD_DIR)/place/$(DESIGN).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/place/$(DESIGN).def PICTURE_FILE=$@ \
	    $(VIEW_CMD) flow/picture.tcl > $(BUILD_DIR)/place/picture_log.txt 2>&1 \
	    || { tail -20 $(BUILD_DIR)/place/picture_log.txt; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------
# The placed design against the plan, with the starting utilization read
# after the scan swap. Cells in macro halos count only once the placement
# is legal. The test moves one readout pin and must see the check fail.
CHECK_STAGE ?= place
CHECK_LEGAL ?= 1

define floorplan_check
	CHECK_DEF=$(1) CHECK_START_DEF=$(BUILD_DIR)/scan/$(DESIGN).def CHECK_LEGAL=$(CHECK_LEGAL) \
	    $(OPENROAD_CMD) scripts/check_floorplan.tcl
endef

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb $(BUILD_DIR)/scan/$(DESIGN).odb
	$(call floorplan_check,$(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def) > $(BUILD_DIR)/$(CHECK_STAGE)/check_floorplan.txt 2>&1 \
	    || { cat $(BUILD_DIR)/$(CHECK_STAGE)/check_floorplan.txt; exit 1; }
	@grep -E '^(pass|FAIL)' $(BUILD_DIR)/$(CHECK_STAGE)/check_floorplan.txt

test-check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb $(BUILD_DIR)/scan/$(DESIGN).odb
	@mkdir -p $(BUILD_DIR)/check_test
	python3 scripts/move_pin.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def 'rdo_out_data[7]' 5.0 \
	    $(BUILD_DIR)/check_test/moved_pin.def
	@if $(call floorplan_check,$(BUILD_DIR)/check_test/moved_pin.def) > $(BUILD_DIR)/check_test/check.txt 2>&1; then \
	    echo "the floorplan check passed a moved readout pin"; exit 1; \
	fi
	@grep -E '^FAIL' $(BUILD_DIR)/check_test/check.txt
	@echo "the floorplan check refused the moved pin, as it must"

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: synth floorplan scan global_place place cts route picture check-floorplan test-check-floorplan ci-flow

synth:        $(NETLIST)
floorplan:    $(BUILD_DIR)/floorplan/$(DESIGN).odb
scan:         $(BUILD_DIR)/scan/$(DESIGN).odb
global_place: $(BUILD_DIR)/global_place/$(DESIGN).odb
place:        $(BUILD_DIR)/place/$(DESIGN).odb
cts:          $(BUILD_DIR)/cts/$(DESIGN).odb
route:        $(BUILD_DIR)/route/$(DESIGN).odb
picture:      $(BUILD_DIR)/place/layout.png

ci-flow: global_place
	$(MAKE) check-floorplan CHECK_STAGE=global_place CHECK_LEGAL=0
