# ==============================================================================
#  reports.mk  Tables of the documents from a build
# ==============================================================================

# Each target reads a finished build. REPORT_BUILD names it, so that the
# tables can be made from a copy of an earlier build.
REPORT_BUILD   ?= build
REPORT_SIGNOFF ?= $(REPORT_BUILD)/signoff
REPORT_DIR     ?= build/reports
REPORT_OPENROAD = $(OPENROAD) -threads 1

.PHONY: spine-parts cell-kinds pin-sides dft-tables port-slack hold-groups hold-groups-bad \
        clock-segments clock-segments-bad power-table power-table-bad

# $(call report_bad,NAME,COMMAND,PATTERN,DIRECTORY)
# A case passes when its script exits non-zero and prints the line that
# PATTERN matches, so a crash for another reason does not count.
define report_bad
	@log=$(4)/$(1).log; \
	if ( $(2) ) > $$log 2>&1; then \
	    echo "FAIL $(1): the script passed a bad input"; echo $(1) >> $(4)/missed; \
	elif grep -q -E '$(strip $(3))' $$log; then \
	    echo "PASS $(1): $$(grep -E '$(strip $(3))' $$log | head -n 1 | cut -c1-140)"; \
	else \
	    tail -n 5 $$log; echo "FAIL $(1): the script failed for another reason"; echo $(1) >> $(4)/missed; \
	fi
endef

# $(call report_bad_end,TARGET,DIRECTORY)
define report_bad_end
	@if [ -s $(2)/missed ]; then echo "$(1): $$(wc -l < $(2)/missed) bad cases not caught"; exit 1; fi
	@echo "$(1): every bad case failed for its own reason"
endef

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

# ------------------------------------------------------------------------------
#  Tables of the documents
# ------------------------------------------------------------------------------

include scripts/doc_tables.mk

# ------------------------------------------------------------------------------
#  Hold cells of the top
# ------------------------------------------------------------------------------

# Each hold cell goes to the group of its path's startpoint. The count of the
# target check (scripts/targets/check_level.tcl), run on the same database,
# must equal the cells assigned. The sign-off database with its FF
# parasitics can be named instead, for example
# HOLD_DESIGN=$(REPORT_SIGNOFF)/hcu/layout/final.odb
# HOLD_PARASITICS=$(REPORT_SIGNOFF)/hcu/parasitics/FF.spef.
HOLD_DESIGN     ?= $(REPORT_BUILD)/hcu/7_final.odb
HOLD_PARASITICS ?= $(REPORT_BUILD)/hcu/7_final.spef
HOLD_SLICE_LIB  ?= $(REPORT_BUILD)/hcu_slice/hcu_slice_FF.lib
HOLD_DIR         = $(REPORT_DIR)/hold_groups
HOLD_BAD         = tests/cases/hold_groups_bad

# $(call hold_count,DIRECTORY)
hold_count = LEVEL=hcu THREADS=1 DESIGN=$(HOLD_DESIGN) FIGURES=$(1)/hcu.figures \
    $(REPORT_OPENROAD) scripts/targets/check_level.tcl > $(1)/count.log 2>&1 || true

# $(call hold_groups,REPORT,EDIT)
hold_groups = DESIGN=$(HOLD_DESIGN) PARASITICS=$(HOLD_PARASITICS) SLICE_LIB=$(HOLD_SLICE_LIB) \
    COUNT_LOG=$(dir $(1))count.log REPORT=$(1) EDIT=$(2) timeout 3600 $(REPORT_OPENROAD) scripts/hold_groups.tcl

hold-groups:
	@mkdir -p $(HOLD_DIR); rm -f $(HOLD_DIR)/*
	@$(call hold_count,$(HOLD_DIR))
	@$(call hold_groups,$(HOLD_DIR)/hold_groups.rst,) > $(HOLD_DIR)/hold_groups.log 2>&1 \
	    || { tail -n 20 $(HOLD_DIR)/hold_groups.log; exit 1; }
	@cat $(HOLD_DIR)/hold_groups.rst $(HOLD_DIR)/hold_groups.summary

# The doctored databases add a hold cell that the target check never saw,
# once fed from a lane input and once with its input open.
hold-groups-bad:
	@rm -rf $(HOLD_DIR)_bad; mkdir -p $(HOLD_DIR)_bad
	@$(call hold_count,$(HOLD_DIR)_bad)
	$(call report_bad,extra_cell,$(call hold_groups,$(HOLD_DIR)_bad/extra_cell.rst,$(HOLD_BAD)/extra_cell.tcl),\
	    count mismatch.* against [0-9]+ counted by the target check,$(HOLD_DIR)_bad)
	$(call report_bad,open_cell,$(call hold_groups,$(HOLD_DIR)_bad/open_cell.rst,$(HOLD_BAD)/open_cell.tcl),\
	    hold_groups: hold999999/A is not connected,$(HOLD_DIR)_bad)
	$(call report_bad_end,hold-groups-bad,$(HOLD_DIR)_bad)

# ------------------------------------------------------------------------------
#  Clock insertion by segment
# ------------------------------------------------------------------------------

# Both levels' sign-off netlists and parasitics, flat, in func mode at SS
# and FF, one session for each corner.
CLOCK_DIR = $(REPORT_DIR)/clock_segments
CLOCK_BAD = tests/cases/clock_segments_bad

clock-segments:
	@mkdir -p $(CLOCK_DIR); rm -f $(CLOCK_DIR)/*
	@for corner in SS FF; do \
	    CORNER=$$corner MODE=func OUTPUT=$(CLOCK_DIR)/$$corner.csv \
	    SLICE_NETLIST=$(REPORT_SIGNOFF)/hcu_slice/layout/final.v SLICE_SPEF=$(REPORT_SIGNOFF)/hcu_slice/parasitics/$$corner.spef \
	    TOP_NETLIST=$(REPORT_SIGNOFF)/hcu/layout/final.v TOP_SPEF=$(REPORT_SIGNOFF)/hcu/parasitics/$$corner.spef \
	    timeout 3600 $(STA) -no_splash -exit scripts/clock_segments.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 & \
	done; wait
	@for corner in SS FF; do \
	    test -s $(CLOCK_DIR)/$$corner.csv || { tail -n 20 $(CLOCK_DIR)/$$corner.log; exit 1; }; \
	done
	tclsh scripts/clock_segments_table.tcl $(CLOCK_DIR)/clock_segments.rst $(CLOCK_DIR)/clock_segments.csv \
	    $(CLOCK_DIR)/SS.csv $(CLOCK_DIR)/FF.csv

# The table must refuse a corner whose output was cut short.
clock-segments-bad:
	@rm -rf $(CLOCK_DIR)_bad; mkdir -p $(CLOCK_DIR)_bad
	$(call report_bad,truncated,tclsh scripts/clock_segments_table.tcl \
	    $(CLOCK_DIR)_bad/table.rst $(CLOCK_DIR)_bad/table.csv $(CLOCK_BAD)/SS.csv $(CLOCK_BAD)/FF_truncated.csv,\
	    clock_segments_table: .*FF_truncated.csv: cannot read,$(CLOCK_DIR)_bad)
	$(call report_bad_end,clock-segments-bad,$(CLOCK_DIR)_bad)

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------

# Sign-off's power figures of both levels at the workload's activity
POWER_BAD = tests/cases/power_table_bad

power-table:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/power_table.py --top $(REPORT_SIGNOFF)/hcu/report.json \
	    --slice $(REPORT_SIGNOFF)/hcu_slice/report.json \
	    --rst $(REPORT_DIR)/power.rst --csv $(REPORT_DIR)/power.csv

power-table-bad:
	@rm -rf $(REPORT_DIR)/power_bad; mkdir -p $(REPORT_DIR)/power_bad
	$(call report_bad,missing,python3 scripts/power_table.py --top $(POWER_BAD)/no_power.json \
	    --slice $(POWER_BAD)/no_power.json --rst $(REPORT_DIR)/power_bad/power.rst --csv $(REPORT_DIR)/power_bad/power.csv,\
	    power_table: .*no_power.json has no power section,$(REPORT_DIR)/power_bad)
	$(call report_bad_end,power-table-bad,$(REPORT_DIR)/power_bad)
