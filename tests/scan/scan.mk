# ==============================================================================
#  scan.mk  Scan shift simulation of the gate netlists
# ==============================================================================

SCAN_DIR           ?= build/scan_sim
SCAN_SLICE_NETLIST ?= build/hcu_slice/7_final.v
SCAN_SLICE_CHAINS  ?= build/hcu_slice/scan_chains.txt
SCAN_TOP_NETLIST   ?= build/hcu/7_final.v
SCAN_TOP_CHAINS    ?= build/hcu/scan_chains.txt
SCAN_SIM           ?= icarus
SCAN_JOBS          ?= 4
SCAN_TIMEOUT       ?= 600
VERILATOR          ?= verilator

# Slice instances in the order of their scan ports after the top's own
SCAN_SLICES = u_slice_nw u_slice_ne u_slice_sw u_slice_se

SCAN_CELLS   = $(SCAN_DIR)/cells.v
SCAN_BROKEN  = tests/cases/scan_broken
SCAN_RUN     = SCAN_SIM=$(SCAN_SIM) VERILATOR="$(VERILATOR)" SCAN_CELLS=$(SCAN_CELLS) SCAN_JOBS=$(SCAN_JOBS) \
               SCAN_TIMEOUT=$(SCAN_TIMEOUT) tests/scan/run_scan.sh

# ------------------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------------------

SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT RVT SLVT, \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                 $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz)
SCAN_LEFS    = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(SCAN_CELLS): tests/scan/cell_models.py
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/cell_models.py --out $@.part $(addprefix --lef ,$(SCAN_LEFS)) $(SCAN_LIBERTY)
	mv $@.part $@

# ------------------------------------------------------------------------------
#  Levels
# ------------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-slice scan-sim-unit scan-sim-bad scan-netlists-placed

scan-sim: scan-sim-slice scan-sim-unit scan-sim-bad

scan-sim-slice: $(SCAN_CELLS)
	$(SCAN_RUN) $(SCAN_DIR)/hcu_slice hcu_slice $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)

scan-sim-unit: $(SCAN_CELLS)
	$(SCAN_RUN) $(SCAN_DIR)/hcu hcu $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	    hcu_slice $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS) $(SCAN_SLICES)

# ------------------------------------------------------------------------------
#  Broken chains
# ------------------------------------------------------------------------------

# The slice netlist with the faults of the case must fail on exactly the
# chains that its expected list names, by the bench's own verdict.
scan-sim-bad: $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)/broken
	python3 tests/scan/break_chain.py --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS) \
	    --faults $(SCAN_BROKEN)/faults.txt --out $(SCAN_DIR)/broken/hcu_slice.v
	@$(SCAN_RUN) $(SCAN_DIR)/broken/sim hcu_slice $(SCAN_DIR)/broken/hcu_slice.v $(SCAN_SLICE_CHAINS); \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "scan-sim-bad: the bench gave exit $$status, not a failing verdict"; exit 1; \
	fi; \
	awk '$$9 == "FAIL" {print $$1, ($$7 > 0 ? "yes" : "no"), ($$8 > 0 ? "yes" : "no")}' \
	    $(SCAN_DIR)/broken/sim/run.log > $(SCAN_DIR)/broken/failed.txt; \
	grep -v '^\s*\(#\|$$\)' $(SCAN_BROKEN)/expected.txt | awk '{print $$1, $$2, $$3}' > $(SCAN_DIR)/broken/expected.txt; \
	if diff $(SCAN_DIR)/broken/expected.txt $(SCAN_DIR)/broken/failed.txt; then \
	    echo "scan-sim-bad: the broken chains failed, as they must"; \
	else \
	    echo "scan-sim-bad: failing chains differ from $(SCAN_BROKEN)/expected.txt"; exit 1; \
	fi

# ------------------------------------------------------------------------------
#  Placed netlists
# ------------------------------------------------------------------------------

# For a level whose final stage has not run, a netlist of the placed
# database stands in (SCAN_SLICE_NETLIST=$(SCAN_DIR)/hcu_slice_place.v).
scan-netlists-placed:
	@mkdir -p $(SCAN_DIR)
	DATABASE=build/hcu_slice/3_place.odb NETLIST=$(SCAN_DIR)/hcu_slice_place.v \
	    $(OPENROAD) -threads 1 tests/scan/write_netlist.tcl
	DATABASE=build/hcu/3_place.odb NETLIST=$(SCAN_DIR)/hcu_place.v \
	    $(OPENROAD) -threads 1 tests/scan/write_netlist.tcl
