# Hepatica-SF slice: build, test and sign-off entry points

SHELL := /bin/bash
CONFIG = signoff/sf_slice.toml

.PHONY: all ci bench mutants early signoff model clean

all: place

include flow/flow.mk
-include model/model.mk

# RTL and testbench through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# What CI runs on every landing
ci:
	bash scripts/ci.sh

signoff:
	signoff run $(CONFIG) --out build/signoff/sf_slice

clean:
	rm -rf build/flow build/signoff
