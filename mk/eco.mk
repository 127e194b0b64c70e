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
# The change tree's lane is synthesised with the flow's own script. The patch of the base lane
# netlist is written by hand in eco/srm_lane.eco, on the RTL names of the base, which a generic
# elaboration of the base (flow/names.tcl) gives to its nets by simulation. scripts/netlist_patch.py
# applies it, compares the result with the change netlist register by register, and proves the
# comparison with ABC (run lane_change_2). The layout stage below applies it to the routed lane
# (run lane_change_4).
FLOW_BUILD ?= build
ECO_LANE_DIR := $(FLOW_BUILD)/srm_lane_eco
ECO_BASE_DIR := $(FLOW_BUILD)/srm_lane
ECO_DESCRIPTION ?= eco/srm_lane.eco
ECO_LANE_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/srm_lane.json"))["files"]))')
ECO_LANE_RTL = $(addprefix $(ECO_TREE)/,$(ECO_LANE_FILES))
ECO_LIBERTY = $(foreach lib,$(cell_libs_slow),$(FLOW_BUILD)/lib/$(lib)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
cell_libs_slow = asap7sc7p5t_AO_LVT_SS_nldm_211120.lib asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ECO_NAMES := $(ECO_LANE_DIR)/1_names.v
ECO_PATCH_ARGS = --base $(ECO_BASE_DIR)/1_synth.v --names $(ECO_NAMES) --change $(ECO_LANE_DIR)/1_synth.v \
  --liberty $(ECO_LIBERTY)

.PHONY: lane-names lane-change-synth lane-change-patch lane-change-patch-demo lane-change-equiv lane-change-cones

lane-names: $(ECO_NAMES)
lane-change-synth: $(ECO_LANE_DIR)/1_synth.v
lane-change-patch: $(ECO_LANE_DIR)/patch.txt

$(ECO_NAMES): designs/srm_lane.json $(wildcard rtl/*.sv) flow/names.tcl flow/lib/platform.tcl \
  $(FLOW_BUILD)/lib/.unpacked
	mkdir -p $(ECO_LANE_DIR)/logs
	DESIGN=srm_lane LIB_DIR=$(FLOW_BUILD)/lib OUT_FILE=$@ RTL_FILES="$(ECO_LANE_FILES)" \
	  $(YOSYS) -c flow/names.tcl > $(ECO_LANE_DIR)/logs/1_names.log 2>&1 || (tail -20 $(ECO_LANE_DIR)/logs/1_names.log; false)

$(ECO_LANE_DIR)/1_synth.v: $(ECO_TREE)/applied flow/synth.tcl flow/lib/platform.tcl $(FLOW_BUILD)/lib/.unpacked
	mkdir -p $(ECO_LANE_DIR)/logs
	DESIGN=srm_lane OUT_DIR=$(ECO_LANE_DIR) CLOCK_PERIOD=1111 LIB_DIR=$(FLOW_BUILD)/lib RTL_FILES="$(ECO_LANE_RTL)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_LANE_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_LANE_DIR)/logs/1_synth.log; false)

$(ECO_LANE_DIR)/patch.txt: $(ECO_BASE_DIR)/1_synth.v $(ECO_NAMES) $(ECO_LANE_DIR)/1_synth.v $(ECO_DESCRIPTION) \
  scripts/netlist_patch.py scripts/functional_eco.py
	$(PYTHON) scripts/netlist_patch.py $(ECO_PATCH_ARGS) --description $(ECO_DESCRIPTION) --patch $@.new \
	  --netlist $(ECO_LANE_DIR)/1_patched.v --prove $(ECO_LANE_DIR)/proof > $(ECO_LANE_DIR)/logs/patch.log 2>&1 \
	  || (tail -20 $(ECO_LANE_DIR)/logs/patch.log; false)
	mv $@.new $@
	tail -4 $(ECO_LANE_DIR)/logs/patch.log

# The patched netlist, linked without a layout, against the change synthesis and the change RTL
# by the sign-off command's equiv and rtl checks, from the change tree's root
ECO_NETLIST_BUILD := $(ECO_LANE_DIR)/netlist

lane-change-equiv: $(ECO_LANE_DIR)/patch.txt
	mkdir -p $(ECO_NETLIST_BUILD)/srm_lane_eco
	cp $(ECO_LANE_DIR)/1_synth.v $(ECO_NETLIST_BUILD)/srm_lane_eco/1_synth.v
	NETLIST=$(ECO_LANE_DIR)/1_patched.v DESIGN=srm_lane ODB=$(ECO_NETLIST_BUILD)/srm_lane_eco/6_final.odb \
	  $(OPENROAD) -exit -no_init -no_splash scripts/link_netlist.tcl > $(ECO_LANE_DIR)/logs/link.log 2>&1 \
	  || (tail -20 $(ECO_LANE_DIR)/logs/link.log; false)
	cd $(ECO_TREE) && $(SIGNOFF) run signoff/srm_lane_eco.toml --only equiv,rtl -D build=$(abspath $(ECO_NETLIST_BUILD)) \
	  -D tree=. --out $(abspath $(ECO_NETLIST_BUILD))/signoff -j $(THREADS)

# The description without its first reconnection must show differing points and fail its proof.
lane-change-patch-demo: $(ECO_BASE_DIR)/1_synth.v $(ECO_NAMES) $(ECO_LANE_DIR)/1_synth.v
	mkdir -p $(ECO_LANE_DIR)/demo
	sed '0,/^connect /{/^connect /d}' $(ECO_DESCRIPTION) > $(ECO_LANE_DIR)/demo/dropped.eco
	diff $(ECO_DESCRIPTION) $(ECO_LANE_DIR)/demo/dropped.eco || true
	if $(PYTHON) scripts/netlist_patch.py $(ECO_PATCH_ARGS) --description $(ECO_LANE_DIR)/demo/dropped.eco \
	  --patch $(ECO_LANE_DIR)/demo/patch.txt --prove $(ECO_LANE_DIR)/demo/proof > $(ECO_LANE_DIR)/demo/patch.log 2>&1; then \
	  echo "lane-change-patch-demo: FAIL, the patch with a connection dropped passed"; false; \
	fi
	grep -E 'differs|not proved|points differ' $(ECO_LANE_DIR)/demo/patch.log
	grep -q 'NOT proved equal' $(ECO_LANE_DIR)/demo/patch.log
	@echo "lane-change-patch-demo: the dropped connection is found by the comparison and by the proof"

# The comparison by register cones of run lane_change_1, which copies the change netlist's logic
lane-change-cones: $(ECO_BASE_DIR)/1_synth.v $(ECO_LANE_DIR)/1_synth.v
	$(PYTHON) scripts/functional_eco.py --base $(ECO_BASE_DIR)/1_synth.v --change $(ECO_LANE_DIR)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --patch $(ECO_LANE_DIR)/cones.txt > $(ECO_LANE_DIR)/logs/cones.log 2>&1 \
	  || (tail -5 $(ECO_LANE_DIR)/logs/cones.log; false)
	tail -2 $(ECO_LANE_DIR)/logs/cones.log

# LANE CHANGE LAYOUT
# flow/lib/functional_eco.tcl applies the patch to the base lane's routed database, read from
# the base build folder and never written there. The change revision's lane then takes the base's
# threshold ECO on its extracted wires, without the clock buffer swaps, since its sign-off freezes
# the clock tree, and the final stage fills it and writes its outputs into its own folder. The
# stage's detailed route takes the whole lane, over three hours at four threads, and was stopped in
# its second iteration (run lane_change_4), so the change's lane has no routed build yet.
ECO_THREADS := 4
ECO_LAYOUT_SETUP := flow/lib/platform.tcl flow/lib/openroad.tcl flow/srm_lane/setup.tcl constraints/srm_lane/func.sdc

.PHONY: lane-change-layout lane-change-picture

lane-change-layout: $(ECO_LANE_DIR)/6_final.gds
lane-change-picture: $(ECO_LANE_DIR)/reports/6_final.png

$(ECO_LANE_DIR)/5_2_functional.odb: $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.spef $(ECO_LANE_DIR)/patch.txt \
  flow/lib/functional_eco.tcl flow/lib/scan.tcl $(ECO_LAYOUT_SETUP)
	$(call stage,srm_lane,flow/lib/functional_eco.tcl,5_2_functional,ECO_BASE_DIR=$(ECO_BASE_DIR) \
	  ECO_PATCH=$(ECO_LANE_DIR)/patch.txt,srm_lane_eco)

$(ECO_LANE_DIR)/5_3_eco.odb: $(ECO_LANE_DIR)/5_2_functional.odb flow/lib/eco.tcl flow/lib/extract.tcl $(ECO_LAYOUT_SETUP)
	$(call stage,srm_lane,flow/lib/extract.tcl,5_3_eco_extract,EXTRACT_STAGE=5_2_functional \
	  EXTRACT_SPEF=$(ECO_LANE_DIR)/5_3_eco_before.spef,srm_lane_eco)
	$(call stage,srm_lane,flow/lib/eco.tcl,5_3_eco,ECO_SOURCE=5_2_functional ECO_CLOCK_SWAPS=0,srm_lane_eco)

$(ECO_LANE_DIR)/6_final.odb $(ECO_LANE_DIR)/6_final.def $(ECO_LANE_DIR)/6_final.v $(ECO_LANE_DIR)/6_final.spef &: \
  $(ECO_LANE_DIR)/5_3_eco.odb flow/lib/final.tcl $(ECO_LAYOUT_SETUP)
	$(call stage,srm_lane,flow/lib/final.tcl,6_final,,srm_lane_eco)

$(ECO_LANE_DIR)/5_2_functional.odb $(ECO_LANE_DIR)/5_3_eco.odb $(ECO_LANE_DIR)/6_final.odb $(ECO_LANE_DIR)/6_final.def \
  $(ECO_LANE_DIR)/6_final.v $(ECO_LANE_DIR)/6_final.spef: override THREADS := $(ECO_THREADS)

$(ECO_LANE_DIR)/reports/%.png: $(ECO_LANE_DIR)/%.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call picture,srm_lane_eco,$*,$(LANE_LEFS),1200)
