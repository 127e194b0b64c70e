# FUNCTIONAL CHANGE RTL
# The change's RTL patch alone on a copy of the tree, which runs the base bench, the trace
# comparison and the four-state simulation with the abandon field never written.
ECO_RTL_TREE ?= build/eco/rtl_tree
ECO_TRACE_BUILD ?= build/eco/trace
ECO_RTL_FILES = $(sort $(wildcard $(ECO_RTL_TREE)/rtl/*.sv))

.PHONY: eco-rtl-tree eco-trace eco-rtl-test eco-rtl-four-state

eco-rtl-tree:
	rm -rf $(ECO_RTL_TREE)
	mkdir -p $(ECO_RTL_TREE)
	cp -r rtl tb model sim design.json designs signoff doc mk constraints $(ECO_RTL_TREE)/
	patch -p1 -s -d $(ECO_RTL_TREE) < eco/rtl.patch

# The change revision is the current side and this tree's base RTL the reference.
eco-trace: eco-rtl-tree
	cd $(ECO_RTL_TREE) && python3 sim/trace/compare_traces.py --reference-tree $(CURDIR) --runs $(TRACE_RUNS) \
	  --build $(abspath $(ECO_TRACE_BUILD)) --jobs $(SIM_THREADS)

# Every base bench run, by the sign-off command from the patched tree's own configuration
eco-rtl-test: eco-rtl-tree
	cd $(ECO_RTL_TREE) && $(SIGNOFF) run signoff/srm_top.toml --only design,bench --out $(abspath build/signoff/eco-rtl-test)

eco-rtl-four-state: eco-rtl-tree
	$(MAKE) four-state FOUR_STATE_RTL="$(ECO_RTL_FILES)" FOUR_STATE_DIR=build/eco/four_state
