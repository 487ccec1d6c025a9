SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
CONFIG := signoff/ubd.toml
SIGNOFF_CORES ?= 8
RESULTS := build/flow/results/asap7/ubd/base
PLACED_ODB := $(RESULTS)/3_place.odb

include flow/flow.mk
include flow/handoff.mk

.PHONY: all ci bench function coverage known-misses model-test xcheck xcheck-test early signoff clean

all: place

# function
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# Bench runs that stand as misses, outside the sign-off runs of design.json. The bench is built
# with the sign-off command's options into its own folder, and the target fails unless every run
# passes.
KNOWN_MISSES := leaf_wait
KNOWN_MISSES_DIR := $(CURDIR)/build/known-misses
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
known-misses:
	mkdir -p $(KNOWN_MISSES_DIR)
	verilator --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(KNOWN_MISSES_DIR)/obj --cc --main \
	  --exe --prefix Vbench --top-module ubd_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -I$(CURDIR)/tb -I$(CURDIR)/rtl/macro -I$(CURDIR)/rtl -I$(CURDIR) \
	  $(BENCH_SOURCES) > $(KNOWN_MISSES_DIR)/build.log 2>&1
	$(MAKE) -s -C $(KNOWN_MISSES_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(KNOWN_MISSES_DIR)/compile.log 2>&1
	@status=0; \
	for test in $(KNOWN_MISSES); do \
	  $(KNOWN_MISSES_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=0.941 > $(KNOWN_MISSES_DIR)/$$test.log 2>&1; \
	  echo "== +test=$$test (log in $(KNOWN_MISSES_DIR)/$$test.log)"; \
	  sed -n '1,/^BENCH \(PASS\|FAIL\)$$/p' $(KNOWN_MISSES_DIR)/$$test.log | tail -n 16; \
	  grep -qx 'BENCH PASS' $(KNOWN_MISSES_DIR)/$$test.log || status=1; \
	done; \
	exit $$status

model-test:
	python3 model/test_model.py

xcheck:
	scripts/xcheck.sh

xcheck-test:
	scripts/xcheck.sh --self-test

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff/early

# the test command: the function group and the flow through placement run side by side
ci:
	mkdir -p build
	$(MAKE) model-test xcheck xcheck-test
	$(MAKE) function > build/ci-function.log 2>&1 & function_job=$$!; \
	$(MAKE) floorplan-check floorplan-check-test early scan-shift scan-shift-test; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	tail -30 build/ci-function.log; \
	test $$flow_status -eq 0 -a $$function_status -eq 0

# everything from the sources to GDS, the own back-end checks and the full sign-off run
# The build to GDS repairs setup after placement as well (PLACE_REPAIR_ITERATIONS), which the
# test command leaves out, so it starts from a clean build folder. Its repair after routing is the
# bounded repair on the global route's wires (flow/grt_repair.tcl) ahead of the one detailed
# route: the ECO stage on the routed database (make -f flow/flow.mk eco) routed its changed nets
# with detours (runs/sixth_pass.rst) and is left out. Once the final database (the flow variant
# base) is built, the own checks and then the hand-off views run beside the sign-off command, each
# into its log under build/, and the target fails if any of them or the command fails. The flow runs at
# a fixed thread count (SIGNOFF_FLOW_CORES), since its results repeat only at one.
# SIGNOFF_BUILD=0 signs off the final database in the build folder as it stands: the flow's
# finish step merges the GDS again on every call (its KLayout check is a phony prerequisite),
# which would rewrite the GDS under a sign-off run.
SIGNOFF_BUILD ?= 1
SIGNOFF_PLACE_REPAIR ?= 600
SIGNOFF_FLOW_CORES ?= 12
# The checks are called by their do- targets, since the plain ones depend on the flow's finish
# step, which merges the GDS again on every call: in full-5 that rewrote the GDS four times under
# the running sign-off checks.
BACKEND_CHECKS := do-clock-tree-report do-capture-window do-vt-share do-final-floorplan-check scan-shift
# SIGNOFF_VARIANT names the final database that is judged: base, the routed database of the flow,
# or eco, the ECO stage on it (flow/eco.tcl and flow/eco_route.tcl, make -f flow/flow.mk do-eco),
# which then runs at SIGNOFF_ECO_CORES threads after the flow. The ECO stage has not been signed
# off, so base is the default.
SIGNOFF_VARIANT ?= base
SIGNOFF_ECO_CORES ?= 4
SIGNOFF_FINAL := build/flow/results/asap7/ubd/$(SIGNOFF_VARIANT)/6_final
signoff:
	if [ "$(SIGNOFF_BUILD)" != 0 ]; then \
	  $(MAKE) -f flow/flow.mk final PLACE_REPAIR_ITERATIONS=$(SIGNOFF_PLACE_REPAIR) FLOW_CORES=$(SIGNOFF_FLOW_CORES) && \
	  if [ "$(SIGNOFF_VARIANT)" = eco ]; then \
	    $(MAKE) -f flow/flow.mk do-eco FLOW_CORES=$(SIGNOFF_ECO_CORES); \
	  fi; \
	fi
	status=0; \
	{ ( checks_status=0; for check in $(BACKEND_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_ODB=$(SIGNOFF_FINAL).odb CHECK_SPEF=$(SIGNOFF_FINAL).spef \
	      SCAN_DATABASE=$(SIGNOFF_FINAL).odb || checks_status=1; \
	  done; exit $$checks_status ) > build/signoff-checks.log 2>&1 && checks_status=0 || checks_status=1; \
	  $(MAKE) --no-print-directory handoff HANDOFF_VARIANT=$(SIGNOFF_VARIANT) > build/signoff-handoff.log 2>&1 && \
	  exit $$checks_status; } & beside_job=$$!; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --record || status=1; \
	wait $$beside_job || status=1; \
	grep -h '^\(PASS\|FAIL\)' build/signoff-checks.log build/signoff-handoff.log; \
	exit $$status

clean:
	rm -rf build/*
