.PHONY: flow-groute flow-route flow-eco flow-eco2 flow-eco-shift flow-fill flow-final flow-gds

# ECO ROUNDS
# The first round starts from the routed database, the second (ECO_ROUNDS = 2) from the first's
# database and the first's own extraction. The shift round (ECO_SHIFT_ROUND = 1) starts from the last
# functional round's database and extraction. Fill takes the last round's database.
ECO_FUNC_LAST := $(if $(filter 2,$(ECO_ROUNDS)),eco2,eco)
ECO_LAST := $(if $(filter 1,$(ECO_SHIFT_ROUND)),eco_shift,$(ECO_FUNC_LAST))
export ECO_LAST
flow-groute: $(FLOW_DIR)/6_1_groute.odb
flow-route: $(FLOW_DIR)/6_2_route.odb
flow-eco: $(FLOW_DIR)/6_2_eco.odb
flow-eco2: $(FLOW_DIR)/6_2_eco2.odb
flow-eco-shift: $(FLOW_DIR)/6_2_eco_shift.odb
flow-fill: $(FLOW_DIR)/6_3_fill.odb
flow-final: $(FLOW_DIR)/final/$(DESIGN_NAME).odb
flow-gds: $(FLOW_DIR)/final/$(DESIGN_NAME).gds

# STAMPS
STREAM_LEFS := $(TECH_LEF) $(SC_LEF) $(foreach m,$(SRAM_MACROS),$(FLOW_DIR)/views/$(m).lef)
STREAM_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
STREAM_TECH := $(PLATFORM_DIR)/sky130hd.lyt
$(eval $(call stamp,groute,flow/route_global.tcl $(SDC_FILE),MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS GRT_ALLOW_CONGESTION REPAIR_MAX_FANOUT LATE_REPAIR_TNS GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_REPAIR_ITERATIONS DIODE_CELL,cts))
$(eval $(call stamp,route,flow/route_detail.tcl,GRT_ALLOW_CONGESTION DRT_END_ITERATION DIODE_CELL ROUTE_THREADS,groute))
$(eval $(call stamp,eco,flow/route_extract.tcl flow/route_eco.tcl flow/eco_fixes.tcl flow/spef_opens.py $(SDC_FILE),REPAIR_MAX_FANOUT LATE_REPAIR_TNS GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_REPAIR_ITERATIONS DIODE_CELL ECO_REPAIR ECO_DRIVE_BUFFER ECO_ANTENNA_BUFFER ECO_ANTENNA_ROUND ECO_MAX_WIRE_LENGTH ECO_DETOUR_DIRECT ECO_DETOUR_RATIO ECO_DETOUR_EXCESS ECO_CLOCK_SLEW_SS ECO_CLOCK_SPLIT ECO_RECOVERY_MARGIN ROUTE_THREADS,route))
$(eval $(call stamp,eco2,flow/route_eco.tcl flow/eco_fixes.tcl flow/spef_opens.py $(SDC_FILE),REPAIR_MAX_FANOUT LATE_REPAIR_TNS GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_REPAIR_ITERATIONS DIODE_CELL ECO_REPAIR ECO_DRIVE_BUFFER ECO_ANTENNA_BUFFER ECO_ANTENNA_ROUND ECO_MAX_WIRE_LENGTH ECO_DETOUR_DIRECT ECO_DETOUR_RATIO ECO_DETOUR_EXCESS ECO_CLOCK_SLEW_SS ECO_CLOCK_SPLIT ECO_RECOVERY_MARGIN ROUTE_THREADS,eco))
$(eval $(call stamp,eco_shift,flow/route_eco.tcl flow/eco_fixes.tcl flow/spef_opens.py $(SDC_FILE),DIODE_CELL ECO_REPAIR ECO_ANTENNA_ROUND ECO_SHIFT_HOLD_MARGIN ROUTE_THREADS,$(ECO_FUNC_LAST)))
$(eval $(call stamp,fill,flow/fill.tcl,FILL_CELLS,$(ECO_LAST)))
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
# (flow/spef_opens.py): the route stage's before the first round starts, and each round's own after
# it, whose database is renamed 6_2_NAME-open.odb if it has such a net. A round that stops with
# DRT-1231 is started again with the named pins' nets added (up to three attempts).
# eco_round: 1 the round's name, 2 its input database, 3 the name of that database's extraction,
# 4 the mode whose SDC the round reads (func or shift).
define eco_round
	@rm -f $(FLOW_DIR)/reports/$(1)_access_nets.txt
	@for attempt in 1 2 3; do \
	  echo "$(ROUTE_OPENROAD) flow/route_eco.tcl ($(1), attempt $$attempt)"; \
	  if ECO_NAME=$(1) ECO_INPUT=$(2) ECO_SPEF=$(3) ECO_MODE=$(4) $(ROUTE_OPENROAD) flow/route_eco.tcl > $(LOGS)/6_2_$(1).log 2>&1; then exit 0; fi; \
	  cp $(LOGS)/6_2_$(1).log $(LOGS)/6_2_$(1)_attempt$$attempt.log; \
	  grep -q "DRT-1231 on" $(LOGS)/6_2_$(1).log || { tail -20 $(LOGS)/6_2_$(1).log; exit 1; }; \
	done; tail -20 $(LOGS)/6_2_$(1).log; exit 1
	@grep -E "^eco" $(LOGS)/6_2_$(1).log
	@if [ $(FLOW_DIR)/reports/$(1)_after_ss.spef -nt $(FLOW_DIR)/reports/$(3)_ss.spef ]; then \
	  $(PYTHON_EXE) flow/spef_opens.py $(FLOW_DIR)/reports/$(1)_after_ss.spef \
	  || { mv $@ $(FLOW_DIR)/6_2_$(1)-open.odb; exit 1; }; fi
endef

$(FLOW_DIR)/6_2_eco.odb: $(STAMPS)/eco.sha | $(FLOW_DIR)/6_2_route.odb
	$(OPENROAD) flow/route_extract.tcl > $(LOGS)/6_2_extract.log 2>&1 || { tail -20 $(LOGS)/6_2_extract.log; exit 1; }
	$(PYTHON_EXE) flow/spef_opens.py $(FLOW_DIR)/reports/eco_before_ss.spef
	$(call eco_round,eco,6_2_route.odb,eco_before,func)

$(FLOW_DIR)/6_2_eco2.odb: $(STAMPS)/eco2.sha | $(FLOW_DIR)/6_2_eco.odb
	$(call eco_round,eco2,6_2_eco.odb,eco_after,func)

$(FLOW_DIR)/6_2_eco_shift.odb: $(STAMPS)/eco_shift.sha | $(FLOW_DIR)/6_2_$(ECO_FUNC_LAST).odb
	$(call eco_round,eco_shift,6_2_$(ECO_FUNC_LAST).odb,$(ECO_FUNC_LAST)_after,shift)

$(FLOW_DIR)/6_3_fill.odb: $(STAMPS)/fill.sha | $(FLOW_DIR)/6_2_$(ECO_LAST).odb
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
