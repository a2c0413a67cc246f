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
# Refusal
# ----------------------------------------------------------------------
# The proof of the final netlist must refuse a copy with one gate of the
# track output changed.
EQCHECK_TEST := $(EQCHECK_DIR)/test

.PHONY: test-equivalence-final
test-equivalence-final: $(VIEWS_DIR)/$(DESIGN).v $(NETLIST)
	@mkdir -p $(EQCHECK_TEST)
	python3 scripts/spoil_netlist.py $< $(EQCHECK_TEST)/spoiled.v u_track_output
	@if tools/eqcheck.sh $(EQCHECK_TEST)/work $(EQCHECK_TEST)/spoiled.v $(EQCHECK_STAGES) $(RTL_FILES) \
	        > $(EQCHECK_TEST)/log.txt 2>&1; then \
	    cat $(EQCHECK_TEST)/log.txt; echo "the proof passed a netlist with a changed gate"; exit 1; \
	fi
	@tail -5 $(EQCHECK_TEST)/log.txt
	@echo "the proof refused the netlist with a changed gate, as it must"
