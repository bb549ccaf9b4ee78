# ==============================================================================
#  bist.mk  Memory BIST simulation of the final netlists
# ==============================================================================

FINAL_TOP_NETLIST   ?= build/signoff/hcu/layout/final.v
FINAL_SLICE_NETLIST ?= build/signoff/hcu_slice/layout/final.v
NETLIST_COMMIT      ?= $(shell git rev-parse --short HEAD)
IVERILOG            ?= iverilog

BIST_DIR            ?= build/bist_sim
BIST_TOP_DEF        ?= $(dir $(FINAL_TOP_NETLIST))final.def
BIST_RUNS           ?= tests/cases/bist/runs.txt
BIST_BAD_RUNS       ?= tests/cases/bist_bad/runs.txt
BIST_TABLE          ?= runs/bist_table.rst
BIST_JOBS           ?= 3
BIST_TIMEOUT        ?= 900
BIST_VVP             = $(BIST_DIR)/hcu_bist_tb.vvp

BIST_CHECK = python3 tests/bist/bist_runs.py --vvp $(BIST_VVP) --def $(BIST_TOP_DEF) \
             --top-netlist $(FINAL_TOP_NETLIST) --slice-netlist $(FINAL_SLICE_NETLIST) \
             --commit $(NETLIST_COMMIT) --jobs $(BIST_JOBS) --timeout $(BIST_TIMEOUT)

.PHONY: bist-sim bist-sim-bad bist-sim-build

# ------------------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------------------

# The cell models are the scan simulation's, generated from the kit's Liberty.
# The build runs every time, since the netlists come from outside make.
bist-sim-build: $(SCAN_CELLS)
	@mkdir -p $(BIST_DIR)
	@for file in $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST); do \
	    test -s $$file || { echo "bist-sim: missing $$file"; exit 1; }; \
	done
	@rm -f $(BIST_VVP)
	@start=$$(date +%s); \
	timeout 600 $(IVERILOG) -g2012 -s hcu_bist_tb -o $(BIST_VVP) $(SCAN_CELLS) tb/fakeregfile_128x64.sv \
	    $(FINAL_SLICE_NETLIST) $(FINAL_TOP_NETLIST) rtl/hcu_pkg.sv tests/bist/hcu_bist_tb.sv \
	    > $(BIST_DIR)/compile.log 2>&1 \
	    || { tail -n 20 $(BIST_DIR)/compile.log; echo "bist-sim: compile failed"; exit 1; }; \
	echo "bist-sim: compiled in $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------------------

bist-sim: bist-sim-build
	$(BIST_CHECK) --runs $(BIST_RUNS) --out $(BIST_DIR)/runs --table $(BIST_TABLE)

# The expectations of the bad case are wrong on purpose. The target passes
# only when the check reports each of its runs as a mismatch of BIST_FAIL.
bist-sim-bad: bist-sim-build
	@mkdir -p $(BIST_DIR)/bad
	@$(BIST_CHECK) --runs $(BIST_BAD_RUNS) --out $(BIST_DIR)/bad --table $(BIST_DIR)/bad/table.rst \
	    > $(BIST_DIR)/bad/check.log 2>&1; \
	status=$$?; cat $(BIST_DIR)/bad/check.log; \
	runs=$$(grep -cv '^\s*\(#\|$$\)' $(BIST_BAD_RUNS)); \
	mismatches=$$(grep -c '^BIST CHECK MISMATCH' $(BIST_DIR)/bad/check.log); \
	if [ $$status -eq 1 ] && [ $$mismatches -eq $$runs ]; then \
	    echo "bist-sim-bad: all $$runs wrong expectations failed, as they must"; \
	else \
	    echo "bist-sim-bad: exit $$status with $$mismatches mismatches for $$runs runs"; exit 1; \
	fi
