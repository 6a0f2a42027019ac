# ============================================================================
# tools.mk  Tool commands and options of the flow
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)

# Reference for the equivalence check, one flat module of word cells
SYNTH_REF     = $(SYNTH) ref --threads $(THREADS)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR          := laypnr
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION   = $(shell $(PNR) -version 2>/dev/null)

# Settings of the router's own, sourced by each stage ahead of the flow
PNR_HOOK     := tools/pnr_hook.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV        := eqcheck
EQUIV_JOB    := tools/eqcheck_job.sh
EQUIV_WALL   ?= 3600

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM          := poppy
SIM_RUN       = $(SIM) sim

# Thread cap of the simulator, and the timer's warnings that the flat
# timing check reads past: a session linked without LEF views, and a net
# whose extracted wires close a loop, which this timer solves as drawn (a
# lane net to an antenna diode in lane run r13)
SIM_THREADS         ?= --threads $(THREADS)
PNR_QUIET_WARNINGS  ?= LPN-0068 STA-3290
