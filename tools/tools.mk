# ======================================================================
# tools/tools.mk
# Command lines of synthesis, layout and the open viewers
# ======================================================================

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_EFFORT ?= medium
SYNTH_CMD     = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
PNR_HOOKS     = tools/pnr_hooks.tcl
PNR_CMD       = PNR_HOOKS=$(PNR_HOOKS) laypnr -threads $(THREADS) -exit

# ----------------------------------------------------------------------
# Open tools
# ----------------------------------------------------------------------
OPENROAD_CMD  = openroad -no_init -no_splash -threads $(THREADS) -exit
VIEW_CMD      = QT_QPA_PLATFORM=offscreen $(OPENROAD_CMD)
KLAYOUT_CMD   = klayout -zz

# ----------------------------------------------------------------------
# Register comparison of two releases
# ----------------------------------------------------------------------
COMPARE_CMD   = tools/compare_1v1.sh
LOCKSTEP_SIM  = poppy sim --timescale 1ns/1ps --seed 1 --top tubeworm_kf_tb

# ----------------------------------------------------------------------
# Log checks
# ----------------------------------------------------------------------
LOG_CHECK     = tools/check_log.sh

# ----------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------
FOURSTATE_SIM = poppy sim --timescale 1ns/1ps --seed 1 --top tubeworm_kf_tb
