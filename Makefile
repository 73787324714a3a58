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

.PHONY: all tech synth floorplan pdn gplace place cts groute droute eco final gds congestion-probe \
        fix fix2 reroute picture ci ci-place check-floorplan signoff-early model formal signoff signoff-run \
        scan-shift fourstate utilization extract clock-tree topmetal2 rc-correlation stage-margins pin-table reports views clean FORCE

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
eco: $(BUILD_DIR)/6_eco.odb
fix: $(BUILD_DIR)/6_fix.odb
fix2: $(BUILD_DIR)/6_fix2.odb
reroute: $(BUILD_DIR)/6_reroute.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# Stage inputs
# Each stage reads a stamp that holds its settings and the checksums of its scripts. A stamp is rewritten
# only when that content changes, so a stage is redone for a changed input and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TECH_DIR)/tech.inputs: FORCE
	$(call stamp,flow/tech/generate.py flow/tech/cell_lists.py flow/tech/layer_rc.tsv)

# Every stage reads the technology set-up, so synthesis counts its stamp and later stages follow.
$(BUILD_DIR)/synth.inputs: FORCE | $(TECH_DIR)/setup.tcl
	$(call stamp,$(TECH_DIR)/tech.inputs $(RTL_FILES) flow/synth.tcl flow/register_names.py flow/abc.script,$(TRACKER_DEPTH) $(CLOCK_PERIOD))

$(BUILD_DIR)/floorplan.inputs: FORCE
	$(call stamp,flow/floorplan.tcl flow/floorplan.py flow/pins.py flow/scan.py flow/channels.py flow/netlist.py,\
	  $(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(AREA_GROWTH) $(FROZEN_CORE) $(HOLD_CELL) \
	  $(MACRO_COLUMN_TOP) $(MACRO_COLUMN_SIDE) $(CONTEXT_PAIR) $(CONTEXT_CHANNEL) $(MACRO_BACK_GAP) $(MACRO_HALO) $(PORT_STRIP) $(COLUMN_SIDE_STRIP) \
	  $(PIN_WEST_LAYERS) $(PORT_PIN_SPAN) $(PIN_EAST_LAYER) $(PIN_NORTH_LAYERS) $(PIN_SOUTH_LAYERS) $(SCAN_CHAINS_CORE) $(SCAN_CHAINS_MEM))

$(BUILD_DIR)/pdn.inputs: FORCE
	$(call stamp,flow/pdn.tcl,$(RAIL_WIDTH) $(TM1_WIDTH) $(TM1_PITCH) $(MACRO_M5_WIDTH) $(MACRO_M5_PITCH))

$(BUILD_DIR)/gplace.inputs: FORCE
	$(call stamp,flow/load.tcl flow/sram_hold.py flow/channel_groups.py flow/channels.py flow/gplace.tcl \
	  flow/scan.py flow/netlist.py $(if $(filter 1,$(GPL_TIMING_DRIVEN)),$(SDC_FILE)),\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(SCAN_CHAINS_CORE) \
	  $(SCAN_CHAINS_MEM) $(HOLD_CELL) $(CHANNEL_DEPTH) $(CONTEXT_CHANNEL_DEPTH) $(CHANNEL_MARGIN) \
	  $(GATE_CLONE_SPAN) $(GATE_CLONE_MIN_SINKS) $(GATE_CLONE_BY_CHANNEL) $(MOUTH_HEIGHT) $(MOUTH_REACH) $(MOUTH_DENSITY))

$(BUILD_DIR)/place.inputs: FORCE
	$(call stamp,flow/load.tcl flow/place.tcl flow/channel_groups.py flow/channels.py flow/gate_clones.py flow/reset_trees.py $(SDC_FILE),\
	  $(CHANNEL_DEPTH) $(CONTEXT_CHANNEL_DEPTH) $(CHANNEL_MARGIN) $(GATE_CLONE_SPAN) $(GATE_CLONE_MIN_SINKS) $(GATE_CLONE_BY_CHANNEL) $(CHANNEL_PASS_CLEAR) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(PLACE_MAX_SLEW) $(PLACE_REPAIR_ENDPOINTS) $(PLACE_REPAIR_PASSES) \
	  $(PLACE_CHAIN_LIMIT) $(RESET_TREE_FANOUT) $(RESET_TREE_BUFFER) $(RESET_TREE_LEAF_BUFFER) $(RESET_TREE_LEAF_SPAN))

$(BUILD_DIR)/cts.inputs: FORCE
	$(call stamp,flow/load.tcl flow/cts.tcl $(SDC_FILE),\
	  $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUFFER_DISTANCE) $(CTS_REPAIR_ENDPOINTS) $(CHANNEL_PASS_CLEAR) \
	  $(CTS_REPAIR_PASSES) $(HOLD_MARGIN) $(HOLD_CELL_REACH) $(CTS_SRAM_ON_LEAVES) $(CTS_LOCAL_GATED_TREES) $(CTS_REBALANCE))

$(BUILD_DIR)/groute.inputs: FORCE
	$(call stamp,flow/load.tcl flow/chains.tcl flow/groute.tcl flow/groute_route.tcl $(SDC_FILE),\
	  $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) $(GRT_CONGESTION_ITERATIONS) $(CHANNEL_PASS_CLEAR) \
	  $(GRT_REPAIR_ENDPOINTS) $(GRT_REPAIR_PASSES) $(GRT_ANTENNA_ITERATIONS) $(HOLD_MARGIN) \
	  $(GRT_HOLD_REPAIR) $(GRT_CHAIN_LENGTH))

$(BUILD_DIR)/droute.inputs: FORCE
	$(call stamp,flow/load.tcl flow/droute.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DRT_END_ITERATION))

$(BUILD_DIR)/eco.inputs: FORCE
	$(call stamp,flow/load.tcl flow/chains.tcl flow/eco_lib.tcl flow/eco.tcl flow/eco_typ.tcl $(SDC_FILE),\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) \
	  $(GRT_CONGESTION_ITERATIONS) $(HOLD_MARGIN) $(ECO_SLOW_CAP_FACTOR) $(ECO_FAST_CAP_FACTOR) $(ECO_DRIVER_BUFFER) $(ECO_HOLD_SETUP_MARGIN) \
	  $(ECO_DRT_END_ITERATION) $(ECO_REPAIR_ENDPOINTS) $(ECO_REPAIR_PASSES) $(ECO_CHAIN_LENGTH) $(ECO_REROUTE_ALL) $(CHANNEL_PASS_CLEAR) $(GRT_ANTENNA_ITERATIONS) \
	  $(ECO_ANTENNA_ROUNDS) $(HOLD_CELL_REACH))

$(BUILD_DIR)/fix.inputs: FORCE
	$(call stamp,flow/load.tcl flow/chains.tcl flow/eco_lib.tcl flow/fix.tcl flow/port_buffers.tcl flow/eco_typ.tcl $(SDC_FILE),\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) \
	  $(GRT_CONGESTION_ITERATIONS) $(HOLD_MARGIN) $(FIX_OUTPUT_HOLD) $(ECO_SLOW_CAP_FACTOR) $(ECO_FAST_CAP_FACTOR) $(ECO_DRIVER_BUFFER) $(ECO_HOLD_SETUP_MARGIN) \
	  $(FIX_CHAIN_LENGTH) $(CHANNEL_PASS_CLEAR) $(FIX_REPAIR_ENDPOINTS) $(FIX_REPAIR_PASSES) $(FIX_DRT_END_ITERATION) \
	  $(FIX_ANTENNA_ROUNDS) $(FIX_PORT_BUFFER) $(FIX_PORT_WIDE_BUFFER) $(FIX_PORT_BUFFER_REACH) $(FIX_FANOUT_LIMIT) $(FIX_KEEP_PIN_WIRES) $(HOLD_CELL_REACH))

$(BUILD_DIR)/fix2.inputs: FORCE
	$(call stamp,flow/load.tcl flow/chains.tcl flow/eco_lib.tcl flow/fix.tcl flow/port_buffers.tcl flow/eco_typ.tcl $(SDC_FILE),\
	  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) \
	  $(GRT_CONGESTION_ITERATIONS) $(HOLD_MARGIN) $(FIX2_OUTPUT_HOLD) $(FIX2_CLEAR_ROUNDS) $(FIX2_CLEAR_REACH) $(ECO_SLOW_CAP_FACTOR) $(ECO_FAST_CAP_FACTOR) $(ECO_DRIVER_BUFFER) $(ECO_HOLD_SETUP_MARGIN) \
	  $(FIX_CHAIN_LENGTH) $(CHANNEL_PASS_CLEAR) $(FIX_REPAIR_ENDPOINTS) $(FIX_REPAIR_PASSES) $(FIX_DRT_END_ITERATION) \
	  $(FIX_ANTENNA_ROUNDS) $(FIX_PORT_BUFFER) $(FIX_PORT_WIDE_BUFFER) $(FIX_PORT_BUFFER_REACH) $(FIX_FANOUT_LIMIT) $(FIX_KEEP_PIN_WIRES) $(HOLD_CELL_REACH))

$(BUILD_DIR)/reroute.inputs: FORCE
	$(call stamp,flow/load.tcl flow/eco_lib.tcl flow/reroute.tcl,\
	  $(FIX_ROUND) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) \
	  $(GRT_CONGESTION_ITERATIONS) $(REROUTE_MACRO_LAYERS) $(REROUTE_PIN_INSET) $(REROUTE_END_ITERATION) $(REROUTE_ANTENNA_ROUNDS))

$(BUILD_DIR)/final.inputs: FORCE
	$(call stamp,flow/load.tcl flow/final.tcl $(SDC_FILE),$(FIX_ROUND) $(REROUTE))

$(BUILD_DIR)/gds.inputs: FORCE
	$(call stamp,flow/gds.py)

# Technology set-up
$(TECH_DIR)/setup.tcl: $(TECH_DIR)/tech.inputs
	python3 flow/tech/generate.py --out $(TECH_DIR)

# Synthesis
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs | $(TECH_DIR)/setup.tcl
	@mkdir -p $(LOG_DIR)
	yosys -q -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log
	@tail -n 4 $(BUILD_DIR)/synth_cells.txt

# Floorplan
$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth.v $(BUILD_DIR)/floorplan.inputs
	$(OPENROAD) -log $(LOG_DIR)/2_1_netlist.log flow/floorplan.tcl
	ODB_IN=$(BUILD_DIR)/1_0_netlist.odb ODB_OUT=$@ \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/2_2_floorplan.log flow/floorplan.py

# Power grid
$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/1_floorplan.odb $(BUILD_DIR)/pdn.inputs
	ODB_IN=$< ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

# SRAM input hold cells, channel cells, global placement and scan stitching
# The hold cells go in first, so that the channels take them in. Each channel's cells are then held in
# their channel, which is blocked for the placer.
$(BUILD_DIR)/3_1_gplace.odb: $(BUILD_DIR)/2_pdn.odb $(BUILD_DIR)/gplace.inputs
	@mkdir -p $(REPORT_DIR)
	ODB_IN=$< ODB_OUT=$(BUILD_DIR)/3_0_hold.odb \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_1_sram_hold.log flow/sram_hold.py
	ODB_IN=$(BUILD_DIR)/3_0_hold.odb ODB_OUT=$(BUILD_DIR)/3_0_channels.odb CHANNEL_STEP=fix \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_1_channels.log flow/channel_groups.py | grep -v joins
	ODB_IN=$(BUILD_DIR)/3_0_channels.odb ODB_OUT=$(BUILD_DIR)/3_0_gplace.odb $(OPENROAD) -log $(LOG_DIR)/4_2_gplace.log flow/gplace.tcl
	ODB_IN=$(BUILD_DIR)/3_0_gplace.odb ODB_OUT=$@ \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_3_scan.log flow/scan.py

# Repair and legal placement
# Clock-gate copies go in first, when GATE_CLONE_SPAN is above zero, so that the repairs buffer the
# enables that now reach them. The reset trees follow, ahead of the repairs, which leave them alone.
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_gplace.odb $(BUILD_DIR)/place.inputs
	@mkdir -p $(REPORT_DIR)
	ODB_IN=$< ODB_OUT=$(BUILD_DIR)/3_1_groups.odb CHANNEL_STEP=fence \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_3_channel_groups.log flow/channel_groups.py > $(REPORT_DIR)/channel_groups.txt
	@grep -v joins $(REPORT_DIR)/channel_groups.txt
ifneq ($(GATE_CLONE_SPAN),0)
	ODB_IN=$(BUILD_DIR)/3_1_groups.odb ODB_OUT=$(BUILD_DIR)/3_1_clones.odb \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_3_clones.log flow/gate_clones.py | tee $(LOG_DIR)/4_3_clones.txt
	ODB_IN=$(BUILD_DIR)/3_1_clones.odb ODB_OUT=$(BUILD_DIR)/3_1_resets.odb \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_3_reset_trees.log flow/reset_trees.py | tee $(LOG_DIR)/4_3_reset_trees.txt | grep reset
else
	ODB_IN=$(BUILD_DIR)/3_1_groups.odb ODB_OUT=$(BUILD_DIR)/3_1_resets.odb \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/4_3_reset_trees.log flow/reset_trees.py | tee $(LOG_DIR)/4_3_reset_trees.txt | grep reset
endif
	ODB_IN=$(BUILD_DIR)/3_1_resets.odb ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/4_4_place.log flow/place.tcl

# Clock tree
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/cts.inputs
	ODB_IN=$< ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/5_cts.log flow/cts.tcl

# Routing
$(BUILD_DIR)/5_groute.odb: $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/groute.inputs
	ODB_IN=$< ODB_OUT=$(BUILD_DIR)/5_1_repaired.odb $(OPENROAD) -log $(LOG_DIR)/6_groute.log flow/groute.tcl
	ODB_IN=$(BUILD_DIR)/5_1_repaired.odb ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/6_groute_route.log flow/groute_route.tcl

$(BUILD_DIR)/6_droute.odb: $(BUILD_DIR)/5_groute.odb $(BUILD_DIR)/droute.inputs
	ODB_IN=$< ODB_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/7_droute.log flow/droute.tcl

# ECO on the routed database
# The typical corner's SRAM input slew is read in sessions of its own, before and after, and the
# database is removed when either fails.
$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_droute.odb $(BUILD_DIR)/eco.inputs
	ODB_IN=$< ECO_STEP=extract $(OPENROAD) -log $(LOG_DIR)/7_eco_extract.log flow/eco.tcl
	ODB_IN=$< ODB_OUT=$@ ECO_STEP=repair ECO_LOG=$(LOG_DIR)/7_eco.log $(OPENROAD) -log $(LOG_DIR)/7_eco.log flow/eco.tcl
	ODB_IN=$< ECO_STAGE=eco ECO_TAG=before $(OPENROAD) -log $(LOG_DIR)/7_eco_typ_before.log flow/eco_typ.tcl || { rm -f $@; exit 1; }
	ODB_IN=$@ ECO_STAGE=eco ECO_TAG=after $(OPENROAD) -log $(LOG_DIR)/7_eco_typ_after.log flow/eco_typ.tcl || { rm -f $@; exit 1; }

# Fix round on the routed database
# Only the nets that its repairs change are routed again, with the unchanged cells locked.
$(BUILD_DIR)/6_fix.odb: $(BUILD_DIR)/6_eco.odb $(BUILD_DIR)/fix.inputs
	ODB_IN=$< FIX_STEP=extract $(OPENROAD) -log $(LOG_DIR)/8_fix_extract.log flow/fix.tcl
	ODB_IN=$< ODB_OUT=$@ FIX_STEP=repair FIX_LOG=$(LOG_DIR)/8_fix.log $(OPENROAD) -log $(LOG_DIR)/8_fix.log flow/fix.tcl
	ODB_IN=$< ECO_STAGE=fix ECO_TAG=before $(OPENROAD) -log $(LOG_DIR)/8_fix_typ_before.log flow/eco_typ.tcl || { rm -f $@; exit 1; }
	ODB_IN=$@ ECO_STAGE=fix ECO_TAG=after $(OPENROAD) -log $(LOG_DIR)/8_fix_typ_after.log flow/eco_typ.tcl || { rm -f $@; exit 1; }

# Second fix round, on the first round's routed database, with FIX2_OUTPUT_HOLD more hold asked of each output
$(BUILD_DIR)/6_fix2.odb: $(BUILD_DIR)/6_fix.odb $(BUILD_DIR)/fix2.inputs
	ODB_IN=$< FIX_STAGE=fix2 FIX_STEP=extract $(OPENROAD) -log $(LOG_DIR)/8_fix2_extract.log flow/fix.tcl
	ODB_IN=$< ODB_OUT=$@ FIX_STAGE=fix2 FIX_STEP=repair FIX_OUTPUT_HOLD=$(FIX2_OUTPUT_HOLD) FIX_CLEAR_ROUNDS=$(FIX2_CLEAR_ROUNDS) FIX_CLEAR_REACH=$(FIX2_CLEAR_REACH) FIX_LOG=$(LOG_DIR)/8_fix2.log \
	  $(OPENROAD) -log $(LOG_DIR)/8_fix2.log flow/fix.tcl
	ODB_IN=$< ECO_STAGE=fix2 ECO_TAG=before $(OPENROAD) -log $(LOG_DIR)/8_fix2_typ_before.log flow/eco_typ.tcl || { rm -f $@; exit 1; }
	ODB_IN=$@ ECO_STAGE=fix2 ECO_TAG=after $(OPENROAD) -log $(LOG_DIR)/8_fix2_typ_after.log flow/eco_typ.tcl || { rm -f $@; exit 1; }

# Route repair on the routed database of the last round that FIX_ROUND names: 0 the ECO stage's, 1 the
# fix round's, 2 the second fix round's. The nets at that round's last markers are routed again, with
# no global-route room through the macros, and the router runs with every other wire kept.
FIXED_STAGE := $(if $(filter 2,$(FIX_ROUND)),fix2,$(if $(filter 1,$(FIX_ROUND)),fix,eco))
FIXED_ODB   := $(BUILD_DIR)/6_$(FIXED_STAGE).odb

$(BUILD_DIR)/6_reroute.odb: $(FIXED_ODB) $(BUILD_DIR)/reroute.inputs
	ODB_IN=$< ODB_OUT=$@ REROUTE_MARKER_DIR=$(REPORT_DIR)/$(FIXED_STAGE) REROUTE_LOG=$(LOG_DIR)/8_reroute.log \
	  $(OPENROAD) -log $(LOG_DIR)/8_reroute.log flow/reroute.tcl

# Fill and hand-off views
# The final layout is built from the route repair's database with REROUTE = 1, and from FIXED_ODB
# with 0.
ROUTED_ODB := $(if $(filter 1,$(REROUTE)),$(BUILD_DIR)/6_reroute.odb,$(FIXED_ODB))

$(BUILD_DIR)/final.odb: $(ROUTED_ODB) $(BUILD_DIR)/final.inputs
	ODB_IN=$< $(OPENROAD) -log $(LOG_DIR)/8_final.log flow/final.tcl

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/gds.inputs
	$(PYTHON_EXE) flow/gds.py $(BUILD_DIR)/final.def $@ 2>&1 | tee $(LOG_DIR)/9_gds.log

# Pictures of the placed and the final layout
picture: $(BUILD_DIR)/place.png $(if $(wildcard $(BUILD_DIR)/final.odb),$(BUILD_DIR)/final.png)

$(BUILD_DIR)/picture.inputs: FORCE
	$(call stamp,flow/def.tcl flow/picture.py)

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/picture.inputs
	ODB_IN=$< DEF_OUT=$@ $(OPENROAD) -log $(LOG_DIR)/3_place_def.log flow/def.tcl

$(BUILD_DIR)/place.png: $(BUILD_DIR)/3_place.def $(BUILD_DIR)/picture.inputs
	$(PYTHON_EXE) flow/picture.py $< $@ 800 > $(LOG_DIR)/place_picture.log 2>&1

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.odb $(BUILD_DIR)/picture.inputs
	$(PYTHON_EXE) flow/picture.py $(BUILD_DIR)/final.def $@ 800 > $(LOG_DIR)/final_picture.log 2>&1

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

# Equivalence proofs of the surviving control mutants, outside CI
formal:
	$(PYTHON_EXE) tests/formal/mutant_proofs.py

# Sign-off
# The command and every check of the project's own run, and make fails at the end if any one failed.
# The checks read the stage databases as they are and rebuild nothing, so that each one judges the
# layout that signoff judges. A missing database fails its check.
CHECK_DIR  := $(BUILD_DIR)/checks
OWN_CHECKS := scan-shift fourstate utilization clock-tree topmetal2 rc-correlation stage-margins

signoff: $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	$(MAKE) -k signoff-run $(OWN_CHECKS) views

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

scan-shift:
	@mkdir -p $(CHECK_DIR)
	$(OPENROAD_PYTHON) scripts/scan_shift.py $(BUILD_DIR)/final.odb $(CHECK_DIR)/scan_shift

fourstate:
	FOURSTATE_OUT=$(CHECK_DIR)/fourstate bash scripts/fourstate.sh

utilization:
	$(OPENROAD_PYTHON) scripts/utilization.py $(BUILD_DIR)/final.odb

topmetal2:
	$(PYTHON_EXE) scripts/topmetal2.py $(BUILD_DIR)/final.gds

extract:
	@mkdir -p $(CHECK_DIR)
	ODB_IN=$(BUILD_DIR)/final.odb SPEF_OUT=$(CHECK_DIR)/final.spef \
	  $(OPENROAD) -log $(CHECK_DIR)/extract.log scripts/extract.tcl

clock-tree: extract
	for mode in func shift; do \
	  ODB_IN=$(BUILD_DIR)/final.odb SPEF=$(CHECK_DIR)/final.spef SDC=constraints/$$mode.sdc \
	    REPORT_OUT=$(CHECK_DIR)/clock_tree_$$mode.tsv \
	    $(OPENROAD) -log $(CHECK_DIR)/clock_tree_$$mode.log scripts/clock_tree.tcl || status=1; \
	done; exit $${status:-0}

# Hand-off views
# GDS and netlists of the final stage, SDC of each mode, and for each corner its SPEF and Liberty
# model, written in a session of its own. The abstract LEF comes with the typical corner.
VIEW_DIR := $(BUILD_DIR)/views
views: extract
	@mkdir -p $(VIEW_DIR)
	cp $(BUILD_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final_power.v $(VIEW_DIR)/$(DESIGN)_power.v
	for mode in func shift; do \
	  ODB_IN=$(BUILD_DIR)/final.odb SPEF=$(CHECK_DIR)/final.spef MODE_SDC=constraints/$$mode.sdc \
	    SDC_OUT=$(VIEW_DIR)/$(DESIGN)_$$mode.sdc \
	    $(OPENROAD) -log $(VIEW_DIR)/views_$$mode.log flow/views_sdc.tcl || exit 1; \
	done
	for corner in slow typ fast; do \
	  ODB_IN=$(BUILD_DIR)/final.odb CORNER=$$corner VIEW_DIR=$(VIEW_DIR) \
	    WRITE_LEF=$$([ $$corner = typ ] && echo 1 || echo 0) \
	    $(OPENROAD) -log $(VIEW_DIR)/views_$$corner.log flow/views.tcl || exit 1; \
	done

# RC and margin tables
# Each also writes a short reStructuredText form of its result, into the check folder, or into
# doc/reports with make reports RUN=NAME, where RUN names the run that built the databases.
FORM_DIR ?= $(CHECK_DIR)

rc-correlation:
	@mkdir -p $(CHECK_DIR)
	ODB_IN=$(BUILD_DIR)/final.odb SDC=$(SDC_FILE) LAYER_RC=flow/tech/layer_rc.tsv NETS=1000 REPORT_DIR=$(CHECK_DIR)/rc \
	  RUN=$(RUN) FORM_OUT=$(FORM_DIR)/layer_rc_correlation.rst \
	  $(OPENROAD) -log $(CHECK_DIR)/rc_correlation.log scripts/rc_correlation.tcl

stage-margins: extract
	python3 scripts/stage_margins.py --place $(BUILD_DIR)/3_place.odb --cts $(BUILD_DIR)/4_cts.odb \
	  --groute $(BUILD_DIR)/5_groute.odb --final $(BUILD_DIR)/final.odb --spef $(CHECK_DIR)/final.spef \
	  --sdc $(SDC_FILE) --out $(CHECK_DIR)/margins --run "$(RUN)" --form $(FORM_DIR)/stage_margins.rst

# Pin groups of the final layout, for the integration notes
pin-table:
	@mkdir -p $(FORM_DIR)
	ODB_IN=$(BUILD_DIR)/final.odb RUN="$(if $(RUN),run $(RUN),the final layout)" TABLE_OUT=$(FORM_DIR)/pins.rst \
	  $(OPENROAD_PYTHON) -log $(LOG_DIR)/pin_table.log scripts/pin_table.py

# make fails here while either table misses, after writing both forms
reports:
	@test -n "$(RUN)" || { echo "reports: name the run that built the databases, for example RUN=E4"; exit 1; }
	$(MAKE) -k rc-correlation stage-margins pin-table FORM_DIR=doc/reports RUN=$(RUN)

# Global route of the placed database before the clock tree, to compare placements' congestion
# PROBE_STAGE names the placed database to route: 3_place (the default) or an earlier one such as
# 3_1_resets, the global placement with its clones and reset trees, before the repairs
PROBE_STAGE ?= 3_place
congestion-probe:
	ODB_IN=$(BUILD_DIR)/$(PROBE_STAGE).odb PROBE_REPORT=$(REPORT_DIR)/probe_congestion_$(PROBE_STAGE).rpt \
	  $(OPENROAD) -log $(LOG_DIR)/probe_congestion_$(PROBE_STAGE).log scripts/congestion_probe.tcl

clean:
	rm -rf $(BUILD_DIR) $(TECH_DIR)

FORCE:
