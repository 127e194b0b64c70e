# PROJECT CHECKS
# The targets that the sign-off command does not judge, the scan shift simulation and flat
# timing across the lanes. They read the databases of STAGE and never start a flow stage.

STAGE ?= 6_final
CHECK_BUILD ?= build
CHECK_DIR ?= build/checks
LANE_SIGNOFF ?= build/signoff/srm_lane
TOP_SIGNOFF ?= build/signoff/srm_top
STA ?= sta

.PHONY: targets scan-sim scan-sim-lane scan-sim-top flat-timing checks-always

# TARGETS
targets:
	$(OPENROAD) -python -exit -no_splash scripts/targets.py \
	  --lane $(CHECK_BUILD)/srm_lane/$(STAGE).odb --top $(CHECK_BUILD)/srm_top/$(STAGE).odb \
	  --lane-signoff $(LANE_SIGNOFF) --top-signoff $(TOP_SIGNOFF)

# SCAN SHIFT SIMULATION
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_LANE_NETLIST ?= $(SCAN_DIR)/srm_lane_$(STAGE).v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/srm_top_$(STAGE).v
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
SCAN_MODELS = --cells $(SCAN_DIR)/cells.v scripts/scan_icg.v --macros $(wildcard sim/macros/*.sv)

$(SCAN_DIR)/cells.v:
	mkdir -p $(SCAN_DIR)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $(SCAN_LIBS); write_verilog -noattr $@"

# Netlists are written again on every run, since a database is never a prerequisite here.
$(SCAN_DIR)/%_$(STAGE).v: checks-always
	@test -f $(CHECK_BUILD)/$*/$(STAGE).odb || { echo "scan $*: FAIL, $(CHECK_BUILD)/$*/$(STAGE).odb is missing"; exit 1; }
	mkdir -p $(SCAN_DIR)
	ODB=$(CHECK_BUILD)/$*/$(STAGE).odb NETLIST=$@ $(OPENROAD) -exit -no_init -no_splash scripts/write_netlist.tcl \
	  > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

scan-sim: scan-sim-lane scan-sim-top

scan-sim-lane: $(SCAN_DIR)/cells.v $(SCAN_LANE_NETLIST)
	$(PYTHON) scripts/scan_sim.py --level srm_lane --netlist $(SCAN_LANE_NETLIST) $(SCAN_MODELS) \
	  --work $(SCAN_DIR)/srm_lane --threads $(THREADS)

scan-sim-top: $(SCAN_DIR)/cells.v $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)
	$(PYTHON) scripts/scan_sim.py --level srm_top --netlist $(SCAN_TOP_NETLIST) --block-netlist $(SCAN_LANE_NETLIST) \
	  $(SCAN_MODELS) --work $(SCAN_DIR)/srm_top --threads $(THREADS)

# FLAT TIMING
# The platform has one set of extraction rules, so each level's SPEF serves both corners.
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_LANE_NETLIST ?= $(CHECK_BUILD)/srm_lane/$(STAGE).v
FLAT_TOP_NETLIST ?= $(CHECK_BUILD)/srm_top/$(STAGE).v
FLAT_LANE_SPEF ?= $(CHECK_BUILD)/srm_lane/$(STAGE).spef
FLAT_TOP_SPEF ?= $(CHECK_BUILD)/srm_top/$(STAGE).spef

# $(call flat_run,mode,corner), one session each
flat_run = MODE=$(1) CORNER=$(2) REPORT_DIR=$(FLAT_DIR)/$(1)_$(2) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF) \
  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 \
  || status=1; grep '^flat $(1) $(2):' $(FLAT_DIR)/$(1)_$(2).log \
  || { echo "flat $(1) $(2): FAIL, no result in $(FLAT_DIR)/$(1)_$(2).log"; status=1; }

flat-timing:
	@mkdir -p $(FLAT_DIR); status=0; \
	$(call flat_run,func,slow); \
	$(call flat_run,func,fast); \
	$(call flat_run,shift,slow); \
	$(call flat_run,shift,fast); \
	exit $$status
