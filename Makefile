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
SHIFT_SDC   := constraints/shift.sdc constraints/tubeworm_kf.sdc

export DESIGN BUILD_DIR THREADS FLOW_SDC SHIFT_SDC

FLOW_COMMON := flow/load.tcl flow/kit.tcl flow/settings.tcl flow/checks.tcl $(FLOW_SDC) $(SHIFT_SDC) $(PNR_HOOKS)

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
$(eval $(call layout_stage,final,$(BUILD_DIR)/route/$(DESIGN).odb,STAGE_INPUT_DB))

# ----------------------------------------------------------------------
# Stream and hand-off views
# ----------------------------------------------------------------------
# The GDS merges the final DEF with the cell layouts. The views come from
# the final database, the timing models one corner a session.
FINAL_DB  := $(BUILD_DIR)/final/$(DESIGN).odb
GDS       := $(BUILD_DIR)/final/$(DESIGN).gds
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _func.sdc _shift.sdc)
SPEF       := $(VIEWS_DIR)/$(DESIGN).spef

$(GDS): $(FINAL_DB) flow/stream.py
	$(KLAYOUT_CMD) -r flow/stream.py -rd stream_list=$(BUILD_DIR)/final/stream.txt -rd gds_file=$@ \
	    > $(BUILD_DIR)/final/stream_log.txt 2>&1 || { tail -20 $(BUILD_DIR)/final/stream_log.txt; exit 1; }
	@tail -1 $(BUILD_DIR)/final/stream_log.txt

$(VIEW_FILES) &: $(FINAL_DB) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	STAGE_INPUT_DB=$(FINAL_DB) $(PNR_CMD) flow/views.tcl > $(VIEWS_DIR)/views_log.txt 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_log.txt; exit 1; }

$(SPEF): $(FINAL_DB) flow/extract.tcl flow/kit.tcl
	@mkdir -p $(VIEWS_DIR)
	EXTRACT_DEF=$(BUILD_DIR)/final/$(DESIGN).def EXTRACT_SPEF=$@ $(OPENROAD_CMD) flow/extract.tcl \
	    > $(VIEWS_DIR)/extract_log.txt 2>&1 || { tail -20 $(VIEWS_DIR)/extract_log.txt; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(SPEF) flow/liberty.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$(if $(filter SS,$*),slow,fast) STAGE_INPUT_DB=$(FINAL_DB) $(PNR_CMD) flow/liberty.tcl \
	    > $(VIEWS_DIR)/liberty_$*_log.txt 2>&1 || { tail -20 $(VIEWS_DIR)/liberty_$*_log.txt; exit 1; }

# Clock tree figures of the final layout, one corner a session, on the
# hand-off parasitics.
CLOCK_REPORTS := $(addprefix $(BUILD_DIR)/final/clock_,slow.txt fast.txt)

$(CLOCK_REPORTS): $(BUILD_DIR)/final/clock_%.txt: $(FINAL_DB) $(SPEF) flow/clock_report.tcl $(FLOW_COMMON)
	VIEW_CORNER=$* REPORT_STAGE=final REPORT_SPEF=$(SPEF) STAGE_INPUT_DB=$(FINAL_DB) $(PNR_CMD) flow/clock_report.tcl \
	    > $(BUILD_DIR)/final/clock_$*_log.txt 2>&1 || { tail -20 $(BUILD_DIR)/final/clock_$*_log.txt; exit 1; }

# Worst setup and hold at the SRAM inputs in both modes, with the check
# value that the timer applied, one corner a session, on the hand-off
# parasitics.
SRAM_CHECKS := $(addprefix $(BUILD_DIR)/final/sram_checks_,slow.txt fast.txt)

$(SRAM_CHECKS): $(BUILD_DIR)/final/sram_checks_%.txt: $(FINAL_DB) $(SPEF) flow/sram_checks.tcl $(FLOW_COMMON)
	VIEW_CORNER=$* REPORT_SPEF=$(SPEF) REPORT_FILE=$@ STAGE_INPUT_DB=$(FINAL_DB) $(PNR_CMD) flow/sram_checks.tcl \
	    > $(BUILD_DIR)/final/sram_checks_$*_log.txt 2>&1 || { tail -20 $(BUILD_DIR)/final/sram_checks_$*_log.txt; exit 1; }

# The README shows the units picture and runs/ keeps the routed one. The
# viewer's PNG is redrawn with one palette of 256 colours, which keeps the
# units picture near a quarter of its size.
PICTURE_DIR     ?= runs
PICTURE_LOG_DIR ?= $(BUILD_DIR)/final
PICTURES        := $(PICTURE_DIR)/layout.png $(PICTURE_DIR)/layout_routed.png
PALETTE_CMD      = magick

$(PICTURE_DIR)/layout.png:        PICTURE_STYLE := units
$(PICTURE_DIR)/layout_routed.png: PICTURE_STYLE := routed

$(PICTURES): $(FINAL_DB) flow/picture.tcl
	@mkdir -p $(@D) $(PICTURE_LOG_DIR)
	PICTURE_STYLE=$(PICTURE_STYLE) PICTURE_DEF=$(BUILD_DIR)/final/$(DESIGN).def PICTURE_FILE=$@ \
	    $(VIEW_CMD) flow/picture.tcl > $(PICTURE_LOG_DIR)/picture_$(PICTURE_STYLE)_log.txt 2>&1 \
	    || { tail -20 $(PICTURE_LOG_DIR)/picture_$(PICTURE_STYLE)_log.txt; exit 1; }
	$(PALETTE_CMD) $@ -dither None -colors 256 PNG8:$@
	@test -s $@

.PHONY: final gds views committed-views final-picture clock-report sram-checks
final:         $(FINAL_DB)
clock-report:  $(CLOCK_REPORTS)
sram-checks:   $(SRAM_CHECKS)
	@cat $(SRAM_CHECKS)
gds:           $(GDS)
views:         $(GDS) $(VIEW_FILES) $(SPEF) $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_DIR)/$(DESIGN)_FF.lib
final-picture: $(PICTURES)

# The LEF and both timing models are committed under views/, and the
# sign-off run holds them to the layout that it judges.
COMMITTED_VIEWS := $(addprefix $(DESIGN),.lef _SS.lib _FF.lib)

committed-views: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# ----------------------------------------------------------------------
# Global placement netlist and its equivalence with the RTL
# ----------------------------------------------------------------------
$(BUILD_DIR)/global_place/$(DESIGN).v: $(BUILD_DIR)/global_place/$(DESIGN).odb scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_CMD) scripts/write_netlist.tcl > $(@D)/netlist_log.txt 2>&1 \
	    || { tail -20 $(@D)/netlist_log.txt; exit 1; }

include tools/equivalence.mk

# ----------------------------------------------------------------------
# Register comparison with release 1.1
# ----------------------------------------------------------------------
# Each unit is compared with release 1.1's, register for register, with
# every clock gate read as a load enable. Release 1.1's sources are taken
# from the history, so the target needs a clone with its history. The
# registers that this comparison cannot prove are listed with their
# cause in tests/compare_1v1/unproved.tsv.
COMPARE_DIR     := $(BUILD_DIR)/compare_1v1
COMPARE_RELEASE := 562535c
COMPARE_RTL     := $(COMPARE_DIR)/rtl_1v1
COMPARE_UNITS   := kalman_lane config_regs track_output peak_finder hough_seeder axi_core \
                   intake event_control hit_buffers candidate_file readout_pipe axi_slave
COMPARE_JUDGE   := python3 tests/compare_1v1/judge.py

.PHONY: compare-1v1-sources compare-1v1 test-compare-1v1
compare-1v1-sources:
	@rm -rf $(COMPARE_RTL) && mkdir -p $(COMPARE_RTL)
	git show $(COMPARE_RELEASE):design.json > $(COMPARE_RTL)/design.json
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(COMPARE_RTL)/design.json > $(COMPARE_RTL)/files.txt
	@test -s $(COMPARE_RTL)/files.txt
	@while read -r source; do \
	    git show $(COMPARE_RELEASE):$$source > $(COMPARE_RTL)/$$(basename $$source) || exit 1; \
	done < $(COMPARE_RTL)/files.txt
	@echo "release 1.1 sources: $$(wc -l < $(COMPARE_RTL)/files.txt) files of $(COMPARE_RELEASE)"

compare-1v1: compare-1v1-sources
	@for unit in $(COMPARE_UNITS); do \
	    echo "unit $$unit"; \
	    $(COMPARE_CMD) $(COMPARE_DIR)/$$unit $$unit $(COMPARE_RTL) rtl || exit 1; \
	done
	@$(COMPARE_JUDGE) $(COMPARE_DIR) tests/compare_1v1/unproved.tsv $(COMPARE_UNITS) > $(COMPARE_DIR)/table.txt; \
	    status=$$?; cat $(COMPARE_DIR)/table.txt; exit $$status

# The comparison must fail on a copy of the configuration unit in which
# the gate of one fit parameter has its enable inverted.
COMPARE_SPOILED := $(COMPARE_DIR)/spoiled

test-compare-1v1: compare-1v1-sources
	$(COMPARE_CMD) $(COMPARE_SPOILED)/config_regs config_regs $(COMPARE_RTL) rtl u_gate_qxx.u_icg
	@if $(COMPARE_JUDGE) $(COMPARE_SPOILED) tests/compare_1v1/unproved.tsv config_regs \
	        > $(COMPARE_SPOILED)/table.txt; then \
	    cat $(COMPARE_SPOILED)/table.txt; echo "the comparison passed an inverted gate enable"; exit 1; \
	fi
	@grep -E '^FAIL config_regs: qxx differs' $(COMPARE_SPOILED)/table.txt \
	    || { cat $(COMPARE_SPOILED)/table.txt; echo "the comparison did not name qxx"; exit 1; }
	@echo "the comparison refused the inverted gate enable, as it must"

# Release 1.1 runs beside release 2.0 on the bench's runs, and a bound
# checker gives the first cycle in which each register differs. Every
# proved register and every output must agree in every cycle.
LOCKSTEP_DIR   := $(COMPARE_DIR)/lockstep
LOCKSTEP_JUDGE := python3 tests/compare_1v1/lockstep_judge.py tests/compare_1v1/unproved.tsv

.PHONY: compare-1v1-lockstep test-compare-1v1-lockstep
compare-1v1-lockstep: compare-1v1
	python3 tests/compare_1v1/lockstep.py $(COMPARE_RTL) $(COMPARE_DIR) $(LOCKSTEP_DIR) $(COMPARE_UNITS)
	LOCKSTEP_SIM="$(LOCKSTEP_SIM)" JOBS=$(THREADS) tests/compare_1v1/lockstep_run.sh $(LOCKSTEP_DIR)
	@$(LOCKSTEP_JUDGE) $(LOCKSTEP_DIR)/run_*.log > $(LOCKSTEP_DIR)/verdict.txt; \
	    status=$$?; cat $(LOCKSTEP_DIR)/verdict.txt; exit $$status

# The lockstep check must fail on a copy of release 2.0 in which the gate
# of the qxx fit parameter has its enable inverted.
LOCKSTEP_SPOILED := $(LOCKSTEP_DIR)/spoiled

test-compare-1v1-lockstep: compare-1v1
	@rm -rf $(LOCKSTEP_SPOILED) && mkdir -p $(LOCKSTEP_SPOILED)/rtl
	cp rtl/*.sv $(LOCKSTEP_SPOILED)/rtl/
	sed -i 's/\.enable      (write_qxx || reset)/.enable      (!(write_qxx || reset))/' \
	    $(LOCKSTEP_SPOILED)/rtl/config_regs.sv
	@! cmp -s rtl/config_regs.sv $(LOCKSTEP_SPOILED)/rtl/config_regs.sv
	python3 tests/compare_1v1/lockstep.py --rtl $(LOCKSTEP_SPOILED)/rtl $(COMPARE_RTL) $(COMPARE_DIR) \
	    $(LOCKSTEP_SPOILED) $(COMPARE_UNITS)
	LOCKSTEP_SIM="$(LOCKSTEP_SIM)" JOBS=$(THREADS) tests/compare_1v1/lockstep_run.sh $(LOCKSTEP_SPOILED) workload
	@if $(LOCKSTEP_JUDGE) $(LOCKSTEP_SPOILED)/run_*.log > $(LOCKSTEP_SPOILED)/verdict.txt; then \
	    cat $(LOCKSTEP_SPOILED)/verdict.txt; echo "the lockstep check passed an inverted gate enable"; exit 1; \
	fi
	@grep -E '^FAIL u_config_regs\.qxx was proved and differs' $(LOCKSTEP_SPOILED)/verdict.txt \
	    || { cat $(LOCKSTEP_SPOILED)/verdict.txt; echo "the lockstep check did not name qxx"; exit 1; }
	@echo "the lockstep check refused the inverted gate enable, as it must"
	$(MAKE) test-compare-1v1-lockstep-lane

# The register comparison cannot see a lane gate, whose registers it
# leaves unproved, so the lockstep check must fail on a copy in which the
# gate of lane stage 5 has its enable inverted.
LOCKSTEP_LANE := $(LOCKSTEP_DIR)/spoiled_lane

.PHONY: test-compare-1v1-lockstep-lane
test-compare-1v1-lockstep-lane: compare-1v1-sources
	@rm -rf $(LOCKSTEP_LANE) && mkdir -p $(LOCKSTEP_LANE)/rtl
	cp rtl/*.sv $(LOCKSTEP_LANE)/rtl/
	sed -i 's/      \.enable      (stage_enable\[k\]),/      .enable      (k == 5 ? !stage_enable[k] : stage_enable[k]),/' \
	    $(LOCKSTEP_LANE)/rtl/kalman_lane.sv
	@! cmp -s rtl/kalman_lane.sv $(LOCKSTEP_LANE)/rtl/kalman_lane.sv
	python3 tests/compare_1v1/lockstep.py --rtl $(LOCKSTEP_LANE)/rtl $(COMPARE_RTL) $(COMPARE_DIR) \
	    $(LOCKSTEP_LANE) $(COMPARE_UNITS)
	LOCKSTEP_SIM="$(LOCKSTEP_SIM)" JOBS=$(THREADS) tests/compare_1v1/lockstep_run.sh $(LOCKSTEP_LANE) workload
	@if $(LOCKSTEP_JUDGE) $(LOCKSTEP_LANE)/run_*.log > $(LOCKSTEP_LANE)/verdict.txt; then \
	    cat $(LOCKSTEP_LANE)/verdict.txt; echo "the lockstep check passed an inverted lane gate"; exit 1; \
	fi
	@grep -E '^FAIL .*outputs differ' $(LOCKSTEP_LANE)/verdict.txt \
	    || { cat $(LOCKSTEP_LANE)/verdict.txt; echo "the lockstep check saw no output differ"; exit 1; }
	@echo "the lockstep check refused the inverted lane gate, as it must"

# Units whose unproved registers can still be held equal from reset: both
# releases of each are proved by induction to keep every register but the
# free loaders, and every output, equal in every cycle, the free loaders'
# outputs in the cycles in which they are written.
INDUCTION_DIR   := $(COMPARE_DIR)/induction
INDUCTION_UNITS := track_output:8 event_control:8 intake:8

.PHONY: compare-1v1-induction test-compare-1v1-induction
compare-1v1-induction: compare-1v1
	JOBS=$(THREADS) tests/compare_1v1/induction_run.sh $(COMPARE_DIR) $(INDUCTION_DIR) $(INDUCTION_UNITS)

# The induction must fail on the track output with its filter gate's
# enable inverted.
test-compare-1v1-induction: compare-1v1
	@if JOBS=$(THREADS) tests/compare_1v1/induction_run.sh $(COMPARE_DIR) $(INDUCTION_DIR)/spoiled \
	        track_output:8 -- u_filter_gate.u_icg; then \
	    echo "the induction passed an inverted gate enable"; exit 1; \
	fi
	@echo "the induction refused the inverted gate enable, as it must"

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

# Each faulty copy must fail the check on its own item.
define floorplan_refusal
	@if $(call floorplan_check,$(BUILD_DIR)/check_test/$(1).def) > $(BUILD_DIR)/check_test/$(1).txt 2>&1; then \
	    echo "the floorplan check passed $(3)"; exit 1; \
	fi
	@grep -E '^FAIL $(2)' $(BUILD_DIR)/check_test/$(1).txt \
	    || { echo "the floorplan check did not refuse $(3) on $(2)"; exit 1; }
endef

test-check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb $(BUILD_DIR)/scan/$(DESIGN).odb
	@mkdir -p $(BUILD_DIR)/check_test
	python3 scripts/move_pin.py $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def 'rdo_out_data[7]' 5.0 \
	    $(BUILD_DIR)/check_test/moved_pin.def
	python3 scripts/break_chain.py cut $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def $(BUILD_DIR)/check_test/cut_chain.def
	python3 scripts/break_chain.py swap $(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).def $(BUILD_DIR)/check_test/mixed_chains.def
	$(call floorplan_refusal,moved_pin,pins:readout_order,a moved readout pin)
	$(call floorplan_refusal,cut_chain,scan_chains,a cut scan chain)
	$(call floorplan_refusal,mixed_chains,scan_chains,chains that mix clocks)
	@echo "the floorplan check refused every faulty copy, as it must"

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: synth floorplan scan global_place place cts route picture check-floorplan test-check-floorplan ci-flow \
        ci ci-early ci-function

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

# ----------------------------------------------------------------------
# Landing check
# ----------------------------------------------------------------------
# The flow through global placement with its proof and early sign-off,
# then the lock, the bench, coverage and mutants, and the unit benches. Each partial sign-off run must end
# SIGNOFF PARTIAL with exit 0 and no failed check.
SIGNOFF_CONFIG  := signoff/$(DESIGN).toml
SIGNOFF_DIR     := $(BUILD_DIR)/signoff
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

define signoff_partial
	@mkdir -p $(SIGNOFF_DIR)
	@{ signoff run $(SIGNOFF_CONFIG) $(2) --out $(SIGNOFF_DIR)/$(1) 2>&1; echo $$? > $(SIGNOFF_DIR)/$(1).txt.status; } \
	    | tee $(SIGNOFF_DIR)/$(1).txt
	scripts/check_verdict.sh $(SIGNOFF_DIR)/$(1).txt $(SIGNOFF_DIR)/$(1)
endef

ci-early: global_place
	$(call signoff_partial,ci-early,--early $(BUILD_DIR)/global_place/$(DESIGN).def -j $(THREADS))

ci-function:
	$(call signoff_partial,ci-function,--only $(FUNCTION_CHECKS) -j $(THREADS))

# The unit benches run beside the early sign-off run, to keep the landing
# check within its time.
ci:
	$(MAKE) test-compare-lef
	$(MAKE) ci-flow
	$(MAKE) equivalence
	$(MAKE) -j2 --output-sync=target ci-early unit
	$(MAKE) ci-function

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# Everything is rebuilt from the sources to the GDS and views, and then
# judged as a whole. Every own check in OWN_SIGNOFF_CHECKS then runs, and
# a failure of either, or an own check whose target is missing, fails the
# target. The run stands on a line of its own, so that make -n does not
# start it.
SIGNOFF_FLAGS      ?= --out $(SIGNOFF_DIR)/full
OWN_SIGNOFF_CHECKS ?= equivalence-final scan-sim fourstate own-checks compare-lef

.PHONY: signoff own-signoff-checks
signoff: views
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_DIR)/signoff.status
	@status=0; $(MAKE) own-signoff-checks || status=1; \
	echo "sign-off command exit status $$(cat $(SIGNOFF_DIR)/signoff.status)"; \
	[ "$$(cat $(SIGNOFF_DIR)/signoff.status)" = 0 ] || status=1; \
	exit $$status

# Each own check runs even when one before it failed. Every own check is a
# phony target with a recipe of its own, so a name that make's database
# holds without a recipe (a renamed target still declared phony does
# nothing and exits 0) fails like a failed check.
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

own-signoff-checks:
	@status=0; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	    echo "own check $$check"; \
	    recipe=$$($(OWN_MAKE) -pRrq : 2>/dev/null | awk -v target="$$check:" \
	        '$$1 == target { entry = 1; next } entry && /^#  recipe to execute/ { print "yes"; exit } entry && /^$$/ { exit }'); \
	    if [ "$$recipe" != yes ]; then \
	        echo "own check $$check: FAIL, the Makefile has no recipe for it"; status=1; \
	    elif $(OWN_MAKE) $$check; then echo "own check $$check: pass"; \
	    else echo "own check $$check: FAIL"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------
# A known pattern goes through every chain of the latest layout's netlist.
# The test swaps two scan inputs in a copy and must see the shift fail.
SCAN_SIM_DIR := $(BUILD_DIR)/scan-sim

.PHONY: scan-sim test-scan-sim
scan-sim:
	BUILD_DIR=$(BUILD_DIR) SCAN_SIM_DIR=$(SCAN_SIM_DIR) THREADS=$(THREADS) OPENROAD_CMD="$(OPENROAD_CMD)" \
	    scripts/scan_sim.sh

test-scan-sim: scan-sim
	python3 scripts/swap_scan_inputs.py $(SCAN_SIM_DIR)/layout.v $(SCAN_SIM_DIR)/swapped.v
	@if BUILD_DIR=$(BUILD_DIR) SCAN_SIM_DIR=$(SCAN_SIM_DIR)/test THREADS=$(THREADS) OPENROAD_CMD="$(OPENROAD_CMD)" \
	    scripts/scan_sim.sh $(abspath $(SCAN_SIM_DIR))/swapped.v > $(SCAN_SIM_DIR)/test.txt 2>&1; then \
	    cat $(SCAN_SIM_DIR)/test.txt; echo "the scan shift passed a netlist with swapped scan inputs"; exit 1; \
	fi
	@grep -E '^(chain [0-7]: .* [1-9][0-9]* wrong|FAIL)' $(SCAN_SIM_DIR)/test.txt
	@echo "the scan shift refused the swapped scan inputs, as it must"

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------
# Targets that the sign-off command leaves out, on the floorplan and the
# latest layout, and the gated flops by unit against the specification. The
# test spoils a copy of the floorplan, the layout, the SRAM views and the
# table of gates, and must see every check fail.
OWN_CHECKS_DIR := $(BUILD_DIR)/own-checks
OWN_TEST_DIR   := $(OWN_CHECKS_DIR)/test
LATEST_DEF      = $(firstword $(wildcard $(addprefix $(BUILD_DIR)/,$(addsuffix /$(DESIGN).def,final route place))))

define own_checks
BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) OPENROAD_CMD="$(OPENROAD_CMD)" python3 scripts/own_checks.py $(1)
endef

.PHONY: own-checks test-own-checks
own-checks:
	OWN_WORK=$(OWN_CHECKS_DIR)/work $(call own_checks,$(OWN_CHECKS_DIR)/results.txt)

test-own-checks:
	@mkdir -p $(OWN_TEST_DIR)
	SPOIL_DEF=$(BUILD_DIR)/floorplan/$(DESIGN).def SPOIL_OUT=$(OWN_TEST_DIR)/floorplan.def \
	    $(OPENROAD_CMD) scripts/spoil_layout.tcl > $(OWN_TEST_DIR)/spoil_floorplan.log 2>&1
	SPOIL_DEF=$(LATEST_DEF) SPOIL_OUT=$(OWN_TEST_DIR)/layout.def SPOIL_LIB_DIR=$(OWN_TEST_DIR)/lib \
	    $(OPENROAD_CMD) scripts/spoil_layout.tcl > $(OWN_TEST_DIR)/spoil_layout.log 2>&1
	@grep -h '^spoil:' $(OWN_TEST_DIR)/spoil_floorplan.log $(OWN_TEST_DIR)/spoil_layout.log
	sed 's/^\(peak_finder .*\)  510  /\1  511  /' doc/spec.rst > $(OWN_TEST_DIR)/spec.rst
	@! cmp -s doc/spec.rst $(OWN_TEST_DIR)/spec.rst || { echo "the table of gates by unit was not spoiled"; exit 1; }
	@if OWN_WORK=$(OWN_TEST_DIR)/work OWN_FLOORPLAN_DEF=$(OWN_TEST_DIR)/floorplan.def OWN_LAYOUT_DEF=$(OWN_TEST_DIR)/layout.def \
	    OWN_MACRO_LIBS="$$(echo $(OWN_TEST_DIR)/lib/*.lib)" OWN_SPEC=$(OWN_TEST_DIR)/spec.rst \
	    $(call own_checks,$(OWN_TEST_DIR)/results.txt) > $(OWN_TEST_DIR)/checks.txt 2>&1; then \
	    cat $(OWN_TEST_DIR)/checks.txt; echo "the own checks passed a spoiled layout"; exit 1; \
	fi
	@cat $(OWN_TEST_DIR)/results.txt
	@if grep -q ' PASS ' $(OWN_TEST_DIR)/results.txt || [ $$(grep -c ' FAIL ' $(OWN_TEST_DIR)/results.txt) -ne 8 ]; then \
	    echo "some own check passed the spoiled layout"; exit 1; \
	fi
	@echo "every own check refused the spoiled inputs, as it must"

# ----------------------------------------------------------------------
# View read-back
# ----------------------------------------------------------------------
# The LEF and GDS against the outline rule and the pin plan, and both
# timing models in a chip of the block alone against a sign-off run whose
# timing passed on the same layout. The outline comes from the floorplan's
# areas, and the tables of the integration notes must match the views. The
# test strips the track record arcs from copies of the models, widens a copy
# of the abstract with two pins moved and swaps two scan inputs in a copy of
# the netlist, and must see the rows of each fail.
READBACK_DIR      ?= $(BUILD_DIR)/readback
READBACK_TEST_DIR := $(READBACK_DIR)/test
READBACK_REFUSAL  := ^FAIL +timing +track records out (setup|hold) (SS|FF) .* ports have no arc
READBACK_SPOILED  := size,hit stream,west pins,obstructions,gds outline,gds pins,gds labels,pin table

define readback
BUILD_DIR=$(BUILD_DIR) DESIGN=$(DESIGN) THREADS=$(THREADS) OPENROAD_CMD="$(OPENROAD_CMD)" \
    KLAYOUT_CMD="$(KLAYOUT_CMD)" python3 scripts/readback_views.py $(1)
endef

.PHONY: readback test-readback handoff-tables
readback:
	READBACK_WORK=$(READBACK_DIR)/work $(call readback,$(READBACK_DIR)/results.txt $(READBACK_DIR)/tables.rst)

test-readback:
	@mkdir -p $(READBACK_TEST_DIR)
	for corner in SS FF; do \
	    python3 scripts/readback_strip_arcs.py trk_data $(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	        $(READBACK_TEST_DIR)/$(DESIGN)_$$corner.lib || exit 1; \
	done
	@if READBACK_WORK=$(READBACK_TEST_DIR)/work READBACK_PARTS=timing \
	    READBACK_LIBS="SS=$(READBACK_TEST_DIR)/$(DESIGN)_SS.lib FF=$(READBACK_TEST_DIR)/$(DESIGN)_FF.lib" \
	    $(call readback,$(READBACK_TEST_DIR)/results.txt $(READBACK_TEST_DIR)/tables.rst) \
	    > $(READBACK_TEST_DIR)/readback.txt 2>&1; then \
	    cat $(READBACK_TEST_DIR)/readback.txt; echo "the read-back passed models without track record arcs"; exit 1; \
	fi
	@grep -E '$(READBACK_REFUSAL)' $(READBACK_TEST_DIR)/results.txt
	@if [ $$(grep -cE '$(READBACK_REFUSAL)' $(READBACK_TEST_DIR)/results.txt) -ne 4 ]; then \
	    echo "the read-back did not refuse the missing track record arcs at both corners"; exit 1; \
	fi
	@echo "the read-back refused the models without track record arcs, as it must"
	python3 scripts/readback_spoil_lef.py $(VIEWS_DIR)/$(DESIGN).lef $(READBACK_TEST_DIR)/$(DESIGN).lef
	@if READBACK_WORK=$(READBACK_TEST_DIR)/layout_work READBACK_PARTS=layout READBACK_LEF=$(READBACK_TEST_DIR)/$(DESIGN).lef \
	    $(call readback,$(READBACK_TEST_DIR)/layout_results.txt $(READBACK_TEST_DIR)/layout_tables.rst) \
	    > $(READBACK_TEST_DIR)/layout_readback.txt 2>&1; then \
	    cat $(READBACK_TEST_DIR)/layout_readback.txt; echo "the read-back passed a spoiled abstract"; exit 1; \
	fi
	@grep '^FAIL' $(READBACK_TEST_DIR)/layout_results.txt
	@failed=$$(awk '$$1 == "FAIL" { sub(/^FAIL +layout +/, ""); sub(/  .*/, ""); print }' \
	    $(READBACK_TEST_DIR)/layout_results.txt | paste -sd, -); \
	if [ "$$failed" != "$(READBACK_SPOILED)" ]; then \
	    echo "the read-back refused the spoiled abstract on $$failed, not on $(READBACK_SPOILED)"; exit 1; \
	fi
	@echo "the read-back refused the spoiled abstract, as it must"
	python3 scripts/swap_scan_inputs.py $(VIEWS_DIR)/$(DESIGN).v $(READBACK_TEST_DIR)/$(DESIGN).v
	@if READBACK_WORK=$(READBACK_TEST_DIR)/netlist_work READBACK_PARTS=layout READBACK_NETLIST=$(READBACK_TEST_DIR)/$(DESIGN).v \
	    $(call readback,$(READBACK_TEST_DIR)/netlist_results.txt $(READBACK_TEST_DIR)/netlist_tables.rst) \
	    > $(READBACK_TEST_DIR)/netlist_readback.txt 2>&1; then \
	    cat $(READBACK_TEST_DIR)/netlist_readback.txt; echo "the read-back passed a netlist with swapped scan inputs"; exit 1; \
	fi
	@grep '^FAIL' $(READBACK_TEST_DIR)/netlist_results.txt
	@if [ "$$(grep '^FAIL' $(READBACK_TEST_DIR)/netlist_results.txt | grep -vc 'chain table')" -ne 0 ] \
	    || ! grep -q '^FAIL .*chain table' $(READBACK_TEST_DIR)/netlist_results.txt; then \
	    echo "the read-back did not refuse the swapped scan inputs on the chain table alone"; exit 1; \
	fi
	@echo "the read-back refused the swapped scan inputs, as it must"

# The pin, strap and chain tables of the integration notes are written
# from the views, and each chain's order goes to the read-back folder.
handoff-tables:
	python3 scripts/pin_table.py views/$(DESIGN).lef doc/integration.rst
	python3 scripts/chain_table.py --order $(READBACK_DIR)/chains $(VIEWS_DIR)/$(DESIGN).v doc/integration.rst

# ----------------------------------------------------------------------
# Setup slack by path class
# ----------------------------------------------------------------------
# Worst slack, negative slack and endpoints under the +20 ps aim at SS,
# by path class and by unit, with the SLVT share of each unit, on the
# database of one stage.
CLASS_STAGE ?= route

.PHONY: timing-classes
timing-classes: $(BUILD_DIR)/$(CLASS_STAGE)/$(DESIGN).odb scripts/timing_classes.tcl
	REPORT_STAGE=$(CLASS_STAGE) REPORT_FILE=$(BUILD_DIR)/$(CLASS_STAGE)/timing_classes.txt STAGE_INPUT_DB=$< \
	    $(PNR_CMD) scripts/timing_classes.tcl > $(BUILD_DIR)/$(CLASS_STAGE)/timing_classes_log.txt 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$(CLASS_STAGE)/timing_classes_log.txt; exit 1; }
	@cat $(BUILD_DIR)/$(CLASS_STAGE)/timing_classes.txt

# ----------------------------------------------------------------------
# Abstract against release 2.0
# ----------------------------------------------------------------------
# Release 3.0 must fit release 2.0's slot, so the abstract's outline,
# signal pins and supply pins must equal those of release 2.0's LEF. The
# test runs on the committed abstracts: the committed LEF must pass, and
# copies with a wider outline and moved pins, and with a shortened supply
# strap, must fail on those items.
REFERENCE_LEF := views/$(DESIGN)_2v0.lef
LEF_TEST_DIR  := $(BUILD_DIR)/compare-lef

.PHONY: compare-lef test-compare-lef
compare-lef:
	python3 scripts/compare_lef.py $(VIEWS_DIR)/$(DESIGN).lef $(REFERENCE_LEF)

test-compare-lef:
	@mkdir -p $(LEF_TEST_DIR)
	python3 scripts/compare_lef.py views/$(DESIGN).lef $(REFERENCE_LEF)
	python3 scripts/readback_spoil_lef.py $(REFERENCE_LEF) $(LEF_TEST_DIR)/moved.lef
	@if python3 scripts/compare_lef.py $(LEF_TEST_DIR)/moved.lef $(REFERENCE_LEF) > $(LEF_TEST_DIR)/moved.txt; then \
	    cat $(LEF_TEST_DIR)/moved.txt; echo "the comparison passed a wider abstract with moved pins"; exit 1; \
	fi
	@grep -q '^FAIL outline' $(LEF_TEST_DIR)/moved.txt && grep -q '^FAIL signal pins: clk, hit_valid differ' $(LEF_TEST_DIR)/moved.txt \
	    || { cat $(LEF_TEST_DIR)/moved.txt; echo "the comparison did not name the outline and both moved pins"; exit 1; }
	awk '/^  PIN VDD/ { supply = 1 } supply && /^ *RECT / && !done { sub(/[0-9.]+ ;$$/, "100 ;"); done = 1 } { print }' \
	    $(REFERENCE_LEF) > $(LEF_TEST_DIR)/strap.lef
	@! cmp -s $(REFERENCE_LEF) $(LEF_TEST_DIR)/strap.lef || { echo "the supply strap was not shortened"; exit 1; }
	@if python3 scripts/compare_lef.py $(LEF_TEST_DIR)/strap.lef $(REFERENCE_LEF) > $(LEF_TEST_DIR)/strap.txt; then \
	    cat $(LEF_TEST_DIR)/strap.txt; echo "the comparison passed a shortened supply strap"; exit 1; \
	fi
	@grep -q '^FAIL supply pins: VDD differ' $(LEF_TEST_DIR)/strap.txt \
	    || { cat $(LEF_TEST_DIR)/strap.txt; echo "the comparison did not name VDD"; exit 1; }
	@echo "the comparison refused every changed abstract, as it must"

# ----------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------
.PHONY: fourstate
fourstate:
	FOURSTATE_SIM="$(FOURSTATE_SIM)" FOURSTATE_DIR=$(BUILD_DIR)/fourstate scripts/fourstate.sh

# ----------------------------------------------------------------------
# Supply pin access trial
# ----------------------------------------------------------------------
# A chip grid over each abstract of the block in both layout tools, on the
# final database that is built (runs/r13_supply_access.rst). It is not part
# of sign-off.
include scripts/supply_trial/trial.mk

# ----------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------
# Each unit bench builds and runs in a folder of its own.
UNIT_DIR     := $(abspath $(BUILD_DIR))/unit
UNIT_BENCHES := axi front lane output seeder

.PHONY: unit unit-mutants
unit:
	@for bench in $(UNIT_BENCHES); do \
	    echo "unit bench $$bench"; JOBS=$(THREADS) bash tests/unit/run_$$bench.sh $(UNIT_DIR)/$$bench || exit 1; \
	done

# The mutants of the record filter and of the gate enables of the
# configuration, AXI core, front end, lane, peak finder and Hough seeder
# run outside the landing check. Each set runs even when one before it
# failed, and each set's exit status is kept beside its folder, with the
# whole run's in mutants.status. Old statuses are removed first, so that
# an interrupted run leaves none behind.
UNIT_MUTANTS  := output gates lane peak seeder
MUTANT_STATUS := $(UNIT_DIR)/mutants.status

unit-mutants:
	@mkdir -p $(UNIT_DIR)
	@rm -f $(MUTANT_STATUS) $(UNIT_DIR)/mutants_*.status
	@failed=; \
	for set in $(UNIT_MUTANTS); do \
	    echo "unit mutants $$set"; \
	    python3 tests/unit/mutate_$$set.py $(UNIT_DIR)/mutants_$$set; \
	    status=$$?; \
	    echo $$status > $(UNIT_DIR)/mutants_$$set.status; \
	    [ $$status = 0 ] || { echo "unit mutants $$set: FAIL"; failed="$$failed $$set"; }; \
	done; \
	status=0; \
	[ -z "$$failed" ] || status=1; \
	echo $$status > $(MUTANT_STATUS); \
	echo "unit mutants failed:$${failed:- none}"; \
	exit $$status

# Not a check: figures of fall-back seed rules on the model, on three
# efficiency samples (run r19). About 5 minutes on 6 workers.
.PHONY: duplicates-probe
duplicates-probe:
	python3 scripts/duplicates_probe.py model 1101 2202 3303

# ======================================================================
# Functional ECO on the routed database
# ======================================================================
# The ECO stage patches the cones of the changed units into the routed
# database of the release (build/final), from the synthesized netlist of
# the changed RTL, ECO_NETLIST, and the units named in ECO_UNITS. No ECO
# of the current release exists yet.
ECO_DIR       := $(BUILD_DIR)/eco
ECO_NETLIST   ?=
ECO_UNITS     ?=
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_DB        := $(ECO_FINAL_DIR)/$(DESIGN).odb

ECO_STAGE_INPUTS = $(BUILD_DIR)/final/$(DESIGN).def $(ECO_NETLIST) flow/eco.tcl flow/eco_settings.tcl \
                   scripts/eco_cones.py scripts/eco_chains.py $(FLOW_COMMON) tools/tools.mk

$(ECO_FINAL_DIR)/inputs.sha256: FORCE $(FINAL_DB)
	@test -n "$(ECO_NETLIST)" -a -n "$(ECO_UNITS)" || { echo "the ECO stage needs ECO_NETLIST and ECO_UNITS"; exit 1; }
	$(call stamp,$(ECO_STAGE_INPUTS),$(PNR_CMD) $(ECO_UNITS))

$(ECO_DB): $(ECO_FINAL_DIR)/inputs.sha256
	@rm -f $@
	ECO_BASE_DB=$(FINAL_DB) ECO_NETLIST=$(ECO_NETLIST) ECO_UNITS="$(ECO_UNITS)" ECO_OUT_DIR=$(ECO_FINAL_DIR) \
	    $(PNR_CMD) flow/eco.tcl > $(ECO_FINAL_DIR)/log.txt 2>&1 || { tail -20 $(ECO_FINAL_DIR)/log.txt; exit 1; }
	$(LOG_CHECK) $(ECO_FINAL_DIR)/log.txt
	@cat $(ECO_FINAL_DIR)/figures.txt

# The frozen table of an ECO's sign-off is written from the stage's list
# of changes into the configuration given as ECO_CONFIG.
ECO_CONFIG ?=

.PHONY: eco eco-frozen
eco: $(ECO_DB)

eco-frozen: $(ECO_DB)
	python3 scripts/eco_frozen.py $(ECO_FINAL_DIR)/frozen.txt $(ECO_CONFIG)
