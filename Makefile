SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
CONFIG := signoff/ubd.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: all ci bench function model-test xcheck early signoff clean

all: place

# function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

model-test:
	python3 model/test_model.py

xcheck:
	scripts/xcheck.sh

# constraints on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

ci: model-test xcheck function floorplan-check floorplan-check-test early

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
