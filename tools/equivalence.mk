# ======================================================================
# tools/equivalence.mk
# Equivalence of layout netlists and the RTL
# ======================================================================

EQCHECK_DIR     := $(BUILD_DIR)/eqcheck
EQCHECK_STAGES  := $(SYNTH_DIR)/stages
EQCHECK_BUDGET  ?= 1200

# Scan shift is held off, and the scan outputs, which the RTL ties low,
# are compared in neither design.
EQCHECK_HOLD    := scan_en=0
EQCHECK_CUT     := scan_out

export DESIGN_JSON EQCHECK_BUDGET EQCHECK_HOLD EQCHECK_CUT

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------
# One proof a netlist: the global placement netlist in CI, the final
# netlist of the hand-off views at sign-off. The stamp is written only on
# a proof, so a failed run is repeated.
define eqcheck_proof
$(EQCHECK_DIR)/$(1)/equivalent: $(2) $(NETLIST) $(RTL_FILES) $(DESIGN_JSON) flow/kit.tcl \
        tools/equivalence.mk tools/eqcheck.sh tools/eqcheck_job.yaml tools/eqcheck_ports.py
	@rm -f $$@
	tools/eqcheck.sh $(EQCHECK_DIR)/$(1)/work $(2) $(EQCHECK_STAGES) $(RTL_FILES)
	@touch $$@
endef

$(eval $(call eqcheck_proof,global_place,$(BUILD_DIR)/global_place/$(DESIGN).v))
$(eval $(call eqcheck_proof,final,$(VIEWS_DIR)/$(DESIGN).v))

.PHONY: eqcheck eqcheck-final
eqcheck:       $(EQCHECK_DIR)/global_place/equivalent
eqcheck-final: $(EQCHECK_DIR)/final/equivalent

# Tool-neutral names used by the Makefile
.PHONY: equivalence equivalence-final
equivalence: eqcheck

equivalence-final: eqcheck-final
	@echo "the final netlist is proved equal to the RTL: $(EQCHECK_DIR)/final/work/report.json"

# ----------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------
# The final netlist of the ECO is proved equal to the patched RTL in two
# steps whose claims compose: the synthesized netlist of the patched RTL
# against that RTL, guided by its own stages, and the final netlist
# against the synthesized netlist. The final netlist keeps release 1.0's
# cells outside the ECO's cones, and a proof of it straight against the
# RTL, guided by the patched synthesis run's stages, ended without an
# answer (run r25).
ECO_EQCHECK_DIR := $(ECO_DIR)/eqcheck
ECO_RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_EQCHECK_TEST := $(ECO_EQCHECK_DIR)/test

$(ECO_EQCHECK_DIR)/synth/equivalent: $(ECO_NETLIST) $(ECO_DESIGN) flow/kit.tcl \
        tools/equivalence.mk tools/eqcheck.sh tools/eqcheck_job.yaml tools/eqcheck_ports.py
	@rm -f $@
	DESIGN_JSON=$(ECO_DESIGN) tools/eqcheck.sh $(ECO_EQCHECK_DIR)/synth/work $(ECO_NETLIST) $(ECO_DIR)/synth/stages $(ECO_RTL_FILES)
	@touch $@

$(ECO_EQCHECK_DIR)/final/equivalent: $(ECO_VIEWS_DIR)/$(DESIGN).v $(ECO_EQCHECK_DIR)/synth/equivalent $(ECO_NETLIST) \
        $(ECO_DESIGN) flow/kit.tcl tools/equivalence.mk tools/eqcheck_netlists.sh tools/eqcheck_netlists_job.yaml \
        tools/eqcheck_ports.py
	@rm -f $@
	DESIGN_JSON=$(ECO_DESIGN) tools/eqcheck_netlists.sh $(ECO_EQCHECK_DIR)/final/work $(ECO_NETLIST) $<
	@touch $@

.PHONY: eqcheck-eco-final eco-equivalence-final test-eco-equivalence-final
eqcheck-eco-final: $(ECO_EQCHECK_DIR)/final/equivalent

eco-equivalence-final: eqcheck-eco-final
	@echo "the synthesized netlist of release 1.1 is proved equal to the patched RTL: $(ECO_EQCHECK_DIR)/synth/work/report.json"
	@echo "the final netlist of release 1.1 is proved equal to the synthesized netlist: $(ECO_EQCHECK_DIR)/final/work/report.json"

# The second step must refuse a copy of the final netlist with one gate of
# the track output changed.
test-eco-equivalence-final: $(ECO_VIEWS_DIR)/$(DESIGN).v $(ECO_NETLIST)
	@mkdir -p $(ECO_EQCHECK_TEST)
	python3 scripts/spoil_netlist.py $< $(ECO_EQCHECK_TEST)/spoiled.v u_track_output
	@if DESIGN_JSON=$(ECO_DESIGN) tools/eqcheck_netlists.sh $(ECO_EQCHECK_TEST)/work $(ECO_NETLIST) \
	        $(ECO_EQCHECK_TEST)/spoiled.v > $(ECO_EQCHECK_TEST)/log.txt 2>&1; then \
	    cat $(ECO_EQCHECK_TEST)/log.txt; echo "the proof passed a netlist with a changed gate"; exit 1; \
	fi
	@cat $(ECO_EQCHECK_TEST)/log.txt
	@echo "the proof refused the netlist with a changed gate, as it must"
