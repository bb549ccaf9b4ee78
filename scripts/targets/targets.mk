# ==============================================================================
#  targets.mk  Checks of the targets that signoff does not measure
# ==============================================================================

TARGETS_DIR         ?= build/targets
TARGETS_SLICE_STAGE ?= 7_final
TARGETS_TOP_STAGE   ?= 7_final
TARGETS_SIGNOFF     ?= build/signoff
TARGETS_OPENROAD     = $(OPENROAD) -threads 1
TARGETS_BAD          = tests/cases/targets_bad

TARGET_ITEMS = hcu_slice:utilization hcu_slice:slvt_share hcu_slice:hold_buffer_share hcu_slice:scan_chains \
               hcu:slvt_share hcu:hold_buffer_share hcu:scan_chains hcu:channel_west hcu:channel_east \
               unit:placed_cells unit:ir_drop

.PHONY: targets targets-bad

# ------------------------------------------------------------------------------
#  Targets on the built levels
# ------------------------------------------------------------------------------

# $(call target_run,NAME,COMMAND)
# Every check runs, whatever the ones before it found.
define target_run
	@echo "targets: $(1)"; ( $(2) ) > $(TARGETS_DIR)/logs/$(1).log 2>&1 || true
endef

# An item that no check printed, because its check could not run, fails.
targets:
	@rm -rf $(TARGETS_DIR)/logs $(TARGETS_DIR)/*.figures $(TARGETS_DIR)/targets.rpt
	@mkdir -p $(TARGETS_DIR)/logs
	$(call target_run,level_hcu_slice,LEVEL=hcu_slice THREADS=1 STAGE=$(TARGETS_SLICE_STAGE) \
	    FIGURES=$(TARGETS_DIR)/hcu_slice.figures $(TARGETS_OPENROAD) scripts/targets/check_level.tcl)
	$(call target_run,level_hcu,LEVEL=hcu THREADS=1 STAGE=$(TARGETS_TOP_STAGE) \
	    FIGURES=$(TARGETS_DIR)/hcu.figures $(TARGETS_OPENROAD) scripts/targets/check_level.tcl)
	$(call target_run,chains_hcu_slice,LEVEL=hcu_slice THREADS=1 STAGE=$(TARGETS_SLICE_STAGE) \
	    $(TARGETS_OPENROAD) scripts/targets/check_chains.tcl)
	$(call target_run,chains_hcu,LEVEL=hcu THREADS=1 STAGE=$(TARGETS_TOP_STAGE) \
	    $(TARGETS_OPENROAD) scripts/targets/check_chains.tcl)
	$(call target_run,channels,OPENROAD="$(TARGETS_OPENROAD)" tclsh scripts/targets/check_channels.tcl \
	    build/hcu/$(TARGETS_TOP_STAGE).odb $(TARGETS_DIR)/logs/check_floorplan_hcu.log)
	$(call target_run,unit,tclsh scripts/targets/check_unit.tcl $(TARGETS_DIR)/hcu_slice.figures $(TARGETS_DIR)/hcu.figures)
	$(call target_run,ir,python3 scripts/targets/check_ir.py \
	    --slice $(TARGETS_SIGNOFF)/hcu_slice/report.json --top $(TARGETS_SIGNOFF)/hcu/report.json)
	@for item in $(TARGET_ITEMS); do \
	    line=$$(grep -h -E "^(PASS|FAIL) +$$item " $(TARGETS_DIR)/logs/*.log | head -n 1); \
	    if [ -z "$$line" ]; then \
	        line=$$(printf "%-4s %-28s %s" FAIL $$item "not measured, see $(TARGETS_DIR)/logs"); \
	    fi; \
	    echo "$$line" >> $(TARGETS_DIR)/targets.rpt; \
	done
	@cat $(TARGETS_DIR)/targets.rpt
	@failed=$$(grep -c '^FAIL' $(TARGETS_DIR)/targets.rpt); \
	echo "targets: $$failed of $(words $(TARGET_ITEMS)) items failed (slice $(TARGETS_SLICE_STAGE), top $(TARGETS_TOP_STAGE))"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
#  Bad inputs
# ------------------------------------------------------------------------------

# $(call bad_case,NAME,COMMAND,PATTERN)
# A case passes when its check exits non-zero and prints the line that
# PATTERN matches, so a crash or a miss on another item does not count.
define bad_case
	@log=$(TARGETS_DIR)/bad/$(1).log; \
	if ( $(2) ) > $$log 2>&1; then \
	    echo "FAIL $(1): the check passed a bad input"; echo $(1) >> $(TARGETS_DIR)/bad/missed; \
	elif grep -q -E '$(strip $(3))' $$log; then \
	    echo "PASS $(1): $$(grep -E '$(strip $(3))' $$log | head -n 1 | cut -c1-140)"; \
	else \
	    tail -n 5 $$log; echo "FAIL $(1): the check failed for another reason"; echo $(1) >> $(TARGETS_DIR)/bad/missed; \
	fi
endef

targets-bad:
	@rm -rf $(TARGETS_DIR)/bad
	@mkdir -p $(TARGETS_DIR)/bad
	$(call bad_case,utilization,LEVEL=hcu_slice THREADS=1 DESIGN=$(TARGETS_BAD)/utilization.def \
	    FIGURES=$(TARGETS_DIR)/bad/utilization.figures $(TARGETS_OPENROAD) scripts/targets/check_level.tcl,\
	    ^FAIL hcu_slice:utilization +68\.9%)
	$(call bad_case,slvt,LEVEL=hcu_slice THREADS=1 DESIGN=$(TARGETS_BAD)/slvt.def \
	    FIGURES=$(TARGETS_DIR)/bad/slvt.figures $(TARGETS_OPENROAD) scripts/targets/check_level.tcl,\
	    ^FAIL hcu_slice:slvt_share +40\.0%)
	$(call bad_case,hold_buffers,LEVEL=hcu_slice THREADS=1 DESIGN=$(TARGETS_BAD)/hold_buffers.def \
	    FIGURES=$(TARGETS_DIR)/bad/hold_buffers.figures $(TARGETS_OPENROAD) scripts/targets/check_level.tcl,\
	    ^FAIL hcu_slice:hold_buffer_share +38\.46%)
	$(call bad_case,chain_length,LEVEL=hcu_slice THREADS=1 DESIGN=$(TARGETS_BAD)/chain_length.def \
	    CHAINS=$(TARGETS_BAD)/chain_length.txt $(TARGETS_OPENROAD) scripts/targets/check_chains.tcl,\
	    ^FAIL hcu_slice:scan_chains .*chain 0 holds 401 flops)
	$(call bad_case,chain_order,LEVEL=hcu_slice THREADS=1 DESIGN=$(TARGETS_BAD)/chain_order.def \
	    CHAINS=$(TARGETS_BAD)/chain_order.txt $(TARGETS_OPENROAD) scripts/targets/check_chains.tcl,\
	    ^FAIL hcu_slice:scan_chains .*flop_2/SI from flop_1/QN)
	$(call bad_case,channel,OPENROAD="$(TARGETS_OPENROAD)" tclsh scripts/targets/check_channels.tcl \
	    $(TARGETS_BAD)/channel.def $(TARGETS_DIR)/bad/check_floorplan_channel.log,\
	    ^FAIL hcu:channel_west +[0-9.]+ um, at most 12 um)
	$(call bad_case,unit,tclsh scripts/targets/check_unit.tcl \
	    $(TARGETS_BAD)/unit_slice.figures $(TARGETS_BAD)/unit_top.figures,\
	    ^FAIL unit:placed_cells +140000 cells)
	$(call bad_case,ir_high,python3 scripts/targets/check_ir.py \
	    --slice $(TARGETS_BAD)/ir_high_slice.json --top $(TARGETS_BAD)/ir_high_top.json,\
	    ^FAIL unit:ir_drop +3\.20%)
	$(call bad_case,ir_missing,python3 scripts/targets/check_ir.py \
	    --slice $(TARGETS_BAD)/ir_missing_slice.json --top $(TARGETS_BAD)/ir_high_top.json,\
	    ^FAIL unit:ir_drop +not measured: .*did not run)
	@if [ -s $(TARGETS_DIR)/bad/missed ]; then \
	    echo "targets-bad: $$(wc -l < $(TARGETS_DIR)/bad/missed) bad cases not caught"; exit 1; \
	fi
	@echo "targets-bad: every bad case failed for its own reason"
