# FOUR-STATE SIMULATION
# Icarus Verilog starts every register and memory word unknown, which Verilator cannot do.

IVERILOG ?= iverilog
VVP ?= vvp
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_TIME_LIMIT := 600
FOUR_STATE_RTL ?= $(foreach file,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard $(file)))
FOUR_STATE_SOURCES = $(filter %_pkg.sv,$(FOUR_STATE_RTL)) $(filter-out %_pkg.sv,$(FOUR_STATE_RTL)) \
  $(wildcard sim/macros/*.sv) sim/four_state/ICGx1_ASAP7_75t_L.sv sim/four_state/srm_four_state_tb.sv

.PHONY: four-state trace

# Icarus reports each constant select in an always_comb as a "sorry". The process is then
# sensitive to the whole vector, which costs time and changes no value, so those lines are only counted.
# Icarus 12.0, Debian's package, leaves a parent's net undriven where a child drives an unpacked
# array output (srm_regs current_valid), so it gives unknowns that the design does not have.
four-state:
	@command -v $(IVERILOG) > /dev/null || { echo "four-state: FAIL, $(IVERILOG) not found"; exit 1; }
	@version=$$($(IVERILOG) -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1); \
	[ "$${version:-0}" -ge 13 ] || { echo "four-state: FAIL, Icarus Verilog 13 or later needed, $(IVERILOG) is version $${version:-unknown}"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@start=$$(date +%s); \
	if ! $(IVERILOG) -g2012 -o $(FOUR_STATE_DIR)/four_state.vvp -s srm_four_state_tb $(FOUR_STATE_SOURCES) \
	    > $(FOUR_STATE_DIR)/compile.log 2>&1; then \
	  grep -v 'constant selects in always_\* processes' $(FOUR_STATE_DIR)/compile.log | head -20; \
	  echo "four-state: FAIL, Icarus did not compile the design, see $(FOUR_STATE_DIR)/compile.log"; exit 1; \
	fi; \
	echo "four-state: compiled, $$(grep -c 'constant selects in always_' $(FOUR_STATE_DIR)/compile.log) sensitivity notes," \
	  "$$(grep -vc 'constant selects in always_' $(FOUR_STATE_DIR)/compile.log) other compiler lines"; \
	timeout $(FOUR_STATE_TIME_LIMIT) $(VVP) -n $(FOUR_STATE_DIR)/four_state.vvp > $(FOUR_STATE_DIR)/run.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(four-state|FOUR-STATE)' $(FOUR_STATE_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/run.log; then \
	  echo "four-state: PASS in $$seconds s"; \
	else \
	  echo "four-state: FAIL (exit status $$status) in $$seconds s, see $(FOUR_STATE_DIR)/run.log"; exit 1; \
	fi

# TRACE COMPARISON
# The reference RTL: the first with the port repairs, after ab90584, the first that passed the
# testbench with the pipeline stages of both levels settled (runs/trace_reference.rst).
TRACE_REFERENCE ?= c846072
TRACE_RUNS ?= workload ties
SIM_THREADS ?= 2

TRACE_BUILD ?= build/trace

# TRACE_REFERENCE_TREE names an RTL tree (design.json and the files it lists) to use instead of a commit
trace:
	python3 sim/trace/compare_traces.py --reference $(TRACE_REFERENCE) --runs $(TRACE_RUNS) \
	  --build $(TRACE_BUILD) --jobs $(SIM_THREADS) $(if $(TRACE_REFERENCE_TREE),--reference-tree $(TRACE_REFERENCE_TREE))
