# ECO 1 of gregale (release 1.1): a metal-only change on release 1.0's
# final database
#
#   make eco1-src     the patched copy of the sources (build/eco1/src)
#   make eco1-synth   the patched RTL synthesised, the reference netlist
#   make eco          the ECO's database, netlist and GDS (build/eco1/flow)
#
# The patches in eco/eco1/ apply to a copy of rtl/, tb/, tests/ and model/;
# the project's own files stay release 1.0's.

ECO1_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco1
ECO1_ROOT := $(abspath $(ECO1_DIR)/../..)
ECO1_BUILD ?= $(ECO1_ROOT)/build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_FLOW = $(ECO1_BUILD)/flow
ECO1_PATCHES = $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_COPIED = $(wildcard $(ECO1_ROOT)/rtl/*.sv) $(wildcard $(ECO1_ROOT)/tb/*.sv) \
  $(wildcard $(ECO1_ROOT)/tests/*.sv) $(wildcard $(ECO1_ROOT)/model/*.py)

.PHONY: eco1-src

# The copy is made anew whenever a patch or a copied file changes, and a
# patch that does not apply cleanly stops the build.
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_COPIED) $(ECO1_DIR)/../eco1.mk
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_ROOT)/rtl $(ECO1_ROOT)/tb $(ECO1_ROOT)/model $(ECO1_SRC)/
	mkdir -p $(ECO1_SRC)/tests && cp $(ECO1_ROOT)/tests/*.sv $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	echo $(notdir $(ECO1_PATCHES)) > $@

eco1-src: $(ECO1_SRC)/applied

# Sum of the patched RTL, rewritten only when the RTL's content changes, so
# that a change to the bench alone does not synthesise the ECO again
$(ECO1_BUILD)/rtl.sum: $(ECO1_SRC)/applied
	cd $(ECO1_SRC) && sha256sum rtl/*.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Reference netlist
# The patched RTL goes through the same synthesis as release 1.0's, in a
# work folder of its own. Equivalence compares the ECO's final netlist with
# this one.
ECO1_RTL = $(ECO1_SRC)/rtl/gregale_pkg.sv $(patsubst $(ECO1_ROOT)/rtl/%,$(ECO1_SRC)/rtl/%, \
  $(filter-out %/gregale_pkg.sv,$(sort $(wildcard $(ECO1_ROOT)/rtl/*.sv))))
ECO1_ORFS = $(ECO1_BUILD)/orfs

$(ECO1_FLOW)/synth.sdc: $(FLOW_SDC)
	mkdir -p $(ECO1_FLOW)
	echo "source $(ECO1_ROOT)/constraints/func.sdc" > $@

$(ECO1_FLOW)/1_synth.v: $(ECO1_BUILD)/rtl.sum $(FLOW_DIR)/config.mk $(ECO1_FLOW)/synth.sdc
	mkdir -p $(ECO1_FLOW)/logs
	$(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO1_ORFS) \
	  VERILOG_FILES="$(ECO1_RTL)" \
	  SDC_FILE=$(ECO1_FLOW)/synth.sdc NUM_CORES=$(FLOW_THREADS) synth
	cp $(ECO1_ORFS)/results/ihp-sg13g2/gregale/base/1_2_yosys.v $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_FLOW)/1_synth.v

# ECO stage
# Reads release 1.0's final database and writes the ECO's in its own folder.
$(ECO1_FLOW)/6_final.odb: $(FLOW_BUILD)/6_final.odb $(ECO1_FLOW)/1_synth.v $(ECO1_DIR)/eco.tcl $(BACKEND_COMMON)
	mkdir -p $(ECO1_FLOW)/logs
	cd $(GREGALE_ROOT) && FLOW_BUILD=$(ECO1_FLOW) ECO_BASE=$(FLOW_BUILD)/6_final.odb ECO_SOURCES=$(ECO1_SRC) \
	  ECO_REFERENCE=$(ECO1_FLOW)/1_synth.v \
	  $(OPENROAD) -no_init -threads $(BACKEND_THREADS) -log $(ECO1_FLOW)/logs/6_eco1.log -exit $(ECO1_DIR)/eco.tcl

# Scan chains are release 1.0's: no scan pin is rewired. The scan stage
# writes the list beside its database, with no rule of its own.
$(ECO1_FLOW)/scan_chains.txt: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(ECO1_FLOW)
	cp $(FLOW_BUILD)/scan_chains.txt $@

# GDS, as for release 1.0: cells merged, seal ring, then fill, which follows
# the ECO's metal
$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.odb $(FLOW_DIR)/gds.py
	cd $(ECO1_FLOW) && $(KLAYOUT) -b -r $(FLOW_DIR)/gds.py -rd step=merge -rd def_file=6_final.def \
	  -rd output=6_merged.gds > logs/6_gds_merge.log 2>&1
	cd $(ECO1_FLOW) && size=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit, $$8 / unit }' 6_final.def) && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  $(KLAYOUT) -n sg13g2 -zz -r $(SEALRING) -rd width=$${size% *} -rd height=$${size#* } \
	  -rd input=6_merged.gds -rd output=6_sealed.gds > logs/6_gds_sealring.log 2>&1
	cd $(ECO1_FLOW) && $(KLAYOUT) -b -r $(FLOW_DIR)/gds.py -rd step=fill -rd def_file=6_final.def \
	  -rd input_file=6_sealed.gds -rd output=6_final.gds > logs/6_gds_fill.log 2>&1

.PHONY: eco eco1
eco1: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/scan_chains.txt
eco: eco1
