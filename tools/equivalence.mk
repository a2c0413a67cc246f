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
# The final netlist of the ECO against the patched RTL, guided by the
# patched synthesis run's stages.
ECO_EQCHECK_DIR := $(ECO_DIR)/eqcheck
ECO_RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

$(ECO_EQCHECK_DIR)/final/equivalent: $(ECO_VIEWS_DIR)/$(DESIGN).v $(ECO_NETLIST) $(ECO_DESIGN) flow/kit.tcl \
        tools/equivalence.mk tools/eqcheck.sh tools/eqcheck_job.yaml tools/eqcheck_ports.py
	@rm -f $@
	DESIGN_JSON=$(ECO_DESIGN) tools/eqcheck.sh $(ECO_EQCHECK_DIR)/final/work $< $(ECO_DIR)/synth/stages $(ECO_RTL_FILES)
	@touch $@

.PHONY: eqcheck-eco-final eco-equivalence-final
eqcheck-eco-final: $(ECO_EQCHECK_DIR)/final/equivalent

eco-equivalence-final: eqcheck-eco-final
	@echo "the final netlist of release 1.1 is proved equal to the patched RTL: $(ECO_EQCHECK_DIR)/final/work/report.json"
