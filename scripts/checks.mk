# The project's own checks, beside sign-off
#   make -f scripts/checks.mk own-checks        every check on what the build holds
#   make -f scripts/checks.mk own-check-faults  every check on its faulty input, each of which must fail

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

OWN_CHECKS = own-four-state own-netlist-sim own-latency own-layout own-gds own-ir own-scan

.PHONY: own-checks own-check-faults $(OWN_CHECKS)

# Four-state reset, on the RTL and on the latest netlist
own-four-state:
	cd $(OWN_ROOT) && scripts/four_state_reset.sh
	cd $(OWN_ROOT) && scripts/four_state_reset.sh $(OWN_NETLIST)

# TAP and MBIST on the final netlist, else the synthesised one
own-netlist-sim:
	cd $(OWN_ROOT) && scripts/netlist_sim.sh

own-latency:
	cd $(OWN_ROOT) && $(OWN_PYTHON) scripts/latency.py

# Decap, spare cells, keep-out, layers and macro supply vias
own-layout:
	cd $(OWN_ROOT) && $(OPENROAD) -no_init -threads 2 -exit scripts/layout_checks.tcl

own-gds:
	cd $(OWN_ROOT) && $(PYTHON_EXE) scripts/gds_check.py

own-ir:
	cd $(OWN_ROOT) && $(OWN_PYTHON) scripts/ir_report.py

own-scan:
	cd $(OWN_ROOT) && scripts/scan_shift.sh

# Every check runs, whatever the ones before it gave.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(OWN_MK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks"

own-check-faults:
	cd $(OWN_ROOT) && $(OWN_PYTHON) -m pytest -q -p no:cacheprovider tests/test_check_faults.py
