# Gregale-PEC build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/gregale.toml

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include eco/eco1.mk

# Release whose views and hand-off reports make views and make handoff
# build: 1.1 (ECO 1) ships, and RELEASE=1.0 gives release 1.0's.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
VIEWS_BUILD = $(FLOW_BUILD)
VIEWS_DIR = build/views
HANDOFF_DIR = build/handoff
SIGNOFF_DIR = build/signoff/gregale
else ifeq ($(RELEASE),1.1)
VIEWS_BUILD = $(ECO1_FLOW)
VIEWS_DIR = build/eco1/views
HANDOFF_DIR = build/eco1/handoff
SIGNOFF_DIR = build/signoff/gregale_eco1
HANDOFF_TESTS = $(ECO1_SRC)/tests
HANDOFF_WORK = build/checks/eco1
else
$(error RELEASE is 1.0 or 1.1)
endif
# Exported, since make handoff runs each report in a make of views.mk alone
export VIEWS_BUILD VIEWS_DIR HANDOFF_DIR SIGNOFF_DIR HANDOFF_TESTS HANDOFF_WORK
include flow/views.mk

.PHONY: all ci test test-eco1 cases model-test model-test-eco1 model signoff early check-floorplan clean

all: flow-place

# CI
# The checks that run on every landing, in the order of their cost.
ci: model-test model-test-eco1 own-check-faults test test-eco1 flow-place early check-floorplan

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

# Release 1.1's patched bench and RTL
test-eco1: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/gregale_eco1.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci-eco1-function

# Reference model and the bench's vectors
model-test:
	$(PYTHON) -m pytest -q model

model-test-eco1: $(ECO1_SRC)/applied
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model

cases:
	$(PYTHON) model/gen_cases.py

# Murphi models, outside CI
model:
	bash murphi/run.sh

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb -j 4

check-floorplan: flow-check

# Every level from a clean checkout to GDS, the hand-off views, then the
# whole sign-off, for each release: release 1.0 from the flow's final
# database, and release 1.1 (ECO 1) from the ECO on it. Each release's
# views, sign-off run and own checks are targets of their own, so that
# make -n only lists them, and the two releases can run side by side
# (make -j2 signoff).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures,
# after a change that moves them.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS = 7
RELEASE_1.0_OWN =
RELEASE_1.1_OWN = FLOW_BUILD=$(ECO1_FLOW) OWN_DESIGN=eco/eco1/design.json OWN_TESTS=$(ECO1_SRC)/tests \
  OWN_WORK=build/checks/eco1 OWN_SIGNOFF_DIR=build/signoff/gregale_eco1

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-views-1.0 signoff-views-1.1 \
  signoff-run-1.0 signoff-run-1.1 signoff-own-1.0 signoff-own-1.1
signoff: signoff-1.0 signoff-1.1
signoff-1.0: signoff-own-1.0
signoff-1.1: signoff-own-1.1

signoff-views-1.0: $(FLOW_BUILD)/6_final.gds
	$(MAKE) views RELEASE=1.0
signoff-views-1.1: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/scan_chains.txt
	$(MAKE) views RELEASE=1.1

signoff-run-1.0: signoff-views-1.0
	$(SIGNOFF) run $(CONFIG) -D build=$(FLOW_BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
signoff-run-1.1: signoff-views-1.1
	$(SIGNOFF) run signoff/gregale_eco1.toml -D base=$(FLOW_BUILD) -D eco=$(ECO1_FLOW) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-own-1.0: signoff-run-1.0
	$(MAKE) -f scripts/checks.mk own-checks $(RELEASE_1.0_OWN)
signoff-own-1.1: signoff-run-1.1
	$(MAKE) -f scripts/checks.mk own-checks $(RELEASE_1.1_OWN)

# Layer R and C fitted to a routed database's extraction, beside the
# values that flow/setup.tcl gives global routing (runs/layer_rc-release-1.0.rst)
.PHONY: layer-rc
layer-rc:
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) scripts/layer_rc_fit.py $(VIEWS_BUILD)/6_final.odb \
	  $(VIEWS_OUT)/gregale_slow_1p08V_125C.spef $(VIEWS_OUT)/gregale_fast_1p32V_m40C.spef

clean:
	rm -rf build/*
