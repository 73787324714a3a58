# Merced-HN build: technology set-up, synthesis, layout stages and checks

include flow/config.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export BUILD_DIR  := build/$(DESIGN)
export TECH_DIR   := build/tech
export FLOW_DIR   := flow
export LOG_DIR    := $(BUILD_DIR)/logs
export REPORT_DIR := $(BUILD_DIR)/reports
export SDC_FILE   := constraints/func.sdc
export RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
                       | grep . || cat rtl/files.txt)

OPENROAD        := openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)
SIGNOFF_CONFIG  := signoff/merced_hn.toml
PYTHON_EXE      ?= python3

.PHONY: all tech synth floorplan pdn gplace place cts groute droute final gds \
        picture ci ci-place check-floorplan signoff-early model signoff clean FORCE

all: place

tech: $(TECH_DIR)/setup.tcl
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
gplace: $(BUILD_DIR)/3_1_gplace.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
groute: $(BUILD_DIR)/5_groute.odb
droute: $(BUILD_DIR)/6_droute.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# Stage settings
# Each file is rewritten only when the values change, so make restarts from the first stage that reads them.
define settings
	@mkdir -p $(@D)
	@echo '$(strip $(1))' | cmp -s - $@ || echo '$(strip $(1))' > $@
endef

$(BUILD_DIR)/synth.settings: FORCE
	$(call settings,$(TRACKER_DEPTH) $(CLOCK_PERIOD) $(RTL_FILES))

$(BUILD_DIR)/floorplan.settings: FORCE
	$(call settings,$(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(AREA_GROWTH) $(HOLD_CELL) \
	  $(MACRO_COLUMN_TOP) $(MACRO_BACK_GAP) $(MACRO_HALO) $(PORT_STRIP) \
	  $(PIN_WEST_LAYER) $(PIN_EAST_LAYER) $(PIN_NORTH_LAYERS) $(PIN_SOUTH_LAYERS) $(SCAN_CHAINS_CORE) $(SCAN_CHAINS_MEM))

$(BUILD_DIR)/pdn.settings: FORCE
	$(call settings,$(RAIL_WIDTH) $(TM1_WIDTH) $(TM1_PITCH) $(MACRO_M5_WIDTH) $(MACRO_M5_PITCH))

$(BUILD_DIR)/place.settings: FORCE
	$(call settings,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(SCAN_CHAINS_CORE) $(SCAN_CHAINS_MEM) $(HOLD_CELL))

# Technology set-up
$(TECH_DIR)/setup.tcl: flow/tech/generate.py flow/tech/cell_lists.py flow/tech/layer_rc.tsv
	python3 flow/tech/generate.py --out $(TECH_DIR)

# Synthesis
$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script $(TECH_DIR)/setup.tcl $(BUILD_DIR)/synth.settings
	@mkdir -p $(LOG_DIR)
	yosys -q -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log
	@tail -n 4 $(BUILD_DIR)/synth_cells.txt

# Floorplan
$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/scan.py flow/netlist.py \
                              $(BUILD_DIR)/floorplan.settings
	$(OPENROAD) -log $(LOG_DIR)/2_1_netlist.log flow/floorplan.tcl
	ODB_IN=$(BUILD_DIR)/1_0_netlist.odb ODB_OUT=$@ \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/2_2_floorplan.log flow/floorplan.py

# Power grid
$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/1_floorplan.odb flow/pdn.tcl $(BUILD_DIR)/pdn.settings
	ODB_IN=$< ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

# SRAM input hold cells, global placement and scan stitching
# The hold cells go in first, so that the placer counts their area in the pin channels.
$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/2_pdn.odb $(if $(filter 1,$(GPL_TIMING_DRIVEN)),$(SDC_FILE)) flow/load.tcl flow/sram_hold.py flow/gplace.tcl flow/scan.py \
                             flow/netlist.py $(BUILD_DIR)/place.settings
	ODB_IN=$< ODB_OUT=$(BUILD_DIR)/3_0_hold.odb \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_1_sram_hold.log flow/sram_hold.py
	ODB_IN=$(BUILD_DIR)/3_0_hold.odb ODB_OUT=$(BUILD_DIR)/3_0_gplace.odb $(OPENROAD) -log $(LOG_DIR)/4_2_gplace.log flow/gplace.tcl
	ODB_IN=$(BUILD_DIR)/3_0_gplace.odb ODB_OUT=$@ \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_3_scan.log flow/scan.py

# Repair and legal placement
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_gplace.odb $(SDC_FILE) flow/load.tcl flow/place.tcl $(BUILD_DIR)/place.settings
	ODB_IN=$< ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/4_4_place.log flow/place.tcl

# Clock tree
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(SDC_FILE) flow/load.tcl flow/cts.tcl
	ODB_IN=$< ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/5_cts.log flow/cts.tcl

# Routing
$(BUILD_DIR)/5_groute.odb: $(BUILD_DIR)/4_cts.odb $(SDC_FILE) flow/load.tcl flow/groute.tcl
	ODB_IN=$< ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/6_groute.log flow/groute.tcl

$(BUILD_DIR)/6_droute.odb: $(BUILD_DIR)/5_groute.odb $(SDC_FILE) flow/load.tcl flow/droute.tcl
	ODB_IN=$< ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/7_droute.log flow/droute.tcl

# Fill and hand-off views
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/6_droute.odb $(SDC_FILE) flow/load.tcl flow/final.tcl
	ODB_IN=$< $(OPENROAD) -log $(LOG_DIR)/8_final.log flow/final.tcl

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@ 2>&1 | tee $(LOG_DIR)/9_gds.log

# Pictures of the placed and the final layout
picture: $(BUILD_DIR)/place.png $(if $(wildcard $(BUILD_DIR)/final.def),$(BUILD_DIR)/final.png)

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb flow/def.tcl
	ODB_IN=$< DEF_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/3_place_def.log flow/def.tcl

$(BUILD_DIR)/place.png: $(BUILD_DIR)/3_place.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py $< $@ 800 > $(LOG_DIR)/place_picture.log 2>&1

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py $< $@ 800 > $(LOG_DIR)/final_picture.log 2>&1

# Checks on every landing
# They read the globally placed database, so synthesis through the checks takes minutes.
ci-place: $(BUILD_DIR)/3_1_gplace.odb
	ODB_IN=$< CHECK_SDC=constraints/func.sdc $(OPENROAD) -log $(LOG_DIR)/ci_place_func.log flow/ci_check.tcl
	ODB_IN=$< CHECK_SDC=constraints/shift.sdc $(OPENROAD) -log $(LOG_DIR)/ci_place_shift.log flow/ci_check.tcl

check-floorplan: $(BUILD_DIR)/3_1_gplace.odb
	$(OPENROAD_PYTHON) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.py $< --global

signoff-early: $(BUILD_DIR)/3_1_gplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

ci: ci-place check-floorplan signoff-early
	signoff run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants

# Models and sign-off
model:
	bash model/run_models.sh

signoff: $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD_DIR) $(TECH_DIR)

FORCE:
