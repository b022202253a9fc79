# The project's own checks, beside sign-off
#   make -f scripts/checks.mk own-checks        every check on what the build holds
#   make -f scripts/checks.mk own-check-faults  every check on its faulty input, each of which must fail
#
# Another release, such as an ECO, is checked from its own files:
#   FLOW_BUILD       the flow's folder (default build/flow)
#   OWN_DESIGN       design file of the RTL runs (default design.json)
#   OWN_TESTS        testbench folder (default tests)
#   OWN_WORK         work folder of the simulations (default build/checks)
#   OWN_SIGNOFF_DIR  sign-off's folder, for report.json (default build/signoff/gregale)
# Relative paths are taken from the project root. Two releases checked in one
# make -j run need different OWN_WORK folders.

OWN_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
OWN_ROOT := $(abspath $(dir $(OWN_MK))/..)
OWN_PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad

# The build folder of the flow, as in flow/flow.mk
FLOW_BUILD ?= $(OWN_ROOT)/build/flow
export FLOW_BUILD
OWN_FINAL_NETLIST := $(FLOW_BUILD)/6_final.v
OWN_NETLIST ?= $(if $(wildcard $(OWN_FINAL_NETLIST)),$(OWN_FINAL_NETLIST),$(FLOW_BUILD)/1_synth.v)

OWN_DESIGN ?=
OWN_TESTS ?=
OWN_WORK ?=
OWN_SIGNOFF_DIR ?=
export OWN_DESIGN OWN_TESTS OWN_WORK OWN_SIGNOFF_DIR

# Settings for the scripts
# Only those given are set, and the scripts' own defaults hold for the rest.
own_setting = $(if $(2),$(1)=$(2) )
OWN_ENV = $(call own_setting,GREGALE_DESIGN,$(OWN_DESIGN))$(call own_setting,GREGALE_TESTS,$(OWN_TESTS))$(call own_setting,CHECKS_DIR,$(OWN_WORK))
own_path = $(if $(filter /%,$(1)),$(1),$(OWN_ROOT)/$(1))
OWN_FLOW_SHOWN = $(patsubst $(OWN_ROOT)/%,%,$(FLOW_BUILD))
OWN_LAYOUT_WORK = $(call own_path,$(or $(OWN_WORK),build/checks))/layout

OWN_CHECKS = own-four-state own-netlist-sim own-latency own-layout own-gds own-antenna own-ir own-scan

.PHONY: own-checks own-check-faults $(OWN_CHECKS)

# Four-state reset, on the RTL and on the latest netlist
own-four-state:
	cd $(OWN_ROOT) && $(OWN_ENV)scripts/four_state_reset.sh
	cd $(OWN_ROOT) && $(OWN_ENV)scripts/four_state_reset.sh $(OWN_NETLIST)

# TAP and MBIST on the final netlist, else the synthesised one
own-netlist-sim:
	cd $(OWN_ROOT) && $(OWN_ENV)scripts/netlist_sim.sh

own-latency:
	cd $(OWN_ROOT) && $(OWN_ENV)$(OWN_PYTHON) scripts/latency.py

# Decap, spare cells, keep-out, layers and macro supply vias
# The script's verdict names the database file alone, which is 6_final.odb in
# every release, so the flow's folder is added to it.
own-layout:
	@mkdir -p $(OWN_LAYOUT_WORK)
	cd $(OWN_ROOT) && $(OPENROAD) -no_init -threads 2 -exit scripts/layout_checks.tcl > $(OWN_LAYOUT_WORK)/layout_checks.log 2>&1; \
	  status=$$?; sed -E '/^(PASS|FAIL) layout:/s#$$# [$(OWN_FLOW_SHOWN)]#' $(OWN_LAYOUT_WORK)/layout_checks.log; exit $$status

own-gds:
	cd $(OWN_ROOT) && $(PYTHON_EXE) scripts/gds_check.py

# Antenna ratios on the final GDS, with the metal and gates inside the
# macros and pads, a diode or driver counting only from the metal that
# joins it (the kit's deck with the edits that the script lists; half an
# hour or more)
own-antenna:
	cd $(OWN_ROOT) && $(OWN_ENV)$(OWN_PYTHON) scripts/antenna_strict.py $(FLOW_BUILD)/6_final.gds

own-ir:
	cd $(OWN_ROOT) && $(OWN_PYTHON) scripts/ir_report.py$(if $(OWN_SIGNOFF_DIR), $(OWN_SIGNOFF_DIR)/report.json)

own-scan:
	cd $(OWN_ROOT) && $(OWN_ENV)scripts/scan_shift.sh

# Every check runs, whatever the ones before it gave. Under make -n the
# loop still runs, since it calls make, but its makes only list.
OWN_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed [$(OWN_FLOW_SHOWN), $(or $(OWN_DESIGN),design.json)]"; exit 1; fi; \
	$(if $(OWN_DRY_RUN),echo "own-checks listed only (make -n)",echo "PASS own-checks [$(OWN_FLOW_SHOWN), $(or $(OWN_DESIGN),design.json)]")

own-check-faults:
	cd $(OWN_ROOT) && $(OWN_PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_faults.py
