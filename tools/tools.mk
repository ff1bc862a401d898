# Team tools

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_IHP_SCRIPT := tools/synth_ihp.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Place and route, on OpenROAD commands
PNR := laypnr
PNR_OPTIONS := -no_init -no_splash -exit -threads $(THREADS)
PNR_RUN = $(PNR) $(PNR_OPTIONS)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# Simulation, only through the front end
SIMULATE := tools/simulate.sh
SIM_VERSION := $(shell $(SIMULATE) version 2>/dev/null | head -n 1)

# Equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_JOB := tools/equiv.yaml
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

export SYNTH PNR EQUIV THREADS

# Settings of the place-and-route tool beyond OpenROAD's commands, sourced by the back-end stages
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS
