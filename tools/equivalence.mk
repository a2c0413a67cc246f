# ======================================================================
# tools/equivalence.mk
# Equivalence of the global placement netlist and the RTL
# ======================================================================

EQCHECK_STAGE   ?= global_place
EQCHECK_DIR     := $(BUILD_DIR)/eqcheck
EQCHECK_NETLIST := $(BUILD_DIR)/$(EQCHECK_STAGE)/$(DESIGN).v
EQCHECK_STAGES  := $(SYNTH_DIR)/stages
EQCHECK_BUDGET  ?= 1200

# Scan shift is held off, and the scan outputs, which the RTL ties low,
# are compared in neither design.
EQCHECK_HOLD    := scan_en=0
EQCHECK_CUT     := scan_out

export DESIGN_JSON EQCHECK_BUDGET EQCHECK_HOLD EQCHECK_CUT

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------
# The stamp is written only on a proof, so a failed run is repeated.
$(EQCHECK_DIR)/equivalent: $(EQCHECK_NETLIST) $(NETLIST) $(RTL_FILES) $(DESIGN_JSON) flow/kit.tcl \
        tools/equivalence.mk tools/eqcheck.sh tools/eqcheck_job.yaml tools/eqcheck_ports.py
	@rm -f $@
	tools/eqcheck.sh $(EQCHECK_DIR) $(EQCHECK_NETLIST) $(EQCHECK_STAGES) $(RTL_FILES)
	@touch $@

.PHONY: eqcheck
eqcheck: $(EQCHECK_DIR)/equivalent

# Tool-neutral name used by the Makefile
.PHONY: equivalence
equivalence: eqcheck
