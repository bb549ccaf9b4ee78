# ==============================================================================
#  flat_reference.mk  Flat port reference against sign-off's exports
# ==============================================================================

FLAT_REFERENCE_LOG     ?= build/hcu/flat_reference_final.txt
FLAT_REFERENCE_VIEWS   ?= $(SLICE)
FLAT_REFERENCE_EXPORTS ?= $(FLAT_DIR)/flat_reference.txt
FLAT_REFERENCE_BAD      = tests/cases/flat_reference_bad/flat_reference.txt

.PHONY: flat-reference-check flat-reference-check-bad

# The routed ECO stage's Vt-swap session logs the flat reference and its
# offsets from the top's own, measured on the finished database (swap.tcl);
# the finish stage's log on its clock ECO's database is flat_reference.txt. The check reads them again on the
# netlists and parasitics that flat timing reads, with the slice's timing
# models that the top's sign-off reads, and compares the two logs.
flat-reference-check:
	@mkdir -p $(FLAT_DIR); rm -f $(FLAT_REFERENCE_EXPORTS)
	@TOP_DB=$(FLAT_TOP)/layout/final.odb TOP_NETLIST=$(FLAT_TOP)/layout/final.v \
	    TOP_SPEF_SS=$(FLAT_TOP)/parasitics/SS.spef TOP_SPEF_FF=$(FLAT_TOP)/parasitics/FF.spef \
	    SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v \
	    SLICE_SPEF_SS=$(FLAT_SLICE)/parasitics/SS.spef SLICE_SPEF_FF=$(FLAT_SLICE)/parasitics/FF.spef \
	    SLICE_LIB_SS=$(FLAT_REFERENCE_VIEWS)/hcu_slice_SS.lib SLICE_LIB_FF=$(FLAT_REFERENCE_VIEWS)/hcu_slice_FF.lib \
	    REPORT=$(FLAT_REFERENCE_EXPORTS) timeout 1800 $(OPENROAD) -threads 1 flow/scripts/flat_reference.tcl \
	    > $(basename $(FLAT_REFERENCE_EXPORTS)).log 2>&1 \
	    || { tail -n 20 $(basename $(FLAT_REFERENCE_EXPORTS)).log; \
	         echo "flat-reference-check: FAIL, no reading on sign-off's exports"; exit 1; }
	@grep '^flat_reference: [SF][SF] ' $(basename $(FLAT_REFERENCE_EXPORTS)).log
	@tclsh scripts/flat_reference_check.tcl $(FLAT_REFERENCE_LOG) $(FLAT_REFERENCE_EXPORTS)

# The bad case is a log whose setup offset is the 7.6 ps estimate from the
# slices' own mean arrivals, compared with the exports' figures of the last
# flat-reference-check. It passes only on the check's own FAIL verdict.
flat-reference-check-bad:
	@if [ ! -f $(FLAT_REFERENCE_EXPORTS) ]; then \
	    echo "flat-reference-check-bad: no $(FLAT_REFERENCE_EXPORTS), run make flat-reference-check first"; exit 1; fi
	@if tclsh scripts/flat_reference_check.tcl $(FLAT_REFERENCE_BAD) $(FLAT_REFERENCE_EXPORTS) \
	        > $(FLAT_DIR)/flat_reference_bad.log 2>&1; then \
	    cat $(FLAT_DIR)/flat_reference_bad.log; echo "flat-reference-check passed a doctored log"; exit 1; \
	elif grep -q '^FAIL setup offset' $(FLAT_DIR)/flat_reference_bad.log \
	        && grep -q '^flat-reference-check: FAIL' $(FLAT_DIR)/flat_reference_bad.log; then \
	    grep '^FAIL' $(FLAT_DIR)/flat_reference_bad.log; \
	    echo "flat-reference-check failed the doctored log, as it must"; \
	else \
	    cat $(FLAT_DIR)/flat_reference_bad.log; echo "flat-reference-check-bad did not run"; exit 1; \
	fi
