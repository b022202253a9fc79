# Gregale-PEC build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/gregale.toml

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include flow/views.mk

.PHONY: all ci test cases model-test model signoff early check-floorplan clean

all: flow-place

# CI
# The checks that run on every landing, in the order of their cost.
ci: model-test own-check-faults test flow-place early check-floorplan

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

# Constraints and taps on the placed design
early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb -j 4

check-floorplan: flow-check

# Every level from a clean checkout to GDS, the hand-off views, then the
# whole sign-off.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures,
# after a change that moves them.
SIGNOFF_FLAGS ?=
signoff: $(FLOW_BUILD)/6_final.gds
	status=0; $(MAKE) views || status=1; \
	$(SIGNOFF) run $(CONFIG) -D build=$(FLOW_BUILD) -j 8 $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf build/*
