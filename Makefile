# sdeq build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/config.mk
include model/model.mk

BUILD_DIR  ?= build/$(DESIGN)
THREADS    ?= 8
RECORD     ?= 0
RELEASE    ?= 0
STAMPS      = $(BUILD_DIR)/stamps
LOG_DIR     = $(BUILD_DIR)/logs
REPORT_DIR  = $(BUILD_DIR)/reports

export FLOW_HOME DESIGN FF_TAPS RTL_FILES FLOW_SDC BUILD_DIR THREADS REPORT_DIR
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS MACRO_NAMES
export SYNTH_LIBS SLOW_LIBS FAST_LIBS REPAIR_VT_CELLS DONT_USE SYNTH_DONT_USE
export TIE_HI TIE_LO BUFFER_CELL TAP_CELL CLOCK_PERIOD ABC_SCRIPT ADDER_MAP
export DIE_AREA CORE_AREA CORE_UTILIZATION ASPECT_WIDTH ASPECT_HEIGHT MACRO_CHANNEL
export DESKEW_INSET BANK_COLUMN_GAP MACRO_HALO TAP_DISTANCE PIN_LAYER_HOR PIN_LAYER_VER
export MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER DENSITY_MARGIN SLVT_MAX_PERCENT ASYNC_INPUTS
export SCAN_CLK_CHAINS SCAN_PCLK_CHAINS SCAN_EXCLUDE
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_LEAF_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SRAM_CLOCK_BUFFER MACRO_CLOCK_PINS MACRO_CLOCK_PIN_COUNT HOLD_MARGIN
export CLOCK_GATE_MAX_SINKS CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP CLOCK_GROUP_TOLERANCE
export GRT_ADJUSTMENT FILL_CELLS PHYSICAL_CELLS GDS_ALLOW_EMPTY
export ECO_PARASITICS ECO_SLVT_MAX_PERCENT ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SWAPS ECO_RECOVER_SLACKS \
  ECO_HOLD_FIX_MARGIN ECO_HOLD_SETUP_GUARD

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
LOAD     = flow/scripts/load.tcl flow/scripts/common.tcl
SDC      = $(FLOW_SDC) $(sort $(wildcard constraints/func/*.sdc))
LIBS     = $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
LEFS     = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

SYNTH_NETLIST = $(BUILD_DIR)/1_synth.v
FLOORPLAN_DB  = $(BUILD_DIR)/2_floorplan.odb
PDN_DB        = $(BUILD_DIR)/3_pdn.odb
SCAN_DB       = $(BUILD_DIR)/4_scan.odb
GLOBAL_DB     = $(BUILD_DIR)/5_global_place.odb
PLACED_DB     = $(BUILD_DIR)/6_placed.odb
CTS_DB        = $(BUILD_DIR)/7_cts.odb
GRT_DB        = $(BUILD_DIR)/8_global_route.odb
ROUTE_DB      = $(BUILD_DIR)/9_route.odb
ECO_DB        = $(BUILD_DIR)/9_1_eco.odb
ECO_SWAPS     = $(BUILD_DIR)/9_1_eco.swaps
FINAL_DB      = $(BUILD_DIR)/final.odb
FINAL_GDS     = $(BUILD_DIR)/final.gds

# run a stage script: $(call run,SCRIPT,LOG,INPUT,OUTPUT)
run = mkdir -p $(LOG_DIR) $(REPORT_DIR) && start=$$SECONDS && \
  INPUT=$(3) OUTPUT=$(4) $(OPENROAD) $(1) 2>&1 | tee $(LOG_DIR)/$(2).log && \
  echo "$(2): $$((SECONDS - start)) s" | tee -a $(LOG_DIR)/$(2).log

.PHONY: all synth floorplan pdn scan global_place place cts global_route route eco final gds signoff check_floorplan faults picture ci clean FORCE

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
global_place: $(GLOBAL_DB)
place: $(PLACED_DB)
cts: $(CTS_DB)
global_route: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# Content stamps, rewritten only when what a stage reads changes: its input,
# its scripts, the views and the settings that it uses.
FLOORPLAN_SETTINGS = $(DIE_AREA) $(CORE_AREA) $(ASPECT_WIDTH) $(ASPECT_HEIGHT) \
  $(MACRO_CHANNEL) $(DESKEW_INSET) $(BANK_COLUMN_GAP) $(MACRO_HALO) $(TAP_CELL) $(TAP_DISTANCE) \
  $(PIN_LAYER_HOR) $(PIN_LAYER_VER) $(SCAN_EXCLUDE) $(ASYNC_INPUTS)
COMMON_SETTINGS = $(DONT_USE) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER)

$(STAMPS)/synth.sha: FORCE
	@flow/scripts/stamp.sh $@ $(RTL_FILES) flow/scripts/synth.tcl $(SYNTH_LIBS) $(MACRO_LIBS) \
	  -- $(DESIGN) $(FF_TAPS) $(SYNTH_DONT_USE) $(CLOCK_PERIOD) $(ABC_SCRIPT) $(ADDER_MAP) $(TIE_HI) $(TIE_LO) $(BUFFER_CELL)

$(STAMPS)/floorplan.sha: FORCE | $(SYNTH_NETLIST)
	@flow/scripts/stamp.sh $@ $(SYNTH_NETLIST) flow/scripts/floorplan.tcl $(LOAD) $(SDC) $(LEFS) $(LIBS) \
	  -- $(FLOORPLAN_SETTINGS) $(COMMON_SETTINGS)

$(STAMPS)/pdn.sha: FORCE | $(FLOORPLAN_DB)
	@flow/scripts/stamp.sh $@ $(FLOORPLAN_DB) flow/scripts/pdn.tcl $(LOAD) -- $(MACRO_NAMES) $(MACRO_HALO) $(COMMON_SETTINGS)

$(STAMPS)/scan.sha: FORCE | $(PDN_DB)
	@flow/scripts/stamp.sh $@ $(PDN_DB) flow/scripts/scan_swap.tcl $(LOAD) -- $(SCAN_EXCLUDE) $(COMMON_SETTINGS)

$(STAMPS)/global_place.sha: FORCE | $(SCAN_DB)
	@flow/scripts/stamp.sh $@ $(SCAN_DB) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(LOAD) $(SDC) \
	  -- $(DENSITY_MARGIN) $(REPAIR_VT_CELLS) $(SCAN_CLK_CHAINS) $(SCAN_PCLK_CHAINS) $(BUFFER_CELL) $(ASYNC_INPUTS) $(COMMON_SETTINGS)

$(STAMPS)/place.sha: FORCE | $(GLOBAL_DB)
	@flow/scripts/stamp.sh $@ $(GLOBAL_DB) flow/scripts/detail_place.tcl $(LOAD) $(SDC) \
	  -- $(REPAIR_VT_CELLS) $(SLVT_MAX_PERCENT) $(ASYNC_INPUTS) $(COMMON_SETTINGS)

$(STAMPS)/cts.sha: FORCE | $(PLACED_DB)
	@flow/scripts/stamp.sh $@ $(PLACED_DB) flow/scripts/cts.tcl flow/scripts/clock_balance.tcl $(LOAD) $(SDC) \
	  -- $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_LEAF_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(SRAM_CLOCK_BUFFER) $(MACRO_CLOCK_PINS) $(MACRO_CLOCK_PIN_COUNT) $(HOLD_MARGIN) \
	  $(CLOCK_GATE_MAX_SINKS) $(CLOCK_DELAY_BUFFER) $(CLOCK_DELAY_STEP) $(CLOCK_GROUP_TOLERANCE) \
	  $(ASYNC_INPUTS) $(COMMON_SETTINGS)

$(STAMPS)/global_route.sha: FORCE | $(CTS_DB)
	@flow/scripts/stamp.sh $@ $(CTS_DB) flow/scripts/global_route.tcl $(LOAD) $(SDC) \
	  -- $(GRT_ADJUSTMENT) $(HOLD_MARGIN) $(ASYNC_INPUTS) $(COMMON_SETTINGS)

$(STAMPS)/route.sha: FORCE | $(GRT_DB)
	@flow/scripts/stamp.sh $@ $(GRT_DB) flow/scripts/detail_route.tcl $(LOAD) $(SDC) -- $(COMMON_SETTINGS)

$(STAMPS)/eco.sha: FORCE | $(ROUTE_DB)
	@flow/scripts/stamp.sh $@ $(ROUTE_DB) flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_procs.tcl $(LOAD) $(SDC) \
	  -- $(ECO_PARASITICS) $(ECO_SLVT_MAX_PERCENT) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_RECOVER_SLACKS) \
	  $(ECO_HOLD_FIX_MARGIN) $(ECO_HOLD_SETUP_GUARD) $(SLVT_MAX_PERCENT) $(COMMON_SETTINGS)

$(STAMPS)/final.sha: FORCE | $(ECO_DB)
	@flow/scripts/stamp.sh $@ $(ECO_DB) flow/scripts/final.tcl $(LOAD) $(SDC) \
	  -- $(FILL_CELLS) $(PHYSICAL_CELLS) $(COMMON_SETTINGS)

$(STAMPS)/gds.sha: FORCE | $(FINAL_DB)
	@flow/scripts/stamp.sh $@ $(BUILD_DIR)/final.def flow/scripts/def_split_ends.py $(KLAYOUT_TECH) $(LEFS) $(GDS_FILES) \
	  -- $(GDS_ALLOW_EMPTY)

# stages
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(LOG_DIR) $(REPORT_DIR)
	start=$$SECONDS && NETLIST=$@ TMPDIR=/tmp yosys -c flow/scripts/synth.tcl 2>&1 \
	  | tee $(LOG_DIR)/1_synth.log > /dev/null && \
	  echo "1_synth: $$((SECONDS - start)) s" | tee -a $(LOG_DIR)/1_synth.log
	@grep -A1 "Chip area" $(REPORT_DIR)/synth_stat.txt

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	$(call run,flow/scripts/floorplan.tcl,2_floorplan,$(SYNTH_NETLIST),$@)

$(PDN_DB): $(STAMPS)/pdn.sha
	$(call run,flow/scripts/pdn.tcl,3_pdn,$(FLOORPLAN_DB),$@)

$(SCAN_DB): $(STAMPS)/scan.sha
	$(call run,flow/scripts/scan_swap.tcl,4_scan,$(PDN_DB),$@)

$(GLOBAL_DB): $(STAMPS)/global_place.sha
	$(call run,flow/scripts/global_place.tcl,5_global_place,$(SCAN_DB),$@)

$(PLACED_DB): $(STAMPS)/place.sha
	$(call run,flow/scripts/detail_place.tcl,6_placed,$(GLOBAL_DB),$@)

$(CTS_DB): $(STAMPS)/cts.sha
	$(call run,flow/scripts/cts.tcl,7_cts,$(PLACED_DB),$@)

$(GRT_DB): $(STAMPS)/global_route.sha
	$(call run,flow/scripts/global_route.tcl,8_global_route,$(CTS_DB),$@)

$(ROUTE_DB): $(STAMPS)/route.sha
	$(call run,flow/scripts/detail_route.tcl,9_route,$(GRT_DB),$@)

# The swaps are chosen on extracted wires, then made on the routed database
# in a session of their own, since extraction drops the router's patches.
$(ECO_DB): $(STAMPS)/eco.sha
	$(call run,flow/scripts/eco.tcl,9_1_eco,$(ROUTE_DB),$(ECO_SWAPS))
	$(call run,flow/scripts/eco_apply.tcl,9_2_eco_apply,$(ROUTE_DB),$@)

$(FINAL_DB): $(STAMPS)/final.sha
	$(call run,flow/scripts/final.tcl,10_final,$(ECO_DB),$@)

# Stream the GDS with the platform's layer map, from a technology file whose
# LEF paths count from the DEF's folder. The wire ends that KLayout would join
# to the rest of their wire are first written as wires of their own, and the
# stream fails if it still joins any, since a joined end loses metal.
$(FINAL_GDS): $(STAMPS)/gds.sha
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(LEFS) --reference-dir $(BUILD_DIR)
	python3 flow/scripts/def_split_ends.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final_stream.def
	start=$$SECONDS && GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD_DIR)/final_stream.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/11_gds.log && \
	  echo "11_gds: $$((SECONDS - start)) s" | tee -a $(LOG_DIR)/11_gds.log
	@if grep -q "Joining path" $(LOG_DIR)/11_gds.log; then \
	  echo "gds: KLayout joined wire ends, which loses metal (see $(LOG_DIR)/11_gds.log)"; \
	  rm -f $@; exit 1; fi

# Floorplan and scan targets, by default on the globally placed database,
# which is as far as CI goes; CHECK_DB=$(PLACED_DB) checks the legalized one.
CHECK_DB ?= $(GLOBAL_DB)

check_floorplan: $(CHECK_DB)
	SCAN_DB=$(SCAN_DB) PLACED_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

# the stage checks and the floorplan check must each stop a bad input
faults: $(CHECK_DB)
	SYNTH_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_DB=$(FLOORPLAN_DB) PDN_DB=$(PDN_DB) \
	  SCAN_DB=$(SCAN_DB) PLACED_DB=$(CHECK_DB) scripts/faults.sh

# a picture of the layout from the database that CHECK_DB names
PICTURE_LEFS = $(shell echo $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) | tr ' ' ',')

picture: $(CHECK_DB)
	INPUT=$(CHECK_DB) OUTPUT=$(BUILD_DIR)/picture.def $(OPENROAD) scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD_DIR)/picture.def \
	  -rd lefs=$(PICTURE_LEFS) -rd png=$(REPORT_DIR)/layout.png

# Netlist and estimated parasitics of a stage database, for its power:
# make build/sdeq/8_global_route.est.spef, then scripts/power/power.mk with
# NETLIST=build/sdeq/8_global_route.est.v and SPEF set to the file.
$(BUILD_DIR)/%.est.spef: $(BUILD_DIR)/%.odb scripts/power/estimate.tcl
	$(call run,scripts/power/estimate.tcl,$*_estimate,$<,$@)

# the CI steps, which .ci/run calls
ci:
	scripts/ci.sh

# the ECO of release 1.2 on release 1.1's final database
include eco/eco.mk

# Build release 1.1 to GDS and the ECO on it, then run sign-off and the
# project's own checks on the ECO's database.
signoff: $(FINAL_GDS) $(ECO_GDS)
	BUILD_DIR=$(ECO_BUILD) CONFIG=signoff/sdeq_eco.toml SCAN_DIR=$(ECO_BUILD)/scan \
	  FIGURES_DIR=$(ECO_BUILD)/figures POWER_DIR=$(ECO_BUILD)/power \
	  RECORD=$(RECORD) RELEASE=$(RELEASE) scripts/signoff.sh

# sign-off of release 1.1 alone, on its own build
signoff-release-1.1: $(FINAL_GDS)
	BUILD_DIR=$(BUILD_DIR) RECORD=$(RECORD) RELEASE=$(RELEASE) scripts/signoff.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# show a setting: make print-SLOW_LIBS
print-%:
	@echo '$($*)'

# the project's checks on the final netlist and database
include scripts/scan/scan.mk
include scripts/figures/figures.mk
include scripts/handoff/handoff.mk
