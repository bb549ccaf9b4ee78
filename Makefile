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

.DEFAULT_GOAL := layout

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

# $(call gds,LEVEL,LEFS,BLOCK_GDS)
# Empty layouts are allowed for the SRAM model alone, which the kit ships
# without GDS.
define gds
	$(call stage,$(1),8_gds,7_final.gds,$(KLAYOUT) -zz \
	    -rd design=build/$(1)/7_final.def -rd top=$(1) -rd out=build/$(1)/7_final.gds \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(2)" \
	    -rd gds="$(KIT_GDS) $(3)" -rd allow_empty=fakeregfile_128x64 -r flow/scripts/gds.py,\
	    build/$(1)/7_final.def flow/scripts/gds.py $(3))
endef

# $(call gds_picture,LEVEL)
define gds_picture
	$(call stage,$(1),9_picture,$(1)_final.png,$(KLAYOUT) -zz \
	    -rd gds=build/$(1)/7_final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	    -rd out=build/$(1)/$(1)_final.png -rd size=640 -r flow/scripts/picture_gds.py,\
	    build/$(1)/7_final.gds flow/scripts/picture_gds.py)
endef

KIT_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ------------------------------------------------------------------------------
#  Partition hcu_slice
# ------------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-groute slice-cts slice-route \
        slice-final slice-swap slice-gds slice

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
	    $(SLICE)/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_gates.tcl $(COMMON) \
	    $(SDC_DIR)/hcu_slice.sdc flow/hcu_slice/setup.tcl flow/hcu_slice/cts.tcl)

slice-route: slice-cts
	$(call stage,hcu_slice,5_route,5_route.odb,$(OPENROAD) flow/scripts/route.tcl,\
	    $(SLICE)/4_cts.odb flow/scripts/route.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    flow/hcu_slice/setup.tcl flow/hcu_slice/route.tcl)

# Hold ECO on the extracted wires, fill, and the final database, DEF,
# netlist and parasitics.
slice-final: slice-route
	$(call stage,hcu_slice,6_final,6_final.odb,$(OPENROAD) flow/scripts/final.tcl,\
	    $(SLICE)/5_route.odb $(SLICE)/5_route.spef flow/scripts/final.tcl flow/scripts/removal.tcl \
	    flow/scripts/clock_gates.tcl \
	    $(COMMON) $(SDC_DIR)/hcu_slice.sdc flow/hcu_slice/setup.tcl flow/hcu_slice/final.tcl)

# The last setup misses are taken by Vt swaps, which keep the wires.
slice-swap: slice-final
	$(call stage,hcu_slice,7_final,7_final.odb,$(OPENROAD) flow/scripts/swap.tcl && $(OPENROAD) flow/scripts/swap_apply.tcl,\
	    $(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.spef flow/scripts/swap.tcl \
	    flow/scripts/swap_apply.tcl $(COMMON) \
	    $(SDC_DIR)/hcu_slice.sdc flow/hcu_slice/setup.tcl flow/hcu_slice/final.tcl)

slice-gds: slice-swap
	$(call gds,hcu_slice,$(KIT_LEFS),)
	$(call gds_picture,hcu_slice)

# Each corner's timing model comes from a session of its own, on the final
# database and its extracted parasitics.
slice-abstract: slice-swap
	$(call stage,hcu_slice,7_abstract,hcu_slice.lef,\
	    for corner in $(CORNERS); do CORNER=$$corner $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done,\
	    $(SLICE)/7_final.odb $(SLICE)/7_final.spef flow/scripts/abstract.tcl $(COMMON) \
	    $(SDC_DIR)/hcu_slice.sdc flow/hcu_slice/setup.tcl)

slice: slice-gds slice-abstract

# ------------------------------------------------------------------------------
#  Top level hcu
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-swap top-gds top-abstract top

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

# The tree balances the spine's registers against the slices' clock pins,
# whose views carry the routed slice's insertion delay.
top-cts: top-place
	$(call stage,hcu,4_cts,4_cts.odb,$(OPENROAD) flow/scripts/cts.tcl,\
	    $(TOP)/3_place.odb $(SLICE_VIEWS) flow/scripts/cts.tcl flow/scripts/clock_gates.tcl $(COMMON) \
	    $(SDC_DIR)/hcu.sdc flow/hcu/setup.tcl flow/hcu/cts.tcl)

top-route: top-cts
	$(call stage,hcu,5_route,5_route.odb,$(OPENROAD) flow/scripts/route.tcl,\
	    $(TOP)/4_cts.odb $(SLICE_VIEWS) flow/scripts/route.tcl $(COMMON) $(SDC_DIR)/hcu.sdc \
	    flow/hcu/setup.tcl flow/hcu/route.tcl)

top-final: top-route
	$(call stage,hcu,6_final,6_final.odb,$(OPENROAD) flow/scripts/final.tcl,\
	    $(TOP)/5_route.odb $(TOP)/5_route.spef $(SLICE_VIEWS) flow/scripts/final.tcl flow/scripts/removal.tcl \
	    flow/scripts/clock_gates.tcl $(COMMON) $(SDC_DIR)/hcu.sdc flow/hcu/setup.tcl flow/hcu/final.tcl)

# The slices' own layout is merged under their abstract.
top-swap: top-final
	$(call stage,hcu,7_final,7_final.odb,$(OPENROAD) flow/scripts/swap.tcl && $(OPENROAD) flow/scripts/swap_apply.tcl,\
	    $(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.spef $(SLICE_VIEWS) flow/scripts/swap.tcl \
	    flow/scripts/swap_apply.tcl $(COMMON) \
	    $(SDC_DIR)/hcu.sdc flow/hcu/setup.tcl flow/hcu/final.tcl)

top-gds: top-swap slice-gds
	$(call gds,hcu,$(KIT_LEFS) $(SLICE)/hcu_slice.lef,$(SLICE)/7_final.gds)
	$(call gds_picture,hcu)

top-abstract: top-swap
	$(call stage,hcu,7_abstract,hcu.lef,\
	    for corner in $(CORNERS); do CORNER=$$corner $(OPENROAD) flow/scripts/abstract.tcl || exit 1; done,\
	    $(TOP)/7_final.odb $(TOP)/7_final.spef $(SLICE_VIEWS) flow/scripts/abstract.tcl $(COMMON) \
	    $(SDC_DIR)/hcu.sdc flow/hcu/setup.tcl)

top: top-gds top-abstract

# ------------------------------------------------------------------------------
#  Both levels
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place layout check-floorplan check-floorplan-bad clean-flow

synth: slice-synth top-synth
floorplan: slice-floorplan top-floorplan
place: slice-place slice-groute top-place
layout: slice top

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

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the project's own
# checks. Every step runs, and the summary fails if any did. SIGNOFF OPEN
# exits 0, since its misses stand in signoff/pending.
SIGNOFF_STEPS = signoff-slice signoff-top flat-timing flat-timing-bad scan-sim-unit scan-sim-bad reset-sim reset-sim-bad \
                targets targets-bad

.PHONY: signoff signoff-slice signoff-top

signoff: layout
	@mkdir -p build/logs; rm -f build/signoff.summary
	@for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > build/logs/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	    echo "$$result $$step" | tee -a build/signoff.summary; \
	done
	@! grep -q '^FAIL' build/signoff.summary

signoff-slice: slice
	signoff run signoff/hcu_slice.toml

signoff-top: top
	signoff run signoff/hcu.toml

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

HANDOFF = build/handoff

.PHONY: handoff

handoff: layout
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/hcu $(HANDOFF)/hcu_slice
	cp $(TOP)/7_final.gds $(TOP)/7_final.v $(TOP)/7_final.spef $(TOP)/7_final.def $(HANDOFF)/hcu/
	cp $(TOP)/hcu.lef $(foreach corner,$(CORNERS),$(TOP)/hcu_$(corner).lib) $(SDC_DIR)/hcu.sdc $(HANDOFF)/hcu/
	cp $(TOP)/scan_chains.txt $(HANDOFF)/hcu/
	cp $(SLICE)/7_final.gds $(SLICE)/7_final.v $(SLICE)/7_final.spef $(SLICE)/hcu_slice.lef $(HANDOFF)/hcu_slice/
	cp $(foreach corner,$(CORNERS),$(SLICE)/hcu_slice_$(corner).lib) $(SDC_DIR)/hcu_slice.sdc $(HANDOFF)/hcu_slice/
	cp $(SLICE)/scan_chains.txt $(HANDOFF)/hcu_slice/
	@cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > manifest.txt && cat manifest.txt

# ------------------------------------------------------------------------------
#  Flat timing
# ------------------------------------------------------------------------------

# Both levels' final netlists from sign-off, linked at the top, with each
# slice copy's extracted parasitics read under its instance. Every mode at
# SS and FF runs in a session of its own.
FLAT_DIR    ?= build/flat
FLAT_SLICE  ?= build/signoff/hcu_slice
FLAT_TOP    ?= build/signoff/hcu
FLAT_RUNS    = $(foreach corner,SS FF,$(foreach mode,func bist shift,$(corner)_$(mode)))
STA         ?= sta

.PHONY: flat-timing flat-timing-bad

flat-timing:
	@mkdir -p $(FLAT_DIR); rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.log
	@for corner in SS FF; do \
	    for mode in func bist shift; do \
	        CORNER=$$corner MODE=$$mode REPORT=$(FLAT_DIR)/$${corner}_$$mode.rpt \
	        SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v SLICE_SPEF=$(FLAT_SLICE)/parasitics/$$corner.spef \
	        TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(FLAT_TOP)/parasitics/$$corner.spef \
	        timeout 3600 $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1 & \
	    done; wait; \
	done
	@status=0; for run in $(FLAT_RUNS); do \
	    if ! grep -q '^port_hold_wns_ps' $(FLAT_DIR)/$$run.rpt 2>/dev/null; then \
	        echo "flat timing $$run did not finish, see $(FLAT_DIR)/$$run.log"; status=1; continue; \
	    fi; \
	    setup=$$(awk '$$1 == "setup_wns_ps" {print $$2}' $(FLAT_DIR)/$$run.rpt); \
	    hold=$$(awk '$$1 == "hold_wns_ps" {print $$2}' $(FLAT_DIR)/$$run.rpt); \
	    echo "$$run setup $$setup ps hold $$hold ps"; \
	    if awk -v s=$$setup -v h=$$hold 'BEGIN {exit !(s < 0 || h < 0)}'; then status=1; fi; \
	done; exit $$status

# The bad case tightens the clock to 0.9 ns, so the flat run must report a
# setup miss, and the target passes only on that verdict.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad; rm -f $(FLAT_DIR)/bad/*
	@CORNER=SS MODE=func REPORT=$(FLAT_DIR)/bad/SS_func.rpt EXTRA_SDC=tests/cases/flat_bad/tight_clock.sdc \
	    SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v SLICE_SPEF=$(FLAT_SLICE)/parasitics/SS.spef \
	    TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(FLAT_TOP)/parasitics/SS.spef \
	    timeout 3600 $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/bad/SS_func.log 2>&1 || true
	@setup=$$(awk '$$1 == "setup_wns_ps" {print $$2}' $(FLAT_DIR)/bad/SS_func.rpt 2>/dev/null); \
	if [ -z "$$setup" ]; then echo "flat-timing-bad did not run, see $(FLAT_DIR)/bad/SS_func.log"; exit 1; fi; \
	if awk -v s=$$setup 'BEGIN {exit !(s < 0)}'; then \
	    echo "flat timing failed the tightened clock (setup $$setup ps), as it must"; \
	else echo "flat timing passed a clock of 0.9 ns (setup $$setup ps)"; exit 1; fi

clean-flow:
	rm -rf $(SLICE) $(TOP)

-include model/model.mk
-include tb/bench.mk
-include tests/tests.mk
-include tests/reset/reset.mk
-include tests/scan/scan.mk
-include tests/bist/bist.mk
-include scripts/targets/targets.mk
-include scripts/reports.mk
