# ==============================================================================
#  records.mk  Tables of the run records and DFT description
# ==============================================================================

# RECORD_BUILD is a finished build (make signoff, then make bist-sim and
# bist-sim-bad on its netlists), BUILD unless set, and BUILD_COMMIT the
# commit that it ran on, which the build does not record. Every table is
# made in RECORD_DIR first and copied to RECORD_TABLES only when all of them
# were made, so that a failure leaves the committed tables as they were.
RECORD_BUILD        ?= $(or $(BUILD),build)
RECORD_SIGNOFF      ?= $(RECORD_BUILD)/signoff
RECORD_DIR          ?= build/records
RECORD_TABLES       ?= runs/tables
RECORD_BIST_RESULTS ?= $(BIST_DIR)/runs/results.txt
RECORD_OPENROAD      = $(OPENROAD) -threads 1
RECORD_STAGED        = $(RECORD_DIR)/tables
RECORD_WORK          = $(RECORD_DIR)/work
RECORD_PYTHON        = python3 scripts/record_tables.py --commit $(BUILD_COMMIT)
RECORD_BAD           = tests/cases/records_bad

.PHONY: record-tables record-tables-bad

# $(call record_step,NAME,READS,WRITES,COMMAND)
# Each step's time goes to the table of steps, and a failed step stops the
# target before anything is copied.
define record_step
	@echo "record-tables: $(1)"; start=$$(date +%s); \
	if ! ( $(4) ) > $(RECORD_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 5 $(RECORD_DIR)/logs/$(1).log; echo "record-tables: $(1) failed, nothing copied to $(RECORD_TABLES)"; exit 1; \
	fi; \
	printf '%s\t%s\t%s\t%s\n' "$(1)" $$(( $$(date +%s) - start )) "$(2)" "$(3)" >> $(RECORD_DIR)/steps.txt
endef

# ------------------------------------------------------------------------------
#  Tables
# ------------------------------------------------------------------------------

record-tables:
	@test -n "$(BUILD_COMMIT)" || { echo "record-tables: BUILD_COMMIT must name the commit of $(RECORD_BUILD)"; exit 1; }
	@rm -rf $(RECORD_STAGED) $(RECORD_WORK) $(RECORD_DIR)/logs $(RECORD_DIR)/steps.txt
	@mkdir -p $(RECORD_STAGED) $(RECORD_WORK) $(RECORD_DIR)/logs
	$(call record_step,dft_tables,final databases and chain lists of both levels,\
	    scan_partitions scan_chains bist_macros,\
	    TOP_DB=$(RECORD_BUILD)/hcu/7_final.odb SLICE_DB=$(RECORD_BUILD)/hcu_slice/7_final.odb \
	    TOP_CHAINS=$(RECORD_BUILD)/hcu/scan_chains.txt SLICE_CHAINS=$(RECORD_BUILD)/hcu_slice/scan_chains.txt \
	    BUILD_COMMIT=$(BUILD_COMMIT) OUTPUT=$(RECORD_STAGED) $(RECORD_OPENROAD) scripts/dft_tables.tcl)
# check_level.tcl exits 1 on a missed item, which is a figure of the table
# like any other, so the table's parser judges whether each session finished.
	$(call record_step,stages,6_final and 7_final databases of both levels,target_stages,\
	    for run in hcu_slice:6_final hcu_slice:7_final hcu:6_final hcu:7_final; do \
	        level=$${run%%:*}; stage=$${run##*:}; \
	        LEVEL=$$level THREADS=1 DESIGN=$(RECORD_BUILD)/$$level/$$stage.odb \
	            FIGURES=$(RECORD_WORK)/$${level}_$$stage.figures \
	            $(RECORD_OPENROAD) scripts/targets/check_level.tcl > $(RECORD_WORK)/$${level}_$$stage.log 2>&1; \
	    done; \
	    $(RECORD_PYTHON) --out $(RECORD_STAGED)/target_stages.rst stages \
	        $(foreach run,hcu_slice:6_final hcu_slice:7_final hcu:6_final hcu:7_final,\
	            $(run):$(RECORD_WORK)/$(subst :,_,$(run)).log))
	$(call record_step,targets,reports of make targets and targets-bad and of sign-off,\
	    targets_report targets_signoff targets_bad,\
	    $(RECORD_PYTHON) --out $(RECORD_STAGED)/targets_report.rst targets \
	        --report $(RECORD_BUILD)/targets/targets.rpt --log $(RECORD_BUILD)/logs/targets.log \
	        --items "$(TARGET_ITEMS)" && \
	    $(RECORD_PYTHON) --out $(RECORD_STAGED)/targets_signoff.rst targets-signoff \
	        --report $(RECORD_BUILD)/targets/targets.rpt --items "$(TARGET_ITEMS)" \
	        --slice-figures $(RECORD_BUILD)/targets/hcu_slice.figures --slice-report $(RECORD_SIGNOFF)/hcu_slice/report.json \
	        --top-figures $(RECORD_BUILD)/targets/hcu.figures --top-report $(RECORD_SIGNOFF)/hcu/report.json && \
	    $(RECORD_PYTHON) --out $(RECORD_STAGED)/targets_bad.rst targets-bad --log $(RECORD_BUILD)/logs/targets-bad.log)
	$(call record_step,shift,sign-off reports and logs of flat timing and shift simulation,shift_results,\
	    $(RECORD_PYTHON) --out $(RECORD_STAGED)/shift_results.rst shift \
	        --slice-report $(RECORD_SIGNOFF)/hcu_slice/report.json --top-report $(RECORD_SIGNOFF)/hcu/report.json \
	        --flat $(RECORD_BUILD)/flat/SS_shift.rpt $(RECORD_BUILD)/flat/FF_shift.rpt \
	        --scan $(RECORD_BUILD)/scan_sim/hcu/run.log)
	$(call record_step,bist_cycles,sign-off reports and gate-level logs and bist-sim results,bist_cycles,\
	    $(RECORD_PYTHON) --out $(RECORD_STAGED)/bist_cycles.rst bist-cycles \
	        --top-report $(RECORD_SIGNOFF)/hcu/report.json --slice-report $(RECORD_SIGNOFF)/hcu_slice/report.json \
	        --results $(RECORD_BIST_RESULTS) \
	        --netlists $(RECORD_SIGNOFF)/hcu/layout/final.v $(RECORD_SIGNOFF)/hcu_slice/layout/final.v)
	@$(RECORD_PYTHON) --out $(RECORD_STAGED)/record_steps.rst steps --steps $(RECORD_DIR)/steps.txt
	@mkdir -p $(RECORD_TABLES); cp $(RECORD_STAGED)/*.rst $(RECORD_TABLES)/
	@echo "record-tables: $$(ls $(RECORD_STAGED) | wc -l) tables of the build of commit $(BUILD_COMMIT) copied to $(RECORD_TABLES)"

# ------------------------------------------------------------------------------
#  Bad case
# ------------------------------------------------------------------------------

# A report of make targets that lacks the line of unit:ir_drop must stop
# its table, with the generator's own message and no file written.
record-tables-bad:
	@rm -rf $(RECORD_DIR)/bad; mkdir -p $(RECORD_DIR)/bad
	@if python3 scripts/record_tables.py --commit bad --out $(RECORD_DIR)/bad/targets_report.rst targets \
	        --report $(RECORD_BAD)/targets.rpt --log $(RECORD_BAD)/targets.log --items "$(TARGET_ITEMS)" \
	        > $(RECORD_DIR)/bad/targets.log 2>&1; then \
	    echo "record-tables-bad: a report without unit:ir_drop gave a table"; exit 1; \
	elif grep -q 'has no line for unit:ir_drop' $(RECORD_DIR)/bad/targets.log \
	        && [ ! -e $(RECORD_DIR)/bad/targets_report.rst ]; then \
	    cat $(RECORD_DIR)/bad/targets.log; echo "record-tables-bad: the report without unit:ir_drop gave no table, as it must"; \
	else \
	    cat $(RECORD_DIR)/bad/targets.log; echo "record-tables-bad: the generator failed for another reason"; exit 1; \
	fi
