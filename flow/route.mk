.PHONY: flow-groute flow-route flow-eco flow-fill flow-final flow-gds
flow-groute: $(FLOW_DIR)/6_1_groute.odb
flow-route: $(FLOW_DIR)/6_2_route.odb
flow-eco: $(FLOW_DIR)/6_2_eco.odb
flow-fill: $(FLOW_DIR)/6_3_fill.odb
flow-final: $(FLOW_DIR)/final/$(DESIGN_NAME).odb
flow-gds: $(FLOW_DIR)/final/$(DESIGN_NAME).gds

# STAMPS
STREAM_LEFS := $(TECH_LEF) $(SC_LEF) $(foreach m,$(SRAM_MACROS),$(FLOW_DIR)/views/$(m).lef)
STREAM_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
STREAM_TECH := $(PLATFORM_DIR)/sky130hd.lyt
$(eval $(call stamp,groute,flow/route_global.tcl $(SDC_FILE),MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS GRT_ALLOW_CONGESTION REPAIR_MAX_FANOUT LATE_REPAIR_TNS GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_REPAIR_ITERATIONS DIODE_CELL,cts))
$(eval $(call stamp,route,flow/route_detail.tcl,GRT_ALLOW_CONGESTION DRT_END_ITERATION DIODE_CELL ROUTE_THREADS,groute))
$(eval $(call stamp,eco,flow/route_extract.tcl flow/route_eco.tcl flow/spef_opens.py $(SDC_FILE),REPAIR_MAX_FANOUT LATE_REPAIR_TNS GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_REPAIR_ITERATIONS DIODE_CELL ECO_REPAIR ECO_DRIVE_BUFFER ECO_ANTENNA_BUFFER ECO_ANTENNA_ROUND ROUTE_THREADS,route))
$(eval $(call stamp,fill,flow/fill.tcl,FILL_CELLS,eco))
$(eval $(call stamp,final,flow/final.tcl,FILL_CELLS TAP_CELL,fill))
$(eval $(call stamp,gds,flow/stream.py $(STREAM_GDS) $(STREAM_TECH),,final))

# STAGES
ROUTE_OPENROAD := openroad -no_init -threads $(ROUTE_THREADS) -exit

$(FLOW_DIR)/6_1_groute.odb: $(STAMPS)/groute.sha | $(FLOW_DIR)/5_cts.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/route_global.tcl > $(LOGS)/6_1_groute.log 2>&1 || { tail -20 $(LOGS)/6_1_groute.log; exit 1; }
	@scripts/sdc_matches.sh $(LOGS)/6_1_groute.log

$(FLOW_DIR)/6_2_route.odb: $(STAMPS)/route.sha | $(FLOW_DIR)/6_1_groute.odb
	$(ROUTE_OPENROAD) flow/route_detail.tcl > $(LOGS)/6_2_route.log 2>&1 || { tail -20 $(LOGS)/6_2_route.log; exit 1; }

# The ECO stage repairs timing and slew on extracted parasitics and routes what it touched.
# Each extraction's SPEF is checked for nets whose pins the routed wire does not join
# (flow/spef_opens.py): the route stage's before the ECO starts, and the ECO's own after it, whose
# database is renamed 6_2_eco-open.odb if it has such a net.
$(FLOW_DIR)/6_2_eco.odb: $(STAMPS)/eco.sha | $(FLOW_DIR)/6_2_route.odb
	$(OPENROAD) flow/route_extract.tcl > $(LOGS)/6_2_extract.log 2>&1 || { tail -20 $(LOGS)/6_2_extract.log; exit 1; }
	$(PYTHON_EXE) flow/spef_opens.py $(FLOW_DIR)/reports/eco_before_ss.spef
	@rm -f $(FLOW_DIR)/reports/eco_access_nets.txt
	@for attempt in 1 2 3; do \
	  echo "$(ROUTE_OPENROAD) flow/route_eco.tcl (attempt $$attempt)"; \
	  if $(ROUTE_OPENROAD) flow/route_eco.tcl > $(LOGS)/6_2_eco.log 2>&1; then exit 0; fi; \
	  cp $(LOGS)/6_2_eco.log $(LOGS)/6_2_eco_attempt$$attempt.log; \
	  grep -q "DRT-1231 on" $(LOGS)/6_2_eco.log || { tail -20 $(LOGS)/6_2_eco.log; exit 1; }; \
	done; tail -20 $(LOGS)/6_2_eco.log; exit 1
	@grep -E "^eco" $(LOGS)/6_2_eco.log
	@if [ $(FLOW_DIR)/reports/eco_after_ss.spef -nt $(FLOW_DIR)/reports/eco_before_ss.spef ]; then \
	  $(PYTHON_EXE) flow/spef_opens.py $(FLOW_DIR)/reports/eco_after_ss.spef \
	  || { mv $@ $(FLOW_DIR)/6_2_eco-open.odb; exit 1; }; fi

$(FLOW_DIR)/6_3_fill.odb: $(STAMPS)/fill.sha | $(FLOW_DIR)/6_2_eco.odb
	$(OPENROAD) flow/fill.tcl > $(LOGS)/6_3_fill.log 2>&1 || { tail -20 $(LOGS)/6_3_fill.log; exit 1; }

$(FLOW_DIR)/final/$(DESIGN_NAME).odb: $(STAMPS)/final.sha | $(FLOW_DIR)/6_3_fill.odb
	$(OPENROAD) flow/final.tcl > $(LOGS)/6_4_final.log 2>&1 || { tail -20 $(LOGS)/6_4_final.log; exit 1; }

$(FLOW_DIR)/final/$(DESIGN_NAME).gds: $(STAMPS)/gds.sha | $(FLOW_DIR)/final/$(DESIGN_NAME).odb
	$(PYTHON_EXE) flow/stream.py --top $(DESIGN_NAME) --tech $(STREAM_TECH) \
	    --def $(FLOW_DIR)/final/$(DESIGN_NAME).def --out $@ \
	    --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --macro $(SRAM_MACROS) > $(LOGS)/6_5_gds.log 2>&1 || { tail -20 $(LOGS)/6_5_gds.log; exit 1; }
	@tail -4 $(LOGS)/6_5_gds.log

# LAYOUT PICTURE
.PHONY: flow-layout-picture
flow-layout-picture: $(FLOW_DIR)/final/$(DESIGN_NAME).odb
	$(PYTHON_EXE) scripts/layout_picture.py --odb $< --out $(FLOW_DIR)/final/$(DESIGN_NAME).png
