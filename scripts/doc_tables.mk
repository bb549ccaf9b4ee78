# ==============================================================================
#  doc_tables.mk  Document tables written from one build
# ==============================================================================

# BUILD is a finished build folder and BUILD_COMMIT the commit it was built
# from, which no build records. The hand-off tables also read the views,
# checks and broken copies that make handoff, handoff-check and
# handoff-check-bad wrote from that build (HANDOFF, HANDOFF_BAD). Every
# table is first written to DOC_STAGE, and the documents' copies are
# replaced only when all tables of the target were written.
BUILD        ?= build
BUILD_COMMIT ?=
DOC_WORK     ?= build/doc_tables
DOC_STAGE     = $(DOC_WORK)/stage
DOC_TABLE     = python3 scripts/doc_tables.py --build $(BUILD) --commit "$(BUILD_COMMIT)" --reports $(DOC_WORK) \
                --handoff $(HANDOFF) --handoff-bad $(HANDOFF_BAD)
DOC_BAD       = tests/cases/doc_tables_bad

DOC_RTL_TABLES     = doc/tables/plan_spine_parts.rst
DOC_BUILD_TABLES   = doc/tables/plan_partitions.rst doc/tables/plan_cell_kinds.rst \
                     doc/tables/integration_pins_hcu.rst doc/tables/integration_pins_slice.rst \
                     doc/tables/integration_supply_pins.rst doc/tables/integration_ir_drop.rst \
                     doc/tables/budgets_slice_ports.rst doc/tables/budgets_slice_ports_shift.rst
DOC_HANDOFF_TABLES = doc/tables/integration_clock.rst doc/tables/integration_model_limits.rst \
                     runs/tables/handoff_contents.rst runs/tables/handoff_views.rst \
                     runs/tables/handoff_clock_paths.rst runs/tables/handoff_checks.rst \
                     runs/tables/handoff_sdc.rst runs/tables/handoff_slack_setup.rst \
                     runs/tables/handoff_slack_hold.rst runs/tables/handoff_bad.rst

.PHONY: doc-tables doc-tables-rtl doc-tables-build doc-tables-handoff doc-tables-bad \
        doc-stage-rtl doc-stage-build doc-stage-handoff doc-build-commit

# $(call doc_install,TABLES)
define doc_install
	@for table in $(1); do \
	    test -s $(DOC_STAGE)/$$table || { echo "doc-tables: $$table was not written"; exit 1; }; \
	done
	@for table in $(1); do \
	    mkdir -p $$(dirname $$table) && cp $(DOC_STAGE)/$$table $$table && echo "doc-tables: $$table"; \
	done
endef

doc-build-commit:
	@test -n "$(BUILD_COMMIT)" || \
	    { echo "doc-tables: set BUILD_COMMIT to the commit that $(BUILD) was built from"; exit 1; }
	@test -d $(BUILD) || { echo "doc-tables: no build folder $(BUILD)"; exit 1; }

# ------------------------------------------------------------------------------
#  Staged tables
# ------------------------------------------------------------------------------

# The spine's parts come from the RTL, which must equal the build's commit.
doc-stage-rtl: doc-build-commit
	@mkdir -p $(DOC_WORK); rm -f $(addprefix $(DOC_STAGE)/,$(DOC_RTL_TABLES))
	@$(MAKE) --no-print-directory spine-parts REPORT_DIR=$(DOC_WORK)
	$(DOC_TABLE) spine-parts --output $(DOC_STAGE)/doc/tables/plan_spine_parts.rst

doc-stage-build: doc-build-commit
	@mkdir -p $(DOC_WORK); rm -f $(addprefix $(DOC_STAGE)/,$(DOC_BUILD_TABLES))
	@$(MAKE) --no-print-directory pin-sides cell-kinds port-slack REPORT_BUILD=$(BUILD) REPORT_DIR=$(DOC_WORK)
	$(DOC_TABLE) partitions --output $(DOC_STAGE)/doc/tables/plan_partitions.rst
	$(DOC_TABLE) cell-kinds --output $(DOC_STAGE)/doc/tables/plan_cell_kinds.rst
	$(DOC_TABLE) pins --level hcu --output $(DOC_STAGE)/doc/tables/integration_pins_hcu.rst
	$(DOC_TABLE) pins --level hcu_slice --output $(DOC_STAGE)/doc/tables/integration_pins_slice.rst
	$(DOC_TABLE) supplies --output $(DOC_STAGE)/doc/tables/integration_supply_pins.rst
	$(DOC_TABLE) ir --output $(DOC_STAGE)/doc/tables/integration_ir_drop.rst
	$(DOC_TABLE) port-slack --group functional --output $(DOC_STAGE)/doc/tables/budgets_slice_ports.rst
	$(DOC_TABLE) port-slack --group shift --output $(DOC_STAGE)/doc/tables/budgets_slice_ports_shift.rst

doc-stage-handoff: doc-build-commit
	@mkdir -p $(DOC_WORK); rm -f $(addprefix $(DOC_STAGE)/,$(DOC_HANDOFF_TABLES))
	$(DOC_TABLE) clock --output $(DOC_STAGE)/doc/tables/integration_clock.rst
	$(DOC_TABLE) model-limits --output $(DOC_STAGE)/doc/tables/integration_model_limits.rst
	$(DOC_TABLE) handoff-contents --output $(DOC_STAGE)/runs/tables/handoff_contents.rst
	$(DOC_TABLE) handoff-views --output $(DOC_STAGE)/runs/tables/handoff_views.rst
	$(DOC_TABLE) handoff-clock-paths --output $(DOC_STAGE)/runs/tables/handoff_clock_paths.rst
	$(DOC_TABLE) handoff-checks --output $(DOC_STAGE)/runs/tables/handoff_checks.rst
	$(DOC_TABLE) handoff-sdc --output $(DOC_STAGE)/runs/tables/handoff_sdc.rst
	$(DOC_TABLE) handoff-slack --group setup --output $(DOC_STAGE)/runs/tables/handoff_slack_setup.rst
	$(DOC_TABLE) handoff-slack --group hold --output $(DOC_STAGE)/runs/tables/handoff_slack_hold.rst
	$(DOC_TABLE) handoff-bad --output $(DOC_STAGE)/runs/tables/handoff_bad.rst

# ------------------------------------------------------------------------------
#  Tables of the documents
# ------------------------------------------------------------------------------

doc-tables-rtl: doc-stage-rtl
	$(call doc_install,$(DOC_RTL_TABLES))

doc-tables-build: doc-stage-build
	$(call doc_install,$(DOC_BUILD_TABLES))

doc-tables-handoff: doc-stage-handoff
	$(call doc_install,$(DOC_HANDOFF_TABLES))

doc-tables: doc-stage-rtl doc-stage-build doc-stage-handoff
	$(call doc_install,$(DOC_RTL_TABLES) $(DOC_BUILD_TABLES) $(DOC_HANDOFF_TABLES))

# ------------------------------------------------------------------------------
#  Bad inputs
# ------------------------------------------------------------------------------

# $(call doc_bad,NAME,ARGUMENTS,PATTERN)
# A case passes when the generator exits non-zero with the line that
# PATTERN matches and leaves no table behind.
define doc_bad
	@log=$(DOC_WORK)/bad/$(1).log; output=$(DOC_WORK)/bad/$(1).rst; \
	if python3 scripts/doc_tables.py $(2) --output $$output > $$log 2>&1; then \
	    echo "FAIL $(1): the generator wrote a table from a broken build"; echo $(1) >> $(DOC_WORK)/bad/missed; \
	elif [ -e $$output ]; then \
	    echo "FAIL $(1): the generator failed but left $$output"; echo $(1) >> $(DOC_WORK)/bad/missed; \
	elif grep -q -E '$(strip $(3))' $$log; then \
	    echo "pass $(1): $$(grep -E '$(strip $(3))' $$log | head -n 1 | cut -c1-140)"; \
	else \
	    tail -n 5 $$log; echo "FAIL $(1): the generator failed for another reason"; echo $(1) >> $(DOC_WORK)/bad/missed; \
	fi
endef

doc-tables-bad:
	@rm -rf $(DOC_WORK)/bad; mkdir -p $(DOC_WORK)/bad
	$(call doc_bad,ir_without_targets,ir --build $(DOC_BAD)/build --commit HEAD,\
	    ^doc_tables ir: missing input $(DOC_BAD)/build/targets/targets.rpt)
	$(call doc_bad,handoff_of_another_build,handoff-contents --build $(DOC_BAD)/build --commit HEAD \
	    --handoff $(DOC_BAD)/handoff,not written from this build)
	@if [ -s $(DOC_WORK)/bad/missed ]; then \
	    echo "doc-tables-bad: $$(wc -l < $(DOC_WORK)/bad/missed) cases not caught"; exit 1; \
	fi
	@echo "doc-tables-bad: every case failed for its own reason and left no table"
