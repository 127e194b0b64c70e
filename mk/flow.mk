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

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-clock lane-grt lane-route lane-repair lane-eco lane-final lane-gds \
        lane-views lane-abstract lane-clock-views lane-check lane-check-demo top-synth top-floorplan top-pdn top-place top-clock top-grt top-repair \
        top-route top-route-repair top-eco top-final top-gds top-check lane-picture top-picture

lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_1_floorplan.odb
lane-pdn: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb
lane-clock: $(LANE_DIR)/4_clock.odb
lane-grt: $(LANE_DIR)/5_1_grt.odb
lane-route: $(LANE_DIR)/5_2_route.odb
lane-repair: $(LANE_DIR)/5_2_repair.odb
lane-eco: $(LANE_DIR)/5_3_eco.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/6_final.gds
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-clock: $(TOP_DIR)/4_clock.odb
top-grt: $(TOP_DIR)/5_1_grt.odb
top-route-repair: $(TOP_DIR)/5_2_repair.odb
top-repair: $(TOP_DIR)/5_1_repair.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds

# THREAD COUNTS
# Every stage runs at a thread count of its own, whatever THREADS the caller gives, so that one
# commit builds one database. Target-specific values reach a stage's prerequisites too, so each
# stage sets its own.
STAGE_THREADS := 8
LANE_ROUTE_THREADS := 7
TOP_ROUTE_THREADS := 12
VIEW_THREADS := 4

$(LANE_DIR)/2_1_floorplan.odb $(LANE_DIR)/2_floorplan.odb $(LANE_DIR)/3_place.odb $(LANE_DIR)/4_clock.odb \
  $(LANE_DIR)/5_1_grt.odb $(LANE_DIR)/5_3_eco.odb $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v \
  $(LANE_DIR)/6_final.spef \
  $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_place.odb $(TOP_DIR)/4_clock.odb \
  $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_1_repair.odb $(TOP_DIR)/5_2_repair.odb $(TOP_DIR)/5_3_eco.odb \
  $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: \
  override THREADS := $(STAGE_THREADS)
$(LANE_DIR)/5_2_route.odb $(LANE_DIR)/5_2_repair.odb: override THREADS := $(LANE_ROUTE_THREADS)
$(TOP_DIR)/5_2_route.odb: override THREADS := $(TOP_ROUTE_THREADS)
$(LANE_DIR)/srm_lane.lef $(LANE_DIR)/srm_lane_slow.lib $(LANE_DIR)/srm_lane_fast.lib $(LANE_DIR)/srm_lane_typical.lib \
  $(LANE_DIR)/place/srm_lane.lef $(LANE_DIR)/place/srm_lane_slow.lib $(LANE_DIR)/place/srm_lane_fast.lib \
  $(LANE_DIR)/place/srm_lane_typical.lib $(LANE_DIR)/clock/srm_lane.lef $(LANE_DIR)/clock/srm_lane_slow.lib \
  $(LANE_DIR)/clock/srm_lane_fast.lib $(LANE_DIR)/clock/srm_lane_typical.lib: override THREADS := $(VIEW_THREADS)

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

# The synthesised top timed without wires, as synthesised and with its drivers repaired, for
# the depth of its paths before placement. It writes only its log.
.PHONY: top-synth-timing
top-synth-timing: $(TOP_DIR)/1_synth.v $(LANE_VIEWS)
	$(call top_stage,flow/synth_timing.tcl,1_synth_timing)
	grep -E '^(SYNTHESIS TIMING|worst slack|tns|[a-z_]+ +slack)' $(TOP_DIR)/logs/1_synth_timing.log

# OPENROAD STAGES
# $(call stage,block,script,log name[,more environment[,build folder]])
# The build folder is the block's name unless a revision of the block names its own.
stage = mkdir -p $(FLOW_BUILD)/$(or $(5),$(1))/logs && BLOCK=$(1) BUILD_DIR=$(FLOW_BUILD)/$(or $(5),$(1)) $(4) \
  $(OPENROAD) -exit -no_init -no_splash $(2) > $(FLOW_BUILD)/$(or $(5),$(1))/logs/$(3).log 2>&1 \
  || (tail -30 $(FLOW_BUILD)/$(or $(5),$(1))/logs/$(3).log; false)

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_DIR)/1_synth.v flow/srm_lane/floorplan.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(LANE_SETUP)
	$(call stage,srm_lane,flow/srm_lane/floorplan.tcl,2_1_floorplan)

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/2_1_floorplan.odb flow/srm_lane/pdn.tcl $(LANE_SETUP)
	$(call stage,srm_lane,flow/srm_lane/pdn.tcl,2_2_pdn)

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/place.tcl,3_place)

$(LANE_DIR)/4_clock.odb: $(LANE_DIR)/3_place.odb flow/lib/clock.tcl flow/srm_lane/clock.tcl flow/lib/sram_clock.tcl \
  flow/lib/scan.tcl flow/lib/floorplan.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/clock.tcl,4_clock)

$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/4_clock.odb flow/lib/route.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/route.tcl,5_1_grt)

$(LANE_DIR)/5_2_route.odb: $(LANE_DIR)/5_1_grt.odb flow/lib/detail_route.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/detail_route.tcl,5_2_route)

# The last timing misses are repaired by threshold swaps on the routed lane's extracted wires
# (flow/lib/eco.tcl). A repair of hold with buffers and a route of only the changed nets
# (flow/lib/route_eco.tcl, make lane-repair) stopped in each attempt on a pin without access point
# (run lane_route_9), so no later stage reads it yet.
$(LANE_DIR)/5_2_repair.odb: $(LANE_DIR)/5_2_route.odb flow/lib/route_eco.tcl flow/lib/extract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/extract.tcl,5_2_repair_extract,EXTRACT_STAGE=5_2_route EXTRACT_SPEF=$(LANE_DIR)/5_2_route.spef)
	$(call stage,srm_lane,flow/lib/route_eco.tcl,5_2_repair,ECO_SPEF=$(LANE_DIR)/5_2_route.spef ECO_REPAIR_DESIGN=0 ECO_HOLD_MARGIN=4)

$(LANE_DIR)/5_3_eco.odb: $(LANE_DIR)/5_2_route.odb flow/lib/eco.tcl flow/lib/extract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/extract.tcl,5_3_eco_extract,EXTRACT_STAGE=5_2_route EXTRACT_SPEF=$(LANE_DIR)/5_3_eco_before.spef)
	$(call stage,srm_lane,flow/lib/eco.tcl,5_3_eco)

$(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef &: \
  $(LANE_DIR)/5_3_eco.odb flow/lib/final.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call stage,srm_lane,flow/lib/final.tcl,6_final)

# GDS
# $(call gds,block,lefs,gds files[,build folder])
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
gds = klayout -zz -r flow/lib/gds.py -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd def=$(FLOW_BUILD)/$(or $(4),$(1))/6_final.def \
  -rd top=$(1) -rd lefs="$(abspath $(2))" -rd gds="$(abspath $(3))" -rd empty='fake(ram|regfile).*' \
  -rd out=$(FLOW_BUILD)/$(or $(4),$(1))/6_final.gds > $(FLOW_BUILD)/$(or $(4),$(1))/logs/6_gds.log 2>&1 \
  || (tail -20 $(FLOW_BUILD)/$(or $(4),$(1))/logs/6_gds.log; rm -f $(FLOW_BUILD)/$(or $(4),$(1))/6_final.gds; false)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.def flow/lib/gds.py
	$(call gds,srm_lane,$(CELL_LEFS) $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_128x64.lef,$(CELL_GDS))

# LANE VIEWS
# The top reads the routed lane through its abstract, one timing model a corner (each written in
# a session of its own), its netlist and its parasitics. Views of the placed lane, in place/,
# let the top's constraints be checked before the lane is routed.
# $(call views,source stage,view folder,corner)
views = $(call stage,srm_lane,flow/lib/abstract.tcl,views_$(1)_$(3),VIEW_SOURCE=$(1) VIEW_DIR=$(2) CORNER=$(3))

LANE_VIEW_DIR ?= $(LANE_DIR)
LANE_VIEWS := $(LANE_VIEW_DIR)/srm_lane.lef $(LANE_VIEW_DIR)/srm_lane_slow.lib $(LANE_VIEW_DIR)/srm_lane_fast.lib \
  $(LANE_VIEW_DIR)/srm_lane_typical.lib
LANE_EARLY_VIEWS := $(LANE_DIR)/place/srm_lane.lef $(LANE_DIR)/place/srm_lane_slow.lib \
  $(LANE_DIR)/place/srm_lane_fast.lib $(LANE_DIR)/place/srm_lane_typical.lib

$(LANE_DIR)/srm_lane.lef $(LANE_DIR)/srm_lane_slow.lib &: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef \
  flow/lib/abstract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call views,6_final,$(LANE_DIR),slow)

$(LANE_DIR)/srm_lane_%.lib: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef flow/lib/abstract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call views,6_final,$(LANE_DIR),$*)

$(LANE_DIR)/place/srm_lane.lef $(LANE_DIR)/place/srm_lane_slow.lib &: $(LANE_DIR)/3_place.odb flow/lib/abstract.tcl \
  $(LANE_SETUP) $(LANE_SDC)
	$(call views,3_place,$(LANE_DIR)/place,slow)

$(LANE_DIR)/place/srm_lane_%.lib: $(LANE_DIR)/3_place.odb flow/lib/abstract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call views,3_place,$(LANE_DIR)/place,$*)

# Views of the lane's clock stage, in clock/, carry its built tree's insertion delay, so that the
# top's tree can be built and balanced while the lane is still being routed.
LANE_CLOCK_VIEWS := $(LANE_DIR)/clock/srm_lane.lef $(LANE_DIR)/clock/srm_lane_slow.lib \
  $(LANE_DIR)/clock/srm_lane_fast.lib $(LANE_DIR)/clock/srm_lane_typical.lib

$(LANE_DIR)/clock/srm_lane.lef $(LANE_DIR)/clock/srm_lane_slow.lib &: $(LANE_DIR)/4_clock.odb flow/lib/abstract.tcl \
  $(LANE_SETUP) $(LANE_SDC)
	$(call views,4_clock,$(LANE_DIR)/clock,slow)

$(LANE_DIR)/clock/srm_lane_%.lib: $(LANE_DIR)/4_clock.odb flow/lib/abstract.tcl $(LANE_SETUP) $(LANE_SDC)
	$(call views,4_clock,$(LANE_DIR)/clock,$*)

lane-clock-views: $(LANE_CLOCK_VIEWS)

lane-views: $(LANE_DIR)/srm_lane.lef $(LANE_DIR)/srm_lane_slow.lib $(LANE_DIR)/srm_lane_fast.lib \
  $(LANE_DIR)/srm_lane_typical.lib $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef $(LANE_DIR)/6_final.gds
lane-abstract: $(LANE_EARLY_VIEWS)

# TOP STAGES
# The top reads the lane's routed views from LANE_VIEW_DIR.
top_stage = $(call stage,srm_top,$(1),$(2),HARD_VIEWS=$(LANE_VIEW_DIR))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(LANE_VIEWS) flow/srm_top/floorplan.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(TOP_SETUP)
	$(call top_stage,flow/srm_top/floorplan.tcl,2_1_floorplan)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_1_floorplan.odb flow/srm_top/pdn.tcl $(TOP_SETUP)
	$(call top_stage,flow/srm_top/pdn.tcl,2_2_pdn)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl flow/lib/floorplan.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,flow/lib/place.tcl,3_place)

$(TOP_DIR)/4_clock.odb: $(TOP_DIR)/3_place.odb flow/lib/clock.tcl flow/srm_top/clock.tcl flow/lib/sram_clock.tcl \
  flow/lib/scan.tcl flow/lib/floorplan.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,flow/lib/clock.tcl,4_clock)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_clock.odb flow/lib/route.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,flow/lib/route.tcl,5_1_grt)

# Repair on the global route's parasitics (flow/lib/route_repair.tcl) gives the top's timing after
# repair in minutes. Its incremental route hides the congestion that the new buffers add, and
# detailed routing from it did not converge (run top_route_4), so no later stage reads it.
$(TOP_DIR)/5_1_repair.odb: $(TOP_DIR)/5_1_grt.odb flow/lib/route_repair.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,flow/lib/route_repair.tcl,5_1_repair)

# The top routes its clock first, so its readiness is judged on the congestion map.
$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/reports/5_1_congestion.png flow/lib/detail_route.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,flow/lib/detail_route.tcl,5_2_route)

# Repair on the routed top (flow/lib/route_eco.tcl): slew and hold on the extracted wires, with
# only the changed nets routed again. No later stage reads it: on top_route_1 its detailed route
# had 21,192 violations at 40% of its first iteration and stopped on a pin with no access point
# (run top_eco_1).
$(TOP_DIR)/5_2_repair.odb: $(TOP_DIR)/5_2_route.odb flow/lib/route_eco.tcl flow/lib/extract.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call stage,srm_top,flow/lib/extract.tcl,5_2_repair_extract,HARD_VIEWS=$(LANE_VIEW_DIR) EXTRACT_STAGE=5_2_route EXTRACT_SPEF=$(TOP_DIR)/5_2_route.spef)
	$(call stage,srm_top,flow/lib/route_eco.tcl,5_2_repair,HARD_VIEWS=$(LANE_VIEW_DIR) ECO_SPEF=$(TOP_DIR)/5_2_route.spef)

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_2_route.odb flow/lib/eco.tcl flow/lib/extract.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call stage,srm_top,flow/lib/extract.tcl,5_3_eco_extract,HARD_VIEWS=$(LANE_VIEW_DIR) EXTRACT_STAGE=5_2_route EXTRACT_SPEF=$(TOP_DIR)/5_3_eco_before.spef)
	$(call top_stage,flow/lib/eco.tcl,5_3_eco)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: \
  $(TOP_DIR)/5_3_eco.odb flow/lib/final.tcl $(TOP_SETUP) $(TOP_SDC)
	$(call top_stage,flow/lib/final.tcl,6_final)

# The lane's layout is always the routed one, whichever views the top was built on.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def flow/lib/gds.py $(LANE_DIR)/6_final.gds $(LANE_DIR)/srm_lane.lef
	$(call gds,srm_top,$(CELL_LEFS) $(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeregfile_64x64.lef \
	  $(LANE_DIR)/srm_lane.lef,$(CELL_GDS) $(LANE_DIR)/6_final.gds)

# FLOORPLAN AND SCAN CHECK
lane-check: $(LANE_DIR)/3_place.odb
	BLOCK=srm_lane BUILD_DIR=$(LANE_DIR) ODB=$(LANE_DIR)/3_place.odb \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl

# The check must fail on a copy of the placed lane with known faults.
lane-check-demo: $(LANE_DIR)/3_place.odb
	BLOCK=srm_lane ODB=$(LANE_DIR)/3_place.odb OUT=$(LANE_DIR)/check_demo.odb \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan_demo.tcl
	! BLOCK=srm_lane BUILD_DIR=$(LANE_DIR) ODB=$(LANE_DIR)/check_demo.odb \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl > $(LANE_DIR)/logs/check_demo.log
	grep '^FAIL' $(LANE_DIR)/logs/check_demo.log
	grep -q '^FAIL chain_groups/' $(LANE_DIR)/logs/check_demo.log
	grep -q '^FAIL chain/' $(LANE_DIR)/logs/check_demo.log
	grep -q '^FAIL orientation/' $(LANE_DIR)/logs/check_demo.log

top-check: $(TOP_DIR)/3_place.odb
	BLOCK=srm_top BUILD_DIR=$(TOP_DIR) ODB=$(TOP_DIR)/3_place.odb \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl

# LAYOUT PICTURES
# $(call picture,block,stage,lefs)
# The picture's DEF goes to reports/: written over the final stage's own DEF, it made the GDS
# look out of date to make, which would then stream it again.
picture = BLOCK=$(1) ODB=$(FLOW_BUILD)/$(1)/$(2).odb DEF=$(FLOW_BUILD)/$(1)/reports/$(2).def \
  $(OPENROAD) -exit -no_init -no_splash flow/lib/picture.tcl > /dev/null && \
  klayout -zz -r flow/lib/picture.py -rd def=$(FLOW_BUILD)/$(1)/reports/$(2).def -rd lefs="$(3)" \
  -rd png=$(FLOW_BUILD)/$(1)/reports/$(2).png -rd width=1600 -rd height=$(4)

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
LANE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_128x64.lef
TOP_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(ASAP7_LEF)/fakeram7_256x256.lef $(ASAP7_LEF)/fakeregfile_64x64.lef $(abspath $(LANE_VIEW_DIR)/srm_lane.lef)

$(LANE_DIR)/reports/%.png: $(LANE_DIR)/%.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call picture,srm_lane,$*,$(LANE_LEFS),1200)

$(TOP_DIR)/reports/%.png: $(TOP_DIR)/%.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call picture,srm_top,$*,$(TOP_LEFS),700)

lane-picture: $(LANE_DIR)/reports/3_place.png
top-picture: $(TOP_DIR)/reports/3_place.png

# CONGESTION MAPS
# Edge use of the global route against the tracks, from the route guides (flow/lib/congestion_map.py).
adjustments = $(shell sed -n 's/^set layer_adjustments {\(.*\)}.*/\1/p' flow/$(1)/setup.tcl)
$(FLOW_BUILD)/%/reports/5_1_congestion.png: $(FLOW_BUILD)/%/5_1_grt.odb flow/lib/congestion_map.py
	set -o pipefail; $(OPENROAD) -python -exit -no_splash flow/lib/congestion_map.py $< $@ $(@D)/5_1_congestion_map.txt \
	  $(call adjustments,$*) 2>&1 | grep -v '^swig/python detected a memory leak'

lane-congestion: $(LANE_DIR)/reports/5_1_congestion.png
top-congestion: $(TOP_DIR)/reports/5_1_congestion.png
.PHONY: lane-congestion top-congestion

# Nets of the top's global route across the band at each window SRAM and the die's middle, by unit,
# against the tracks there (flow/lib/cut_demand.py).
$(TOP_DIR)/reports/5_1_cuts.txt: $(TOP_DIR)/5_1_grt.odb flow/lib/cut_demand.py
	set -o pipefail; $(OPENROAD) -python -exit -no_splash flow/lib/cut_demand.py $< $@ -- $(call adjustments,srm_top) \
	  2>&1 | grep -v '^swig/python detected a memory leak'

top-cuts: $(TOP_DIR)/reports/5_1_cuts.txt
.PHONY: top-cuts

# A diagnostic global route of the clock stage (flow/lib/route_diagnostic.tcl) and its map, in
# diagnostic/. It is no flow stage, and no later stage reads it.
$(FLOW_BUILD)/%/diagnostic/5_1_grt.odb: $(FLOW_BUILD)/%/4_clock.odb flow/lib/route_diagnostic.tcl
	mkdir -p $(@D)
	BLOCK=$* BUILD_DIR=$(FLOW_BUILD)/$* HARD_VIEWS=$(LANE_VIEW_DIR) DIAGNOSTIC_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash \
	  flow/lib/route_diagnostic.tcl > $(@D)/grt.log 2>&1 || (tail -20 $(@D)/grt.log; false)

$(FLOW_BUILD)/%/diagnostic/congestion.png: $(FLOW_BUILD)/%/diagnostic/5_1_grt.odb flow/lib/congestion_map.py
	set -o pipefail; $(OPENROAD) -python -exit -no_splash flow/lib/congestion_map.py $< $@ $(@D)/congestion_map.txt \
	  $(call adjustments,$*) 2>&1 | grep -v '^swig/python detected a memory leak'

.PRECIOUS: $(FLOW_BUILD)/%/diagnostic/5_1_grt.odb
top-route-diagnostic: $(TOP_DIR)/diagnostic/congestion.png
.PHONY: top-route-diagnostic
