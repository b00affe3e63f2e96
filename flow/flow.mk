include flow/config.mk

FLOW_DIR ?= build/flow
FLOW_SOURCE := flow
NUM_THREADS ?= 8
CHANNELS ?= 12
export FLOW_DIR FLOW_SOURCE NUM_THREADS CHANNELS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
YOSYS := yosys
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

.PHONY: flow flow-synth flow-floorplan flow-pdn flow-global flow-place flow-repair flow-cts flow-report \
        flow-ci flow-early flow-checks flow-check-cases flow-picture flow-outline FORCE
all: flow
ci: flow-ci

flow: flow-report
flow-synth: $(FLOW_DIR)/synth/lmux.v
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-pdn: $(FLOW_DIR)/3_pdn.odb
flow-global: $(FLOW_DIR)/4_1_global.odb
flow-place: $(FLOW_DIR)/4_place.odb
flow-repair: $(FLOW_DIR)/4_3_repair.odb
flow-cts: $(FLOW_DIR)/5_cts.odb
flow-report: $(FLOW_DIR)/reports/4_3_repair/func/figures.txt $(FLOW_DIR)/reports/4_3_repair/shift/figures.txt

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds a hash of
# its scripts, settings and sources and of the stamp before it, and is rewritten only when that changes.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; $(if $(4),cat $(STAMPS)/$(4).sha;) } \
	    | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) changed"; fi
$(if $(4),$(STAMPS)/$(1).sha: $(STAMPS)/$(4).sha)
endef

STAGE_VARS := DESIGN_NAME CHANNELS TECH_LEF SC_LEF SLOW_LIB FAST_LIB SRAM_MACROS DONT_USE_CELLS TIE_CELL
$(eval $(call stamp,views,flow/views.tcl $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(m).lef),SRAM_DIR SRAM_MACROS))
$(eval $(call stamp,synth,flow/synth.tcl flow/abc.script $(RTL_FILES),$(STAGE_VARS) CLOCK_PERIOD_PS SYNTH_KEEP_HIERARCHY,views))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/load.tcl,CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_CHANNEL MACRO_HALO MACRO_TOP_OFFSET TAP_CELL,synth))
$(eval $(call stamp,pdn,flow/pdn.tcl,STRAP_WIDTH MET4_PITCH MET5_PITCH,floorplan))
$(eval $(call stamp,global,flow/place_global.tcl flow/gate_rows.tcl flow/read_registers.tcl flow/lane_registers.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/rc.tcl $(SDC_FILE),PLACE_DENSITY GPL_ARGS CELL_PAD_SITES MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_MAX_CHAIN,pdn))
$(eval $(call stamp,place,flow/place_detail.tcl flow/fanout_tree.tcl flow/padding.tcl,REPAIR_MAX_FANOUT,global))
$(eval $(call stamp,repair,flow/place_repair.tcl,REPAIR_MAX_FANOUT LATE_REPAIR_MARGIN LATE_REPAIR_TNS LATE_REPAIR_ITERATIONS,place))
$(eval $(call stamp,cts,flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl $(SDC_FILE),CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_HOLD_MARGIN REPAIR_MAX_FANOUT LATE_REPAIR_MARGIN LATE_REPAIR_TNS LATE_REPAIR_ITERATIONS,repair))
$(eval $(call stamp,report_global,flow/report.tcl,,global))
$(eval $(call stamp,report_place,flow/report.tcl,,place))
$(eval $(call stamp,report_repair,flow/report.tcl,,repair))

# OUTLINE
# Core size for the starting utilization, from the synthesized netlist.
flow-outline: $(FLOW_DIR)/synth/lmux.v
	python3 scripts/outline.py | tee $(FLOW_DIR)/reports/outline.txt

# VIEWS
$(FLOW_DIR)/views/limited_pins.txt: $(STAMPS)/views.sha
	tclsh flow/views.tcl $(SRAM_DIR) $(FLOW_DIR)/views

# STAGES
$(FLOW_DIR)/synth/lmux.v: $(STAMPS)/synth.sha | $(FLOW_DIR)/views/limited_pins.txt
	@mkdir -p $(LOGS) $(FLOW_DIR)/synth $(FLOW_DIR)/reports
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +$(DESIGN_NAME)$$" $(FLOW_DIR)/reports/synth_stat.txt

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(FLOW_DIR)/synth/lmux.v
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha | $(FLOW_DIR)/2_floorplan.odb
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }

$(FLOW_DIR)/4_1_global.odb: $(STAMPS)/global.sha | $(FLOW_DIR)/3_pdn.odb
	$(OPENROAD) flow/place_global.tcl > $(LOGS)/4_1_global.log 2>&1 || { tail -20 $(LOGS)/4_1_global.log; exit 1; }
	@scripts/sdc_matches.sh $(LOGS)/4_1_global.log

$(FLOW_DIR)/4_place.odb: $(STAMPS)/place.sha | $(FLOW_DIR)/4_1_global.odb
	$(OPENROAD) flow/place_detail.tcl > $(LOGS)/4_2_place.log 2>&1 || { tail -20 $(LOGS)/4_2_place.log; exit 1; }

$(FLOW_DIR)/4_3_repair.odb: $(STAMPS)/repair.sha | $(FLOW_DIR)/4_place.odb
	$(OPENROAD) flow/place_repair.tcl > $(LOGS)/4_3_repair.log 2>&1 || { tail -20 $(LOGS)/4_3_repair.log; exit 1; }

$(FLOW_DIR)/5_cts.odb: $(STAMPS)/cts.sha | $(FLOW_DIR)/4_3_repair.odb
	$(OPENROAD) flow/cts.tcl > $(LOGS)/5_cts.log 2>&1 || { tail -20 $(LOGS)/5_cts.log; exit 1; }

# TIMING REPORTS
# One session for each mode, with ss for setup and ff for hold.
define report
$(FLOW_DIR)/reports/$(1)/$(2)/figures.txt: $(STAMPS)/report_$(3).sha | $(FLOW_DIR)/$(1).odb
	@mkdir -p $(FLOW_DIR)/reports/$(1)/$(2)
	SIGNOFF_MODE=$(2) REPORT_STAGE=$(1) $(OPENROAD) flow/report.tcl > $(LOGS)/report_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(LOGS)/report_$(1)_$(2).log; exit 1; }
	@scripts/sdc_matches.sh $(LOGS)/report_$(1)_$(2).log
endef
$(eval $(call report,4_1_global,func,global))
$(eval $(call report,4_1_global,shift,global))
$(eval $(call report,4_place,func,place))
$(eval $(call report,4_place,shift,place))
$(eval $(call report,4_3_repair,func,repair))
$(eval $(call report,4_3_repair,shift,repair))

# CI
# Global placement only, so that the whole check fits the CI budget. The reports, the early sign-off and
# the floorplan check read the same placed database and can run side by side (make -j).
flow-ci: $(FLOW_DIR)/reports/4_1_global/func/figures.txt $(FLOW_DIR)/reports/4_1_global/shift/figures.txt \
         flow-early flow-checks

flow-early: $(FLOW_DIR)/4_1_global.odb
	signoff run signoff/lmux.toml --early $(FLOW_DIR)/4_1_global.odb -j $(NUM_THREADS) --out build/signoff-early

flow-checks: $(FLOW_DIR)/4_1_global.odb
	CHECK_DB=$(FLOW_DIR)/4_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
	    || { cat $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(check|CHECK)" $(LOGS)/check_floorplan.log

# Each check must fail on its bad input.
flow-check-cases: $(FLOW_DIR)/4_1_global.odb
	scripts/check_cases.sh

# PICTURE
flow-picture: $(FLOW_DIR)/4_3_repair.odb
	scripts/picture.sh $(FLOW_DIR)/4_3_repair.odb runs/lmux_placed.png

-include flow/route.mk
