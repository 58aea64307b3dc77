# -----------------------------------------------------------------------------
# tools.mk  Synthesis, layout, simulation and equivalence programs
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Programs
# -----------------------------------------------------------------------------

SYNTHESIS_EXE   ?= gatesyn
LAYOUT_EXE      ?= /usr/local/bin/laypnr
SIMULATOR_EXE   ?= poppy
EQUIVALENCE_EXE ?= eqcheck

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(SYNTHESIZE) TOP OUT_DIR, with the SYNTH_* variables exported
SYNTHESIZE      = $(SYNTHESIS_EXE) tools/synth.tcl

# The synthesis script reads signoff's arrival helper from here
SYNTH_SDC_DIR   = /opt/signoff

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The stock flow runs on this router as its OpenROAD
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) TREE_SKEW_ARGS="$(TREE_SKEW_ARGS)"

# The router's tree builder takes a limit on a tree's skew, in ps, which
# OpenROAD's clock_tree_synthesis lacks. flow/gcv_top/cts.mk appends it to
# the top level's CTS_ARGS and gives the reason.
TREE_SKEW_ARGS   = -max_skew 40

# Settings that the kit-update ECO rounds source before repair
LAYOUT_REPAIR_TCL = $(CURDIR)/tools/repair_settings.tcl

# A session of the router on a script, for the abstract views and the DEF
# written for the early sign-off run
LAYOUT_SCRIPT   = $(LAYOUT_EXE) -exit -no_init

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(call simulate_four_state,FILES.f,TOP) runs a testbench with every
# register and memory word starting unknown
simulate_four_state = $(SIMULATOR_EXE) sim --timescale 1ns/1ps --threads 4 -f $(1) --top $(2)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Targets equiv-gcv_bank and equiv-gcv_top
include tools/equiv.mk

# Targets equiv-mutant-error and equiv-mutant-error-case
include tools/equiv_mutant.mk

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTHESIS_EXE) --version
	@$(LAYOUT_EXE) -version
	@$(SIMULATOR_EXE) --version
	@$(EQUIVALENCE_EXE) --version
