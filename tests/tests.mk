# ==============================================================================
#  tests.mk  Continuous integration targets
# ==============================================================================

SIGNOFF     ?= signoff
CI_OUT      ?= build/ci
CI_THREADS  ?= 4
CI_FUNCTION ?= lock,design,bench,coverage,mutants,goals

# The slice's goals include its die area, which only a layout measures, so
# its function run leaves goals to sign-off.
CI_SLICE_FUNCTION ?= lock,design,bench,coverage,mutants

CI_STEPS = function slice-function slice-bench slice-bench-bad reset-sim reset-sim-bad \
           slice-flow slice-flow-reports slice-early slice-scan slice-floorplan slice-floorplan-bad \
           top-synth top-early

.PHONY: ci ci-function ci-slice ci-top

# $(call ci_step,NAME,COMMAND)
# A step never stops make: its result goes to CI_OUT/NAME.result.
define ci_step
	@mkdir -p $(CI_OUT); start=$$(date +%s); \
	if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	echo "$$result $(1) $$(( $$(date +%s) - start )) s" | tee $(CI_OUT)/$(1).result
endef

# ------------------------------------------------------------------------------
#  All steps
# ------------------------------------------------------------------------------

# The three chains are independent and run side by side.
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	-@$(MAKE) --no-print-directory -j3 ci-function ci-slice ci-top
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -q '^pass' $(CI_OUT)/$$step.result 2>/dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "---- $$step"; \
	        tail -n 25 $(CI_OUT)/$$step.log 2>/dev/null || echo "did not run"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
#  Function
# ------------------------------------------------------------------------------

ci-function:
	$(call ci_step,function,$(SIGNOFF) run signoff/hcu.toml --only $(CI_FUNCTION) --out $(CI_OUT)/signoff_function)
	$(call ci_step,slice-function,$(SIGNOFF) run signoff/hcu_slice.toml --only $(CI_SLICE_FUNCTION) --out $(CI_OUT)/signoff_slice_function)
	$(call ci_step,slice-bench,$(MAKE) --no-print-directory slice-bench SLICE_BENCH_DIR=$(CI_OUT)/slice_bench)
	$(call ci_step,slice-bench-bad,$(MAKE) --no-print-directory slice-bench-bad SLICE_BENCH_DIR=$(CI_OUT)/slice_bench)
	$(call ci_step,reset-sim,$(MAKE) --no-print-directory reset-sim)
	$(call ci_step,reset-sim-bad,$(MAKE) --no-print-directory reset-sim-bad)

# ------------------------------------------------------------------------------
#  Slice through placement
# ------------------------------------------------------------------------------

# Fails on an unconstrained endpoint, an object that a constraint names but
# the design lacks, an illegal macro or cell, and an unconnected supply. The
# placement log must show check_power_grid's verdict for both supply nets.
define flow_reports
	floorplan=build/$(1)/logs/2_floorplan.log; place=build/$(1)/logs/3_place.log; \
	setup=build/$(1)/reports/3_place_check_setup.rpt; \
	for file in $$floorplan $$place; do \
	    test -s $$file || { echo "missing $$file"; exit 1; }; \
	done; \
	test -f $$setup || { echo "missing $$setup"; exit 1; }; \
	status=0; \
	if grep -H '^\[WARNING STA-[0-9]*\] .* not found' $$floorplan $$place; then \
	    echo "a constraint names an object that the design lacks"; status=1; \
	fi; \
	if grep -H '^\[ERROR\|^\[WARNING PSM-' $$floorplan $$place; then \
	    status=1; \
	fi; \
	if grep -v '^\s*$$' $$setup; then \
	    echo "check_setup is not clean"; status=1; \
	fi; \
	for net in VDD VSS; do \
	    grep -q "PSM-0040\] All shapes on net $$net are connected" $$place || { echo "no clean check_power_grid on $$net"; status=1; }; \
	done; \
	exit $$status
endef

ci-slice:
	$(call ci_step,slice-flow,$(MAKE) --no-print-directory slice-place THREADS=$(CI_THREADS))
	$(call ci_step,slice-flow-reports,$(call flow_reports,hcu_slice))
	$(call ci_step,slice-early,$(SIGNOFF) run signoff/hcu_slice.toml --early build/hcu_slice/3_place.odb)
	$(call ci_step,slice-scan,mkdir -p build/scan_sim && \
	    DATABASE=build/hcu_slice/3_place.odb NETLIST=build/scan_sim/hcu_slice_place.v \
	    $(OPENROAD) -threads 1 tests/scan/write_netlist.tcl && \
	    $(MAKE) --no-print-directory scan-sim-slice scan-sim-bad SCAN_SLICE_NETLIST=build/scan_sim/hcu_slice_place.v)
	$(call ci_step,slice-floorplan,LEVEL=hcu_slice $(OPENROAD) scripts/check_floorplan.tcl)
	$(call ci_step,slice-floorplan-bad,$(MAKE) --no-print-directory check-floorplan-bad)

# ------------------------------------------------------------------------------
#  Top on its netlist
# ------------------------------------------------------------------------------

ci-top:
	$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth THREADS=$(CI_THREADS))
	$(call ci_step,top-early,$(SIGNOFF) run signoff/hcu.toml --early build/hcu/1_synth.v)
