# Hand-off views and reports of gregale, from the final database that
# make signoff leaves in $(VIEWS_BUILD) (by default the flow's folder).
# Neither target runs the flow: a missing input fails.
#   make views      VIEWS_DIR   (default build/views)
#   make handoff    HANDOFF_DIR (default build/handoff), from the views and
#                   from sign-off's folder SIGNOFF_DIR

VIEWS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_ROOT := $(abspath $(dir $(VIEWS_MK))/..)
FLOW_BUILD ?= $(VIEWS_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT FLOW_BUILD
VIEWS_BUILD ?= $(FLOW_BUILD)
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
PYTHON_EXE ?= python3

VIEWS_DIR ?= build/views
HANDOFF_DIR ?= build/handoff
SIGNOFF_DIR ?= build/signoff/gregale
VIEWS_OUT = $(abspath $(VIEWS_DIR))
HANDOFF_OUT = $(abspath $(HANDOFF_DIR))
VIEWS_THREADS = 2

# Run and commit that the databases come from, printed in each report
HANDOFF_RUN ?= unnamed

.PHONY: views handoff

views:
	@for file in 6_final.odb 6_final.v 6_final.gds scan_chains.txt; do \
	  [ -f $(VIEWS_BUILD)/$$file ] || { echo "FAIL views: $(VIEWS_BUILD)/$$file does not exist"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT)/logs
	cp $(VIEWS_BUILD)/6_final.gds $(VIEWS_OUT)/gregale.gds
	cp $(VIEWS_BUILD)/6_final.v $(VIEWS_OUT)/gregale.v
	cp $(VIEWS_BUILD)/scan_chains.txt $(VIEWS_OUT)/gregale_scan_chains.txt

	# Parasitics at slow and fast, then the rest from the database
	cd $(VIEWS_ROOT) && EXTRACT_DB=$(VIEWS_BUILD)/6_final.odb EXTRACT_SPEF=$(VIEWS_OUT)/gregale \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_OUT)/logs/extract.log -exit flow/extract.tcl > /dev/null \
	  || { tail -5 $(VIEWS_OUT)/logs/extract.log; exit 1; }
	mv $(VIEWS_OUT)/gregale_slow.spef $(VIEWS_OUT)/gregale_slow_1p08V_125C.spef
	mv $(VIEWS_OUT)/gregale_fast.spef $(VIEWS_OUT)/gregale_fast_1p32V_m40C.spef
	cd $(VIEWS_ROOT) && FLOW_BUILD=$(VIEWS_BUILD) VIEWS_DIR=$(VIEWS_OUT) \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_OUT)/logs/views.log -exit flow/views.tcl > /dev/null \
	  || { tail -5 $(VIEWS_OUT)/logs/views.log; exit 1; }
	cd $(VIEWS_ROOT) && VIEWS_DIR=$(VIEWS_OUT) \
	  $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_timing.tcl > $(VIEWS_OUT)/logs/timing.log 2>&1 \
	  || { tail -5 $(VIEWS_OUT)/logs/timing.log; exit 1; }
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cd $(VIEWS_ROOT) && VIEWS_DIR=$(VIEWS_OUT) VIEWS_CORNER=$$corner \
	    $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_timing.tcl > $(VIEWS_OUT)/logs/timing_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_OUT)/logs/timing_$$corner.log; exit 1; }; \
	done

	# Each view read back once by the tool that uses it: the GDS by KLayout
	# through the own GDS check
	cd $(VIEWS_ROOT) && $(PYTHON_EXE) scripts/gds_check.py $(VIEWS_OUT)/gregale.gds > $(VIEWS_OUT)/logs/read_gds.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) gds' $(VIEWS_OUT)/logs/read_gds.log; exit $$status
	cd $(VIEWS_ROOT) && VIEWS_DIR=$(VIEWS_OUT) \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -log $(VIEWS_OUT)/logs/read_lef.log -exit flow/views_read_lef.tcl > /dev/null; \
	  status=$$?; grep -E '^(gregale|PASS|FAIL|Error)' $(VIEWS_OUT)/logs/read_lef.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS views' $(VIEWS_OUT)/logs/read_lef.log
	cd $(VIEWS_ROOT) && VIEWS_DIR=$(VIEWS_OUT) \
	  $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views_read.tcl > $(VIEWS_OUT)/logs/read.log 2>&1; \
	  status=$$?; grep -E '^(gregale|PASS|FAIL|Error)' $(VIEWS_OUT)/logs/read.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS views' $(VIEWS_OUT)/logs/read.log

# Hand-off reports
# Every report is written, whatever the ones before it gave.
HANDOFF_REPORTS = handoff-ir handoff-layout handoff-pads handoff-bus handoff-sim
.PHONY: $(HANDOFF_REPORTS)

handoff:
	@for file in gregale.v gregale_slow_1p08V_125C.sdf gregale_fast_1p32V_m40C.sdf; do \
	  [ -f $(VIEWS_OUT)/$$file ] || { echo "FAIL handoff: $(VIEWS_OUT)/$$file does not exist (make views)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/logs
	@failed=""; \
	for report in $(HANDOFF_REPORTS); do \
	  $(MAKE) --no-print-directory -f $(VIEWS_MK) $$report || failed="$$failed $$report"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL handoff:$$failed"; exit 1; fi; \
	echo "PASS handoff: reports in $(HANDOFF_OUT)"

# IR drop, from sign-off's report and its ir/ folder
handoff-ir:
	@mkdir -p $(HANDOFF_OUT)/logs
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/ir_handoff.py $(SIGNOFF_DIR) '$(HANDOFF_RUN)' > $(HANDOFF_OUT)/ir_report.txt; \
	  status=$$?; tail -n 3 $(HANDOFF_OUT)/ir_report.txt; exit $$status

# Decap and spare cells, from the final database
handoff-layout:
	@mkdir -p $(HANDOFF_OUT)/logs
	cd $(VIEWS_ROOT) && LAYOUT_DB=$(VIEWS_BUILD)/6_final.odb \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit scripts/layout_checks.tcl > $(HANDOFF_OUT)/logs/layout_checks.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(HANDOFF_OUT)/logs/layout_checks.log
	cd $(VIEWS_ROOT) && LAYOUT_DB=$(VIEWS_BUILD)/6_final.odb LAYOUT_CHECKS=$(HANDOFF_OUT)/logs/layout_checks.log \
	  REPORT_DIR=$(HANDOFF_OUT) RUN='$(HANDOFF_RUN)' \
	  $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit scripts/layout_report.tcl > $(HANDOFF_OUT)/logs/layout_report.log 2>&1; \
	  status=$$?; grep -E '^(layout-report|FAIL)' $(HANDOFF_OUT)/logs/layout_report.log; exit $$status

# Interface timing at the pads from the views, one corner a session
handoff-pads:
	@mkdir -p $(HANDOFF_OUT)/logs
	@{ echo "Interface timing of gregale at its pads, run $(HANDOFF_RUN)"; \
	  echo "OpenSTA on the hand-off views (final netlist, each corner's SPEF, the func SDC), written by scripts/pad_timing.tcl."; \
	  echo "Inputs as driven by the SDC's driving cell; outputs into 10 pF. Sign-off's own slack figures are in its report."; } \
	  > $(HANDOFF_OUT)/pad_timing_report.txt
	@status=0; \
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  cd $(VIEWS_ROOT) && VIEWS_DIR=$(VIEWS_OUT) PAD_CORNER=$$corner \
	    $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/pad_timing.tcl > $(HANDOFF_OUT)/logs/pad_timing_$$corner.log 2>&1 \
	    || status=1; \
	  grep -v '^Warning' $(HANDOFF_OUT)/logs/pad_timing_$$corner.log >> $(HANDOFF_OUT)/pad_timing_report.txt; \
	  grep -E '^(PASS|FAIL) pad_timing' $(HANDOFF_OUT)/logs/pad_timing_$$corner.log \
	    || { echo "FAIL pad_timing: $$corner gave no verdict"; status=1; }; \
	done; exit $$status

# Output bus fixed delay at fast (review finding 9), from the views
handoff-bus:
	@mkdir -p $(HANDOFF_OUT)/logs
	@{ echo "Output bus fixed delay of gregale, run $(HANDOFF_RUN)"; \
	  echo "OpenSTA on the hand-off views (final netlist, fast SPEF, the func and shift SDC without derating), written by scripts/output_fixed_delay.tcl."; } \
	  > $(HANDOFF_OUT)/output_fixed_delay_report.txt
	@status=0; \
	for mode in func shift; do \
	  cd $(VIEWS_ROOT) && VIEWS_DIR=$(VIEWS_OUT) FIXED_DELAY_MODE=$$mode \
	    $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/output_fixed_delay.tcl > $(HANDOFF_OUT)/logs/output_fixed_delay_$$mode.log 2>&1 \
	    || status=1; \
	  grep -v '^Warning' $(HANDOFF_OUT)/logs/output_fixed_delay_$$mode.log >> $(HANDOFF_OUT)/output_fixed_delay_report.txt; \
	  grep -E '^(PASS|FAIL) output_fixed_delay' $(HANDOFF_OUT)/logs/output_fixed_delay_$$mode.log \
	    || { echo "FAIL output_fixed_delay: $$mode gave no verdict"; status=1; }; \
	done; exit $$status

# TAP and MBIST on the hand-off netlist, without delays and with the SDF
# HANDOFF_TESTS and HANDOFF_WORK give another release's testbenches and a
# work folder of its own for the run without delays.
handoff-sim:
	@mkdir -p $(HANDOFF_OUT)/logs
	cd $(VIEWS_ROOT) && $(if $(HANDOFF_TESTS),GREGALE_TESTS=$(HANDOFF_TESTS) )$(if $(HANDOFF_WORK),CHECKS_DIR=$(HANDOFF_WORK) )scripts/handoff_sim.sh $(VIEWS_OUT) $(HANDOFF_OUT) > $(HANDOFF_OUT)/netlist_sim_report.txt 2>&1; \
	  status=$$?; tail -n 1 $(HANDOFF_OUT)/netlist_sim_report.txt; exit $$status
