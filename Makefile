# Gregale-PEC build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/gregale.toml

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk

# Hand-off views and reports of the flow's final database
VIEWS_BUILD = $(FLOW_BUILD)
VIEWS_DIR = build/views
HANDOFF_DIR = build/handoff
SIGNOFF_DIR = build/signoff/gregale
# Exported, since make handoff runs each report in a make of views.mk alone
export VIEWS_BUILD VIEWS_DIR HANDOFF_DIR SIGNOFF_DIR
include flow/views.mk

.PHONY: all ci test cases model-test model formal signoff early check-floorplan clean

all: flow-place

# CI
# The checks that run on every landing, in the order of their cost.
ci: model-test own-check-faults formal test flow-place early check-floorplan

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function

# Reference model and the bench's vectors
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# Murphi models, outside CI
model:
	bash murphi/run.sh

# SymbiYosys proof that sign-off's surviving mutant 18 (the BIST collar's
# port B register without reset) cannot be told from the RTL at the
# collar's pins (formal/README.rst)
formal:
	$(PYTHON) formal/collar_equiv.py mutant18

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb -j 4

check-floorplan: flow-check

# Every level from a clean checkout to GDS, the hand-off views, the whole
# sign-off and the project's own checks on the final database. The views,
# the sign-off run and the own checks are targets of their own, so that
# make -n only lists them.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures,
# after a change that moves them.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS = 12

.PHONY: signoff signoff-views signoff-run signoff-own
signoff: signoff-own

signoff-views: $(FLOW_BUILD)/6_final.gds
	$(MAKE) views

signoff-run: signoff-views
	$(SIGNOFF) run $(CONFIG) -D build=$(FLOW_BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-own: signoff-run
	$(MAKE) -f scripts/checks.mk own-checks

# Layer R and C fitted to a routed database's extraction, beside the
# values that flow/setup.tcl gives global routing (runs/layer_rc-release-1.0.rst)
.PHONY: layer-rc
layer-rc:
	OPENROAD=$(OPENROAD) $(PYTHON_EXE) scripts/layer_rc_fit.py $(VIEWS_BUILD)/6_final.odb \
	  $(VIEWS_OUT)/gregale_slow_1p08V_125C.spef $(VIEWS_OUT)/gregale_fast_1p32V_m40C.spef

clean:
	rm -rf build/*
