# Lowick-LB build

BUILD   ?= build
DESIGN  := lowick_lb
SLOTS   ?= 16
THREADS ?= 8

export BUILD DESIGN SLOTS THREADS

.PHONY: all help ci
all: place

help:
	@echo "make cells | synth | floorplan | place-global | place | picture"
	@echo "make bench | scan-shift | reset-xcheck | equiv | signoff | ci"

# Tool commands, synthesis and simulations
include tools/tools.mk
include tools/sim.mk
include tools/netsim.mk
include tools/fuzz.mk
include tools/lockstep.mk

# Unit proofs of the surviving mutants
include tests/mutant_proofs/proofs.mk
include tools/unit_proofs.mk

# Layout flow
include flow/flow.mk
include flow/handoff.mk

# Continuous integration
ci:
	scripts/ci.sh
