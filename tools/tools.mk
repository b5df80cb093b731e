# ----------------------------------------------------------------------------
# tools.mk
# Commands and options of synthesis, layout, simulation and proof
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Units kept apart, for the count of cells by unit
SYNTH_UNITS_RUN = $(SYNTH) tools/synth_units.tcl

# Reference of the RTL for the equivalence check
SYNTH_REF      = $(SYNTH) ref --threads $(THREADS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ROUTER         = laypnr
ROUTER_RUN     = $(ROUTER) -exit -no_init -no_splash -threads $(THREADS)
ROUTER_VERSION := $(shell $(ROUTER) -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM            = poppy
SIM_VERSION   := $(shell $(SIM) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV          = eqcheck
EQUIV_JOB      = tools/eqcheck.yaml
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
