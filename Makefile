# ==============================================================================
#  Makefile  Chindwin-HCU build
# ==============================================================================

THREADS   ?= 8
FILE_LIST ?= rtl/files.f
SDC_DIR   ?= constraints
FLOW_HOME ?= /opt/orfs/flow
export THREADS FILE_LIST SDC_DIR FLOW_HOME

YOSYS    ?= yosys
OPENROAD ?= openroad -no_splash -exit
KLAYOUT  ?= klayout

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SOURCES      = $(shell grep -v '^\s*\(#\|$$\)' $(FILE_LIST) 2>/dev/null)
COMMON       = flow/common/platform.tcl flow/common/session.tcl flow/common/scan.tcl
SLICE        = build/hcu_slice
TOP          = build/hcu
CORNERS      = SS TT FF

.DEFAULT_GOAL := place

# ------------------------------------------------------------------------------
#  Stage runner
# ------------------------------------------------------------------------------

# $(call stage,LEVEL,STAGE,OUTPUT,COMMAND,INPUTS)
# The checkout is laid anew every session, so file dates mean nothing. A
# stage runs again only when the hash of its inputs and scripts differs from
# the one stamped at its last good run.
define stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@hash=$$( { echo "threads $(THREADS)"; sha256sum $(5); } | sha256sum | cut -c1-16 ); \
	stamp=build/$(1)/$(2).hash; \
	if [ -f build/$(1)/$(3) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    rm -f $$stamp; start=$$(date +%s); echo "$(1) $(2): running"; \
	    if ( export LEVEL=$(1); $(4) ) > build/$(1)/logs/$(2).log 2>&1; then \
	        echo "$$hash" > $$stamp; \
	        echo "$(1) $(2) $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/times.txt; \
	    else \
	        tail -n 20 build/$(1)/logs/$(2).log; \
	        echo "$(1) $(2): failed, see build/$(1)/logs/$(2).log"; exit 1; \
	    fi; \
	fi
endef

# $(call picture,LEVEL,LEFS)
define picture
	$(call stage,$(1),4_picture,$(1)_place.png,$(KLAYOUT) -zz \
	    -rd design=build/$(1)/3_place.def -rd out=build/$(1)/$(1)_place.png -rd size=640 \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(2)" -r flow/scripts/picture.py,\
	    build/$(1)/3_place.def flow/scripts/picture.py)
endef

KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ------------------------------------------------------------------------------
#  Partition hcu_slice
# ------------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-groute slice-cts slice-route

slice-synth: $(FILE_LIST)
	$(call stage,hcu_slice,1_synth,1_synth.v,$(YOSYS) -c flow/scripts/synth.tcl,\
	    $(FILE_LIST) $(SOURCES) flow/scripts/synth.tcl flow/common/platform.tcl flow/hcu_slice/setup.tcl)

slice-floorplan: slice-synth
	$(call stage,hcu_slice,2_floorplan,2_floorplan.odb,$(OPENROAD) flow/scripts/floorplan.tcl,\
	    $(SLICE)/1_synth.v flow/scripts/floorplan.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    $(addprefix flow/hcu_slice/,setup.tcl floorplan.tcl pdn.tcl))

slice-place: slice-floorplan
	$(call stage,hcu_slice,3_place,3_place.odb,$(OPENROAD) flow/scripts/place.tcl,\
	    $(SLICE)/2_floorplan.odb flow/scripts/place.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    flow/hcu_slice/setup.tcl)
	$(call picture,hcu_slice,$(KIT_LEFS))

# Global route of the placed slice, to judge congestion before the tree.
slice-groute: slice-place
	$(call stage,hcu_slice,5_groute,5_groute.odb,$(OPENROAD) flow/scripts/groute.tcl,\
	    $(SLICE)/3_place.odb flow/scripts/groute.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    flow/hcu_slice/setup.tcl)

# Clock tree with setup and hold repair at SS and FF, then routing.
slice-cts: slice-place
	$(call stage,hcu_slice,4_cts,4_cts.odb,$(OPENROAD) flow/scripts/cts.tcl,\
	    $(SLICE)/3_place.odb flow/scripts/cts.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    flow/hcu_slice/setup.tcl flow/hcu_slice/cts.tcl)

slice-route: slice-cts
	$(call stage,hcu_slice,5_route,5_route.odb,$(OPENROAD) flow/scripts/route.tcl,\
	    $(SLICE)/4_cts.odb flow/scripts/route.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    flow/hcu_slice/setup.tcl)

# Each corner's timing model comes from a session of its own.
slice-abstract: slice-place
	$(call stage,hcu_slice,3_abstract,hcu_slice.lef,\
	    for corner in $(CORNERS); do CORNER=$$corner $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done,\
	    $(SLICE)/3_place.odb flow/scripts/abstract.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc flow/hcu_slice/setup.tcl)

# ------------------------------------------------------------------------------
#  Top level hcu
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place

SLICE_VIEWS = $(SLICE)/hcu_slice.lef $(foreach corner,$(CORNERS),$(SLICE)/hcu_slice_$(corner).lib)

top-synth: $(FILE_LIST)
	$(call stage,hcu,1_synth,1_synth.v,$(YOSYS) -c flow/scripts/synth.tcl,\
	    $(FILE_LIST) $(SOURCES) flow/scripts/synth.tcl flow/common/platform.tcl flow/hcu/setup.tcl)

top-floorplan: top-synth slice-abstract
	$(call stage,hcu,2_floorplan,2_floorplan.odb,$(OPENROAD) flow/scripts/floorplan.tcl,\
	    $(TOP)/1_synth.v $(SLICE_VIEWS) flow/scripts/floorplan.tcl $(COMMON) $(SDC_DIR)/hcu.sdc \
	    $(addprefix flow/hcu/,setup.tcl floorplan.tcl pdn.tcl))

top-place: top-floorplan
	$(call stage,hcu,3_place,3_place.odb,$(OPENROAD) flow/scripts/place.tcl,\
	    $(TOP)/2_floorplan.odb $(SLICE_VIEWS) flow/scripts/place.tcl $(COMMON) $(SDC_DIR)/hcu.sdc \
	    flow/hcu/setup.tcl)
	$(call picture,hcu,$(KIT_LEFS) $(SLICE)/hcu_slice.lef)

# ------------------------------------------------------------------------------
#  Both levels
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place check-floorplan check-floorplan-bad clean-flow

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place slice-groute top-place

check-floorplan: place
	LEVEL=hcu_slice $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=hcu $(OPENROAD) scripts/check_floorplan.tcl

# The bad case must fail the check, by its own verdict and not by a crash.
check-floorplan-bad:
	@mkdir -p $(SLICE)
	@if LEVEL=hcu_slice DESIGN=tests/cases/floorplan_bad/hcu_slice.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/check_floorplan_bad.log 2>&1; then \
	    cat $(SLICE)/check_floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; \
	elif grep -q 'items failed' $(SLICE)/check_floorplan_bad.log; then \
	    grep '^FAIL' $(SLICE)/check_floorplan_bad.log; echo "check_floorplan failed the bad case, as it must"; \
	else \
	    tail -n 20 $(SLICE)/check_floorplan_bad.log; echo "check_floorplan did not run"; exit 1; \
	fi

clean-flow:
	rm -rf $(SLICE) $(TOP)

-include model/model.mk
-include tb/bench.mk
-include tests/tests.mk
