# FUNCTIONAL CHANGE
# The change revision is a copy of the base revision's sources with every patch in eco/ applied in
# name order, so the base revision's RTL, bench and model stay as they are and make still rebuilds
# its database. The copy carries its own design descriptions and sign-off configuration, whose
# paths the sign-off command reads from the copy's root.

ECO_TREE ?= build/eco/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPY = rtl tb model sim designs design.json signoff doc mk constraints
ECO_SOURCES = $(shell find $(ECO_COPY) -type f)
ECO_RTL_FILES = $(sort $(wildcard $(ECO_TREE)/rtl/*.sv))
ECO_TEST_OUT ?= build/signoff/eco-test
ECO_LEVELS ?= srm_top srm_lane
ECO_TRACE_BUILD ?= build/eco/trace

.PHONY: eco-tree eco-test eco-trace eco-four-state

eco-tree: $(ECO_TREE)/applied

$(ECO_TREE)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPY) $(ECO_TREE)/
	@for file in $(ECO_PATCHES); do \
	  echo "eco-tree: patch -p1 < $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) -i $(abspath $$file) || \
	    { echo "eco-tree: FAIL, $$file does not apply"; exit 1; }; \
	done
	@echo $(notdir $(ECO_PATCHES)) > $@
	@echo "eco-tree: $(ECO_TREE) with $(words $(ECO_PATCHES)) patches: $(notdir $(ECO_PATCHES))"

# Every bench run of the change revision's design descriptions, abandon included
eco-test: eco-tree
	@status=0; \
	for level in $(ECO_LEVELS); do \
	  ( cd $(ECO_TREE) && $(SIGNOFF) run signoff/$$level.toml --only design,bench \
	    --out $(abspath $(ECO_TEST_OUT))/$$level -j $(THREADS) ) || status=1; \
	done; \
	exit $$status

# The change revision with the field never written is the current side and the base RTL the
# reference, both on the change revision's bench
eco-trace: eco-tree
	cd $(ECO_TREE) && python3 sim/trace/compare_traces.py --reference-tree $(CURDIR) --runs $(TRACE_RUNS) \
	  --build $(abspath $(ECO_TRACE_BUILD)) --jobs $(SIM_THREADS)

eco-four-state: eco-tree
	$(MAKE) four-state FOUR_STATE_RTL="$(ECO_RTL_FILES)" FOUR_STATE_DIR=build/eco/four_state

# LANE CHANGE ON THE ROUTED LANE
# The change tree's lane is synthesised with the flow's own script, and its netlist compared with
# the base's by register (scripts/functional_eco.py). The patch lists the copied cells, the new
# registers and the pins that they drive. The layout stage that applies it to the routed lane
# (flow/lib/functional_eco.tcl) is not written yet: the patch is 8,319 cells against the 200 that
# the change may add (run lane_change_1).
FLOW_BUILD ?= build
ECO_LANE_DIR := $(FLOW_BUILD)/srm_lane_eco
ECO_BASE_DIR := $(FLOW_BUILD)/srm_lane
ECO_LANE_RTL = $(addprefix $(ECO_TREE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/srm_lane.json"))["files"]))'))
ECO_LIBERTY = $(foreach lib,$(cell_libs_slow),$(FLOW_BUILD)/lib/$(lib)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
cell_libs_slow = asap7sc7p5t_AO_LVT_SS_nldm_211120.lib asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: lane-change-synth lane-change-patch

lane-change-synth: $(ECO_LANE_DIR)/1_synth.v
lane-change-patch: $(ECO_LANE_DIR)/patch.txt

$(ECO_LANE_DIR)/1_synth.v: $(ECO_TREE)/applied flow/synth.tcl flow/lib/platform.tcl $(FLOW_BUILD)/lib/.unpacked
	mkdir -p $(ECO_LANE_DIR)/logs
	DESIGN=srm_lane OUT_DIR=$(ECO_LANE_DIR) CLOCK_PERIOD=1111 LIB_DIR=$(FLOW_BUILD)/lib RTL_FILES="$(ECO_LANE_RTL)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_LANE_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_LANE_DIR)/logs/1_synth.log; false)

$(ECO_LANE_DIR)/patch.txt: $(ECO_BASE_DIR)/1_synth.v $(ECO_LANE_DIR)/1_synth.v scripts/functional_eco.py
	$(PYTHON) scripts/functional_eco.py --base $(ECO_BASE_DIR)/1_synth.v --change $(ECO_LANE_DIR)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --patch $@ > $(ECO_LANE_DIR)/logs/patch.log 2>&1 || (tail -5 $(ECO_LANE_DIR)/logs/patch.log; false)
	tail -2 $(ECO_LANE_DIR)/logs/patch.log
