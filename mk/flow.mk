# PHYSICAL DESIGN FLOW
# Each stage reads the previous stage's database and writes its own, so make restarts from the
# first stage whose script, constraints or input changed.

FLOW_BUILD ?= build
THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export FLOW_HOME FLOW_BUILD THREADS

LANE_DIR := $(FLOW_BUILD)/srm_lane
TOP_DIR := $(FLOW_BUILD)/srm_top
LIB_DIR := $(FLOW_BUILD)/lib

design_files = $(foreach file,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'),$(wildcard $(file)))
LANE_RTL ?= $(call design_files,designs/srm_lane.json)
TOP_RTL ?= $(call design_files,design.json)

# Floorplan and grid depend on the scripts only. Stages that time the design depend on the
# constraints too.
FLOW_LIB := flow/lib/platform.tcl flow/lib/openroad.tcl
LANE_SETUP := $(FLOW_LIB) flow/srm_lane/setup.tcl
TOP_SETUP := $(FLOW_LIB) flow/srm_top/setup.tcl
LANE_SDC := constraints/srm_lane/func.sdc
TOP_SDC := constraints/srm_top/func.sdc

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-clock lane-abstract lane-check \
        top-synth top-floorplan top-pdn top-place top-check lane-picture top-picture

lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_1_floorplan.odb
lane-pdn: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-clock: $(LANE_DIR)/4_clock.odb
lane-abstract: $(LANE_DIR)/srm_lane.lef $(LANE_DIR)/srm_lane_slow.lib $(LANE_DIR)/srm_lane_fast.lib \
  $(LANE_DIR)/srm_lane_typical.lib
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb

# LIBERTY FOR YOSYS
# Yosys reads the slow corner's cell libraries unpacked.
$(LIB_DIR)/.unpacked:
	mkdir -p $(LIB_DIR)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [ "$${lib%.gz}" != "$$lib" ]; then gunzip -c $$lib > $(LIB_DIR)/$$name; else cp $$lib $(LIB_DIR)/$$name; fi; \
	done
	touch $@

# SYNTHESIS
$(LANE_DIR)/1_synth.v: $(LANE_RTL) flow/synth.tcl flow/lib/platform.tcl $(LIB_DIR)/.unpacked
	mkdir -p $(LANE_DIR)/logs
	DESIGN=srm_lane OUT_DIR=$(LANE_DIR) CLOCK_PERIOD=1111 LIB_DIR=$(LIB_DIR) RTL_FILES="$(LANE_RTL)" \
	  $(YOSYS) -c flow/synth.tcl > $(LANE_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(LANE_DIR)/logs/1_synth.log; false)

$(TOP_DIR)/1_synth.v: $(TOP_RTL) flow/synth.tcl flow/lib/platform.tcl $(LIB_DIR)/.unpacked
	mkdir -p $(TOP_DIR)/logs
	DESIGN=srm_top OUT_DIR=$(TOP_DIR) CLOCK_PERIOD=1111 LIB_DIR=$(LIB_DIR) RTL_FILES="$(TOP_RTL)" \
	  HARD_BLOCKS=srm_lane $(YOSYS) -c flow/synth.tcl > $(TOP_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(TOP_DIR)/logs/1_synth.log; false)

# OPENROAD STAGES
# $(call stage,block,script,log name[,more environment])
stage = mkdir -p $(FLOW_BUILD)/$(1)/logs && BLOCK=$(1) BUILD_DIR=$(FLOW_BUILD)/$(1) $(4) \
  $(OPENROAD) -exit -no_init -no_splash $(2) > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 \
  || (tail -30 $(FLOW_BUILD)/$(1)/logs/$(3).log; false)

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_DIR)/1_synth.v flow/srm_lane/floorplan.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(LANE_SETUP)
	$(call stage,srm_lane,flow/srm_lane/floorplan.tcl,2_1_floorplan)

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_1_floorplan.odb flow/srm_lane/pdn.tcl $(LANE_SETUP)
	$(call stage,srm_lane,flow/srm_lane/pdn.tcl,2_2_pdn)

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/place.tcl,3_place)

$(LANE_DIR)/4_clock.odb: $(LANE_DIR)/3_place.odb flow/lib/clock.tcl flow/srm_lane/clock.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/clock.tcl,4_clock)

# The top reads the lane through its abstract and one timing model a corner, each corner in a
# session of its own.
$(LANE_DIR)/srm_lane.lef $(LANE_DIR)/srm_lane_slow.lib &: $(LANE_DIR)/3_place.odb flow/lib/abstract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/abstract.tcl,abstract_slow,CORNER=slow)

$(LANE_DIR)/srm_lane_fast.lib: $(LANE_DIR)/3_place.odb flow/lib/abstract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/abstract.tcl,abstract_fast,CORNER=fast)

$(LANE_DIR)/srm_lane_typical.lib: $(LANE_DIR)/3_place.odb flow/lib/abstract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/abstract.tcl,abstract_typical,CORNER=typical)

LANE_VIEWS := $(LANE_DIR)/srm_lane.lef $(LANE_DIR)/srm_lane_slow.lib $(LANE_DIR)/srm_lane_fast.lib $(LANE_DIR)/srm_lane_typical.lib

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(LANE_VIEWS) flow/srm_top/floorplan.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(TOP_SETUP)
	$(call stage,srm_top,flow/srm_top/floorplan.tcl,2_1_floorplan)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_1_floorplan.odb flow/srm_top/pdn.tcl $(TOP_SETUP)
	$(call stage,srm_top,flow/srm_top/pdn.tcl,2_2_pdn)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call stage,srm_top,flow/lib/place.tcl,3_place)

# FLOORPLAN AND SCAN CHECK
lane-check: $(LANE_DIR)/3_place.odb
	BLOCK=srm_lane BUILD_DIR=$(LANE_DIR) ODB=$(LANE_DIR)/3_place.odb \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl

top-check: $(TOP_DIR)/3_place.odb
	BLOCK=srm_top BUILD_DIR=$(TOP_DIR) ODB=$(TOP_DIR)/3_place.odb \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl

# LAYOUT PICTURES
# $(call picture,block,stage,lefs)
picture = BLOCK=$(1) ODB=$(FLOW_BUILD)/$(1)/$(2).odb DEF=$(FLOW_BUILD)/$(1)/$(2).def \
  $(OPENROAD) -exit -no_init -no_splash flow/lib/picture.tcl > /dev/null && \
  klayout -zz -r flow/lib/picture.py -rd def=$(FLOW_BUILD)/$(1)/$(2).def -rd lefs="$(3)" \
  -rd png=$(FLOW_BUILD)/$(1)/reports/$(2).png -rd width=1600 -rd height=$(4)

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
LANE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_128x64.lef
TOP_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram7_256x256.lef $(ASAP7_LEF)/fakeregfile_64x64.lef $(abspath $(LANE_DIR)/srm_lane.lef)

$(LANE_DIR)/reports/%.png: $(LANE_DIR)/%.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call picture,srm_lane,$*,$(LANE_LEFS),1200)

$(TOP_DIR)/reports/%.png: $(TOP_DIR)/%.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call picture,srm_top,$*,$(TOP_LEFS),700)

lane-picture: $(LANE_DIR)/reports/3_place.png
top-picture: $(TOP_DIR)/reports/3_place.png
