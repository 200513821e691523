# Baselard-PCP build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PROJECT_ROOT := $(abspath .)
BUILD := $(PROJECT_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES := 7
ROUTE_CORES := 14
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
OPENROAD_ROUTE := openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit

export PROJECT_ROOT BUILD PDK_ROOT FLOW_HOME NUM_CORES

# SRAM views
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF := $(BUILD)/sram/$(SRAM).lef
SRAM_LIB := $(BUILD)/sram/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB_FAST := $(BUILD)/sram/$(SRAM)_TT_1p8V_25C_fast.lib
export SRAM_LEF SRAM_LIB SRAM_LIB_FAST

# Stage inputs
SYNTH_INPUTS := $(RTL_FILES) flow/config.mk constraints/baselard_pcp_func.sdc
SETUP_INPUTS := flow/scripts/setup.tcl flow/scripts/layer_rc.tcl constraints/baselard_pcp_func.sdc
FLOORPLAN_INPUTS := flow/scripts/floorplan.tcl flow/pin_order.csv $(SETUP_INPUTS)
SCAN_INPUTS := flow/scripts/scan.tcl $(SETUP_INPUTS)
PDN_INPUTS := flow/scripts/pdn.tcl $(SETUP_INPUTS)
PLACE_INPUTS := flow/scripts/place.tcl flow/scripts/stitch.tcl flow/scripts/regions.tcl $(SETUP_INPUTS) $(BUILD)/settings/place_repair
REPORT_INPUTS := flow/scripts/report.tcl $(SETUP_INPUTS)
CTS_INPUTS := flow/scripts/cts.tcl flow/scripts/cts_shift.tcl flow/scripts/regions.tcl constraints/baselard_pcp_shift.sdc flow/scripts/layer_rc.tcl $(SETUP_INPUTS)
GRT_INPUTS := flow/scripts/global_route.tcl $(SETUP_INPUTS)
ROUTE_INPUTS := flow/scripts/route.tcl $(SETUP_INPUTS)
REPAIR_INPUTS := flow/scripts/repair_route.tcl $(SETUP_INPUTS)
ECO_INPUTS := flow/scripts/eco_load.tcl flow/scripts/eco_record.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_wires.tcl \
	flow/scripts/eco_route.tcl flow/scripts/spef_drop_nets.py signoff/baselard_pcp.toml \
	constraints/baselard_pcp_func.sdc constraints/baselard_pcp_func_scan.sdc constraints/baselard_pcp_shift.sdc
GDS_INPUTS := flow/scripts/gds.py
VIEWS_INPUTS := flow/scripts/views.tcl constraints/baselard_pcp_func.sdc constraints/baselard_pcp_func_scan.sdc constraints/baselard_pcp_shift.sdc flow/pin_order.csv
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

.PHONY: FORCE all synth floorplan scan pdn place report picture check-floorplan early bench ci clean-flow \
	cts grt route repair eco gds routed-picture views check-scan check-clocks check-reset check-model checks signoff

all: report check-floorplan

# Run one stage when its inputs changed
# A stage's stamp holds a hash of its input files and of the stage stamp before it, so a stage runs
# again only when its own inputs or an earlier stage's content changed, whatever the file dates say.
# $(1) stage, $(2) stamp before, $(3) inputs, $(4) output, $(5) command
define stage
	@mkdir -p $(BUILD)/stamps $(BUILD)/logs
	@hash=$$( { cat $(2) /dev/null; for f in $(3); do echo "$${f#$(PROJECT_ROOT)/}"; cat "$$f"; done; } | sha256sum | cut -c1-32 ); \
	if [ -f $(4) ] && [ "$$(cat $(BUILD)/stamps/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, keeping $(notdir $(4))"; \
	else \
	  rm -f $(BUILD)/stamps/$(1); \
	  echo "$(1): running, log in build/flow/logs/$(1).log"; \
	  start=$$(date +%s); \
	  ( $(5) ) 2>&1 | tee $(BUILD)/logs/$(1).log | grep -E '^(\[stage\]|Error|ERROR|\[ERROR)' ; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ] || [ ! -f $(4) ]; then echo "$(1): failed, see build/flow/logs/$(1).log"; tail -15 $(BUILD)/logs/$(1).log; exit 1; fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(BUILD)/stamps/$(1); \
	fi
endef

# Synthesis through ORFS
# The SRAM copies are remade on every synthesis run, since the flow reads them by path. The fast
# corner gets a second copy under its own library name, as one session can't load a library twice.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs FLOW_VARIANT=base PROJECT_ROOT=$(PROJECT_ROOT) BUILD_ROOT=$(BUILD) \
	VERILOG_FILES="$(abspath $(RTL_FILES))"
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/baselard_pcp/base

synth:
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL under rtl/"; exit 1; }
	$(call stage,synth,,$(SYNTH_INPUTS),$(BUILD)/1_synth.odb,\
	  mkdir -p $(BUILD)/sram && \
	  sed -e '/max_transition *: *0\.04 *;/d' $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib > $(SRAM_LIB) && \
	  sed -e 's/^library *(\(.*\))/library (\1_fast)/' $(SRAM_LIB) > $(SRAM_LIB_FAST) && \
	  sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $(SRAM_KIT)/lef/$(SRAM).lef > $(SRAM_LEF) && \
	  echo "[stage] synthesis of $(words $(RTL_FILES)) files" && \
	  $(ORFS) clean_synth && $(ORFS) synth && \
	  cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
	  grep -E '^ +[0-9]+ +[0-9.E+-]* *cells$$|Chip area' $(BUILD)/orfs/reports/sky130hd/baselard_pcp/base/synth_stat.txt | tail -2 | sed 's/^/[stage] /')

# Own OpenROAD stages
floorplan: synth
	$(call stage,floorplan,$(BUILD)/stamps/synth,$(FLOORPLAN_INPUTS),$(BUILD)/2_1_floorplan.odb,\
	  $(OPENROAD) flow/scripts/floorplan.tcl)

scan: floorplan
	$(call stage,scan,$(BUILD)/stamps/floorplan,$(SCAN_INPUTS),$(BUILD)/2_2_scan.odb,\
	  $(OPENROAD) flow/scripts/scan.tcl)

pdn: scan
	$(call stage,pdn,$(BUILD)/stamps/scan,$(PDN_INPUTS),$(BUILD)/2_3_pdn.odb,\
	  $(OPENROAD) flow/scripts/pdn.tcl)

# Placement repairs
# CI places with PLACE_REPAIR=0. The setting is a stage input, so the two placements never share a stamp.
PLACE_REPAIR ?= 1
export PLACE_REPAIR

$(BUILD)/settings/place_repair: FORCE
	@mkdir -p $(dir $@)
	@echo $(PLACE_REPAIR) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

FORCE:

place: pdn $(BUILD)/settings/place_repair
	$(call stage,place,$(BUILD)/stamps/pdn,$(PLACE_INPUTS),$(BUILD)/3_place.odb,\
	  $(OPENROAD) flow/scripts/place.tcl)

report: place
	$(call stage,report,$(BUILD)/stamps/place,$(REPORT_INPUTS),$(BUILD)/reports/timing.rpt,\
	  $(OPENROAD) flow/scripts/report.tcl)

# Layout picture of the placement
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
PICTURE_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef,$(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef,$(SRAM_LEF)

picture: report
	klayout -zz -rd def_path=$(BUILD)/3_place.def -rd lef_paths=$(PICTURE_LEFS) \
	  -rd out_path=runs/placed.png -r scripts/layout_picture.py

routed-picture: eco
	klayout -zz -rd def_path=$(BUILD)/7_eco.def -rd lef_paths=$(PICTURE_LEFS) \
	  -rd out_path=runs/routed.png -r scripts/layout_picture.py

# Clock trees, routing and GDS
cts: place
	$(call stage,cts,$(BUILD)/stamps/place,$(CTS_INPUTS),$(BUILD)/4_cts.odb,\
	  $(OPENROAD) flow/scripts/cts.tcl && $(OPENROAD) flow/scripts/cts_shift.tcl)

grt: cts
	$(call stage,grt,$(BUILD)/stamps/cts,$(GRT_INPUTS),$(BUILD)/5_1_grt.odb,\
	  $(OPENROAD) flow/scripts/global_route.tcl)

route: grt
	$(call stage,route,$(BUILD)/stamps/grt,$(ROUTE_INPUTS),$(BUILD)/6_final.odb,\
	  $(OPENROAD_ROUTE) flow/scripts/route.tcl)

# Routing repair from the first pass
repair: route
	$(call stage,repair,$(BUILD)/stamps/route,$(REPAIR_INPUTS),$(BUILD)/6_2_route.odb,\
	  $(OPENROAD_ROUTE) flow/scripts/repair_route.tcl)

# GDS of the final design
gds: eco
	$(call stage,gds,$(BUILD)/stamps/eco,$(GDS_INPUTS),$(BUILD)/7_eco.gds,\
	  klayout -zz -rd design=baselard_pcp -rd def_file=$(BUILD)/7_eco.def \
	    -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	    -rd lef_files="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	    -rd gds_files="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAM_KIT)/gds/$(SRAM).gds" \
	    -rd out_file=$(BUILD)/7_eco.gds -r flow/scripts/gds.py)

# Timing ECO on the routed design
# Sign-off extracts the routed layout first, and each repair step reads its parasitics. The steps
# are sessions of their own (flow/scripts/eco_repair.tcl), and the last one routes what changed.
# It writes 7_eco.odb and 7_eco.def, which the GDS, the views, the clock check and sign-off take.
eco: repair
	$(call stage,eco,$(BUILD)/stamps/repair,$(ECO_INPUTS),$(BUILD)/7_eco.odb,\
	  echo "[stage] sign-off extraction of 6_2_route" && \
	  signoff run signoff/baselard_pcp.toml --only parasitics -D stage=6_2_route -j $(NUM_CORES) --out $(BUILD)/eco/signoff && \
	  for step in clock_tt func_ss func_ff shift; do ECO_STEP=$$step $(OPENROAD) flow/scripts/eco_repair.tcl || exit 1; done && \
	  ROUTE_CORES=$(ROUTE_CORES) $(OPENROAD_ROUTE) flow/scripts/eco_route.tcl)

# Hand-off views
# Each corner's timing model is written in a session of its own.
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

views: eco
	$(call stage,views,$(BUILD)/stamps/eco,$(VIEWS_INPUTS),$(BUILD)/views/baselard_pcp.lef,\
	  for corner in $(VIEW_CORNERS); do VIEW_DB=7_eco VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl || exit 1; done)

# Scan shift simulation of the hand-off netlist
# The views stage writes that netlist from 7_eco.odb, with every buffer and delay cell that the
# tree stage, the shift-mode hold repair and the ECO put on the chain links.
check-scan: views
	scripts/scan_check $(BUILD)/views/baselard_pcp.v

check-clocks: views
	CLOCK_CHECK_DB=$(BUILD)/7_eco.odb CLOCK_CHECK_SPEF_DIR=$(BUILD)/views $(OPENROAD) scripts/clock_check.tcl

check-reset: synth
	scripts/reset_check

# Timing model against the block
# Each corner's Liberty model is timed at a one-instance top and compared port by port with the
# routed netlist and that corner's parasitics.
check-model: views
	scripts/model_check

# Floorplan targets
check-floorplan: place
	$(OPENROAD) scripts/floorplan_check.tcl

# Sign-off before routing
early: place
	signoff run signoff/baselard_pcp.toml --early build/flow/3_place.odb

bench:
	signoff run signoff/baselard_pcp.toml --only lock,design,bench,mutants,coverage

ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory PLACE_REPAIR=0 place check-floorplan early
	$(MAKE) --no-print-directory check-reset

# Full sign-off from a clean checkout
# The project's own checks run first, and each one's failure is reported without stopping the
# others, so that one run gives every figure. The run writes its figures to runs/signoff.csv
# (--record), which is committed from the closing run; git diff shows how far a later run moved.
checks: check-floorplan check-scan check-clocks check-reset check-model

signoff: gds views
	@status=0; for check in check-floorplan check-scan check-clocks check-reset check-model; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; done; \
	signoff run signoff/baselard_pcp.toml --record || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)
