# Back end of gregale: scan, clock tree, routing and the final GDS

BACKEND_THREADS = 10
BACKEND_COMMON = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/config.mk
KLAYOUT ?= klayout
SEALRING = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

# One openroad stage: $(call backend_stage,script,log)
backend_stage = mkdir -p $(FLOW_BUILD)/logs && cd $(GREGALE_ROOT) && \
  $(OPENROAD) -no_init -threads $(BACKEND_THREADS) -log $(FLOW_BUILD)/logs/$(2).log -exit $(FLOW_DIR)/$(1)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_DIR)/scan.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	$(call backend_stage,scan.tcl,3_scan)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_scan.odb $(FLOW_DIR)/cts.tcl $(GREGALE_ROOT)/scripts/clock_report.tcl \
  $(BACKEND_COMMON) $(FLOW_SDC)
	$(call backend_stage,cts.tcl,4_cts)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_DIR)/route.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	$(call backend_stage,route.tcl,5_route)

# ECO on the routed database in three passes and up to three touch-up
# rounds: timing
# on extracted parasitics, then antenna diodes and the router's last
# markers
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	$(call backend_stage,eco.tcl,5_eco)

$(FLOW_BUILD)/5_eco2.odb: $(FLOW_BUILD)/5_eco.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	export ECO_IN=5_eco ECO_OUT=5_eco2 && $(call backend_stage,eco.tcl,5_eco2)

$(FLOW_BUILD)/5_eco3.odb: $(FLOW_BUILD)/5_eco2.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	export ECO_IN=5_eco2 ECO_OUT=5_eco3 ECO_LAST=1 && $(call backend_stage,eco.tcl,5_eco3)

# Touch-up rounds: each writes its input unchanged once all is met
$(FLOW_BUILD)/5_eco4.odb: $(FLOW_BUILD)/5_eco3.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	export ECO_IN=5_eco3 ECO_OUT=5_eco4 ECO_LAST=1 ECO_TOUCHUP=1 && $(call backend_stage,eco.tcl,5_eco4)

$(FLOW_BUILD)/5_eco5.odb: $(FLOW_BUILD)/5_eco4.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	export ECO_IN=5_eco4 ECO_OUT=5_eco5 ECO_LAST=1 ECO_TOUCHUP=1 && $(call backend_stage,eco.tcl,5_eco5)

$(FLOW_BUILD)/5_eco6.odb: $(FLOW_BUILD)/5_eco5.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	export ECO_IN=5_eco5 ECO_OUT=5_eco6 ECO_LAST=1 ECO_TOUCHUP=1 && $(call backend_stage,eco.tcl,5_eco6)

# Output bus: a delay cell on each bit that routing left under its fixed
# delay (review finding 9)
$(FLOW_BUILD)/5_bus.odb: $(FLOW_BUILD)/5_eco6.odb $(FLOW_DIR)/output_delay.tcl $(FLOW_DIR)/extract.tcl $(BACKEND_COMMON) $(FLOW_SDC)
	$(call backend_stage,output_delay.tcl,5_bus)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_bus.odb $(FLOW_DIR)/finish.tcl $(BACKEND_COMMON)
	$(call backend_stage,finish.tcl,6_final)

# The GDS: cells streamed in, then IHP's seal ring around the die, then
# fill inside the ring. The seal ring script wants the kit's KLayout set-up.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_DIR)/gds.py
	cd $(FLOW_BUILD) && $(KLAYOUT) -b -r $(FLOW_DIR)/gds.py -rd step=merge -rd def_file=6_final.def \
	  -rd output=6_merged.gds > logs/6_gds_merge.log 2>&1
	cd $(FLOW_BUILD) && size=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print $$7 / unit, $$8 / unit }' 6_final.def) && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  $(KLAYOUT) -n sg13g2 -zz -r $(SEALRING) -rd width=$${size% *} -rd height=$${size#* } \
	  -rd input=6_merged.gds -rd output=6_sealed.gds > logs/6_gds_sealring.log 2>&1
	cd $(FLOW_BUILD) && $(KLAYOUT) -b -r $(FLOW_DIR)/gds.py -rd step=fill -rd def_file=6_final.def \
	  -rd input_file=6_sealed.gds -rd output=6_final.gds > logs/6_gds_fill.log 2>&1

.PHONY: back-scan back-cts back-route back-eco back-bus back-final back-gds
back-scan: $(FLOW_BUILD)/3_scan.odb
back-cts: $(FLOW_BUILD)/4_cts.odb
back-route: $(FLOW_BUILD)/5_route.odb
back-eco: $(FLOW_BUILD)/5_eco6.odb
back-bus: $(FLOW_BUILD)/5_bus.odb
back-final: $(FLOW_BUILD)/6_final.gds
back-gds: $(FLOW_BUILD)/6_final.gds
