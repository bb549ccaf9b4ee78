# ==============================================================================
#  reports.mk  Tables of the documents from a build
# ==============================================================================

# Each target reads a finished build. REPORT_BUILD names it, so that the
# tables can be made from a copy of an earlier build.
REPORT_BUILD   ?= build
REPORT_SIGNOFF ?= $(REPORT_BUILD)/signoff
REPORT_DIR     ?= build/reports
REPORT_OPENROAD = $(OPENROAD) -threads 1

.PHONY: spine-parts cell-kinds pin-sides dft-tables port-slack

# ------------------------------------------------------------------------------
#  Size
# ------------------------------------------------------------------------------

spine-parts:
	@mkdir -p $(REPORT_DIR)
	REPORT=$(REPORT_DIR)/spine_parts.txt $(YOSYS) -c scripts/spine_parts.tcl > $(REPORT_DIR)/spine_parts.log 2>&1 \
	    || { tail -n 20 $(REPORT_DIR)/spine_parts.log; exit 1; }
	@cat $(REPORT_DIR)/spine_parts.txt

cell-kinds:
	@mkdir -p $(REPORT_DIR)
	@for level in hcu_slice hcu; do \
	    DESIGN=$(REPORT_BUILD)/$$level/7_final.odb REPORT=$(REPORT_DIR)/cell_kinds_$$level.txt \
	        $(REPORT_OPENROAD) scripts/cell_kinds.tcl > $(REPORT_DIR)/cell_kinds_$$level.log 2>&1 \
	        || { tail -n 5 $(REPORT_DIR)/cell_kinds_$$level.log; exit 1; }; \
	    cat $(REPORT_DIR)/cell_kinds_$$level.txt; \
	done

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

pin-sides:
	@mkdir -p $(REPORT_DIR)
	@for level in hcu hcu_slice; do \
	    DESIGN=$(REPORT_BUILD)/$$level/7_final.odb REPORT=$(REPORT_DIR)/pin_sides_$$level.txt \
	        $(REPORT_OPENROAD) scripts/pin_sides.tcl > $(REPORT_DIR)/pin_sides_$$level.log 2>&1 \
	        || { tail -n 5 $(REPORT_DIR)/pin_sides_$$level.log; exit 1; }; \
	    cat $(REPORT_DIR)/pin_sides_$$level.txt; \
	done

# ------------------------------------------------------------------------------
#  Scan and BIST
# ------------------------------------------------------------------------------

dft-tables:
	@mkdir -p $(REPORT_DIR)
	TOP_DB=$(REPORT_BUILD)/hcu/7_final.odb SLICE_DB=$(REPORT_BUILD)/hcu_slice/7_final.odb \
	    TOP_CHAINS=$(REPORT_BUILD)/hcu/scan_chains.txt SLICE_CHAINS=$(REPORT_BUILD)/hcu_slice/scan_chains.txt \
	    OUTPUT=$(REPORT_DIR) $(REPORT_OPENROAD) scripts/dft_tables.tcl > $(REPORT_DIR)/dft_tables.log 2>&1 \
	    || { tail -n 5 $(REPORT_DIR)/dft_tables.log; exit 1; }
	@cat $(REPORT_DIR)/scan_chains.rst $(REPORT_DIR)/bist_macros.rst

# ------------------------------------------------------------------------------
#  Slice port slack
# ------------------------------------------------------------------------------

# The slice alone on its budgets and the flat unit, every mode at SS and FF,
# three sessions at a time, on the netlists and parasitics of sign-off.
PORT_SLACK_RUNS = $(foreach view,slice unit,$(foreach corner,SS FF,$(foreach mode,func bist shift,$(view)_$(corner)_$(mode))))

port-slack:
	@mkdir -p $(REPORT_DIR)/port_slack; rm -f $(REPORT_DIR)/port_slack/*
	@printf '%s\n' $(PORT_SLACK_RUNS) | xargs -P 3 -I RUN sh -c ' \
	    set -- $$(echo RUN | tr _ " "); \
	    VIEW=$$1 CORNER=$$2 MODE=$$3 REPORT=$(REPORT_DIR)/port_slack/RUN.rpt \
	    SLICE_NETLIST=$(REPORT_SIGNOFF)/hcu_slice/layout/final.v SLICE_SPEF=$(REPORT_SIGNOFF)/hcu_slice/parasitics/$$2.spef \
	    TOP_NETLIST=$(REPORT_SIGNOFF)/hcu/layout/final.v TOP_SPEF=$(REPORT_SIGNOFF)/hcu/parasitics/$$2.spef \
	    timeout 3600 $(STA) -no_splash -exit scripts/slice_port_slack.tcl > $(REPORT_DIR)/port_slack/RUN.log 2>&1' || true
	python3 scripts/slice_port_table.py $(REPORT_DIR)/port_slack > $(REPORT_DIR)/port_slack.rst
	@cat $(REPORT_DIR)/port_slack.rst
