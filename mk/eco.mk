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
