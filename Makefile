# ==============================================================================
#  Makefile  Chindwin-HCU build
# ==============================================================================

THREADS   ?= 8
# The top's stages run alone on the machine's 15 cores, but for the slice's
# sign-off run beside its first stages.
TOP_THREADS ?= 14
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
ROUTE_SCRIPTS = flow/scripts/route.tcl flow/scripts/route_markers.tcl flow/scripts/route_reports.tcl \
                flow/common/corners.tcl flow/common/routing.tcl
SLICE        = build/hcu_slice
TOP          = build/hcu
CORNERS      = SS TT FF

.DEFAULT_GOAL := layout

# ------------------------------------------------------------------------------
#  Stage runner
# ------------------------------------------------------------------------------

# $(call stage,LEVEL,STAGE,OUTPUT,COMMAND,INPUTS)
# The level's thread count is part of the hash, since routing repeats
# exactly only at a fixed count.
# The checkout is laid anew every session, so file dates mean nothing. A
# stage runs again only when the hash of its inputs and scripts differs from
# the one stamped at its last good run. A SPEF file's *DATE line holds the
# time it was written, so it is left out of the file's hash: a stage that
# writes the same parasitics again leaves the stages that read them up to
# date.
threads = $(if $(filter hcu,$(1)),$(TOP_THREADS),$(THREADS))

define stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@hash=$$( { echo "threads $(call threads,$(1))"; for file in $(5); do \
	    case $$file in *.spef) echo "$$(grep -v '^\*DATE' $$file | sha256sum | cut -c1-64)  $$file";; \
	                   *) sha256sum $$file;; esac; \
	    done; } | sha256sum | cut -c1-16 ); \
	stamp=build/$(1)/$(2).hash; \
	if [ -f build/$(1)/$(3) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    rm -f $$stamp; start=$$(date +%s); echo "$(1) $(2): running"; \
	    if ( export LEVEL=$(1) THREADS=$(call threads,$(1)); $(4) ) > build/$(1)/logs/$(2).log 2>&1; then \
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
	$(call stage,hcu_slice,3_place,3_place.odb,$(OPENROAD) flow/scripts/place.tcl \
	    && MIRROR_STAGE=3_place $(OPENROAD) flow/scripts/mirror.tcl,\
	    $(SLICE)/2_floorplan.odb flow/scripts/place.tcl flow/scripts/mirror.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    flow/hcu_slice/setup.tcl)
	$(call picture,hcu_slice,$(KIT_LEFS))

# Global route of the placed slice, to judge congestion before the tree.
slice-groute: slice-place
	$(call stage,hcu_slice,5_groute,5_groute.odb,$(OPENROAD) flow/scripts/groute.tcl,\
	    $(SLICE)/3_place.odb flow/scripts/groute.tcl $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    flow/hcu_slice/setup.tcl)

# Clock tree with setup and hold repair at SS and FF, then routing.
slice-cts: slice-place
	$(call stage,hcu_slice,4_cts,4_cts.odb,$(OPENROAD) flow/scripts/cts.tcl \
	    && MIRROR_STAGE=4_cts $(OPENROAD) flow/scripts/mirror.tcl,\
	    $(SLICE)/3_place.odb flow/scripts/cts.tcl flow/scripts/mirror.tcl flow/scripts/clock_gates.tcl flow/common/corners.tcl $(COMMON) \
	    $(SDC_DIR)/hcu_slice.sdc flow/hcu_slice/setup.tcl flow/hcu_slice/cts.tcl)

slice-route: slice-cts
	$(call stage,hcu_slice,5_route,5_route.odb,$(OPENROAD) flow/scripts/route.tcl && $(OPENROAD) flow/scripts/route_markers.tcl,\
	    $(SLICE)/4_cts.odb $(ROUTE_SCRIPTS) $(COMMON) $(SDC_DIR)/hcu_slice.sdc \
	    flow/hcu_slice/setup.tcl flow/hcu_slice/route.tcl)

# Hold ECO on the extracted wires, fill, and the final database, DEF,
# netlist and parasitics. Where the ECO's route ends with markers, their nets
# are routed again in a session of its own (markers.tcl), which then ends
# the stage.
slice-final: slice-route
	$(call stage,hcu_slice,6_final,6_final.odb,$(OPENROAD) flow/scripts/final.tcl \
	    && $(OPENROAD) flow/scripts/markers.tcl,\
	    $(SLICE)/5_route.odb $(SLICE)/5_route.spef flow/scripts/final.tcl flow/scripts/finish.tcl flow/scripts/markers.tcl flow/scripts/removal.tcl \
	    flow/scripts/clock_gates.tcl flow/scripts/slew.tcl flow/common/corners.tcl flow/common/routing.tcl \
	    $(COMMON) $(SDC_DIR)/hcu_slice.sdc flow/hcu_slice/setup.tcl flow/hcu_slice/final.tcl)

# The last setup misses are taken by Vt swaps, which keep the wires, then
# the routed ECO repairs slew at SS and hold at FF, each read alone as
# sign-off reads it.
slice-swap: slice-final
	$(call stage,hcu_slice,7_final,7_final.odb,$(OPENROAD) flow/scripts/swap.tcl && $(OPENROAD) flow/scripts/swap_apply.tcl \
	    && ECO_STEP=slew $(OPENROAD) flow/scripts/eco.tcl && ECO_STEP=hold $(OPENROAD) flow/scripts/eco.tcl \
	    && $(OPENROAD) flow/scripts/eco_check.tcl,\
	    $(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.spef flow/scripts/swap.tcl \
	    flow/scripts/swap_apply.tcl flow/scripts/eco.tcl flow/scripts/eco_check.tcl flow/scripts/slew.tcl \
	    flow/common/corners.tcl flow/common/routing.tcl $(COMMON) \
	    $(SDC_DIR)/hcu_slice.sdc flow/hcu_slice/setup.tcl flow/hcu_slice/final.tcl flow/hcu_slice/eco.tcl)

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
	$(call stage,hcu,3_place,3_place.odb,$(OPENROAD) flow/scripts/place.tcl \
	    && MIRROR_STAGE=3_place $(OPENROAD) flow/scripts/mirror.tcl,\
	    $(TOP)/2_floorplan.odb $(SLICE_VIEWS) flow/scripts/place.tcl flow/scripts/mirror.tcl $(COMMON) $(SDC_DIR)/hcu.sdc \
	    flow/hcu/setup.tcl)
	$(call picture,hcu,$(KIT_LEFS) $(SLICE)/hcu_slice.lef)

# The tree balances the spine's registers against the slices' clock pins,
# whose views carry the routed slice's insertion delay.
top-cts: top-place
	$(call stage,hcu,4_cts,4_cts.odb,$(OPENROAD) flow/scripts/cts.tcl \
	    && MIRROR_STAGE=4_cts $(OPENROAD) flow/scripts/mirror.tcl,\
	    $(TOP)/3_place.odb $(SLICE_VIEWS) flow/scripts/cts.tcl flow/scripts/mirror.tcl flow/scripts/clock_gates.tcl \
	    flow/scripts/clock_trunk.tcl flow/common/corners.tcl $(COMMON) \
	    $(SDC_DIR)/hcu.sdc flow/hcu/setup.tcl flow/hcu/cts.tcl)

top-route: top-cts
	$(call stage,hcu,5_route,5_route.odb,$(OPENROAD) flow/scripts/route.tcl && $(OPENROAD) flow/scripts/route_markers.tcl,\
	    $(TOP)/4_cts.odb $(SLICE_VIEWS) $(ROUTE_SCRIPTS) $(COMMON) $(SDC_DIR)/hcu.sdc \
	    flow/hcu/setup.tcl flow/hcu/route.tcl)

top-final: top-route
	$(call stage,hcu,6_final,6_final.odb,$(OPENROAD) flow/scripts/final.tcl \
	    && $(OPENROAD) flow/scripts/markers.tcl,\
	    $(TOP)/5_route.odb $(TOP)/5_route.spef $(SLICE_VIEWS) flow/scripts/final.tcl flow/scripts/finish.tcl flow/scripts/markers.tcl flow/scripts/removal.tcl \
	    flow/scripts/clock_gates.tcl flow/scripts/clock_split.tcl flow/scripts/clock_trim.tcl flow/scripts/slew.tcl flow/common/corners.tcl flow/common/routing.tcl $(COMMON) $(SDC_DIR)/hcu.sdc flow/hcu/setup.tcl flow/hcu/final.tcl \
	    flow/scripts/flat_reference.tcl flow/scripts/port_reference.tcl scripts/flat_design.tcl flow/common/annotation.tcl $(SLICE)/7_final.v $(SLICE)/7_final.spef)

# The flat reference measured again on the finished database, the Vt swaps,
# then the hold ECO read at FF alone as sign-off reads it.
top-swap: top-final
	$(call stage,hcu,7_final,7_final.odb,$(OPENROAD) flow/scripts/swap.tcl && $(OPENROAD) flow/scripts/swap_apply.tcl \
	    && ECO_STEP=slew $(OPENROAD) flow/scripts/eco.tcl && ECO_STEP=hold $(OPENROAD) flow/scripts/eco.tcl \
	    && $(OPENROAD) flow/scripts/eco_check.tcl,\
	    $(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.spef $(TOP)/flat_reference.txt $(SLICE_VIEWS) flow/scripts/swap.tcl \
	    flow/scripts/flat_reference.tcl flow/scripts/port_reference.tcl scripts/flat_design.tcl flow/common/annotation.tcl $(SLICE)/7_final.v $(SLICE)/7_final.spef \
	    flow/scripts/swap_apply.tcl flow/scripts/eco.tcl flow/scripts/eco_check.tcl flow/scripts/slew.tcl \
	    flow/common/corners.tcl flow/common/routing.tcl $(COMMON) $(SDC_DIR)/hcu.sdc flow/hcu/setup.tcl flow/hcu/final.tcl flow/hcu/eco.tcl)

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
#  Unit picture
# ------------------------------------------------------------------------------

# Placed cells of both levels coloured by unit, with every slice copy drawn
# from the slice's own database. It reads a finished build and does not
# run the flow, so PICTURE_BUILD can name the folder of another build.
PICTURE_BUILD ?= build
PICTURE_STAGE ?= 7_final
PICTURE_DIR   ?= build/picture

.PHONY: unit-picture

unit-picture:
	@mkdir -p $(PICTURE_DIR)
	@TOP_DB=$(PICTURE_BUILD)/hcu/$(PICTURE_STAGE).odb SLICE_DB=$(PICTURE_BUILD)/hcu_slice/$(PICTURE_STAGE).odb \
	    OUTPUT=$(PICTURE_DIR)/hcu_units.png $(OPENROAD) -python scripts/unit_picture.py \
	    > $(PICTURE_DIR)/unit_picture.log 2>&1 || { tail -n 20 $(PICTURE_DIR)/unit_picture.log; exit 1; }
	@grep '^unit_picture:' $(PICTURE_DIR)/unit_picture.log

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the project's own
# checks on the signed-off netlists. The slice is signed off while the top
# is laid out, and the checks run in three groups side by side, each group
# in order (the reset cases share their folders). Every step runs, and the
# summary fails if any did. SIGNOFF OPEN exits 0, since its misses stand in
# signoff/pending.
SIGNOFF_GROUPS = flat-timing,flat-timing-bad,targets,targets-bad \
                 bist-sim,bist-sim-bad \
                 scan-sim-unit,scan-sim-bad,reset-sim,reset-sim-bad,reset-sim-netlist,reset-sim-netlist-bad
SIGNOFF_STEPS  = signoff-slice signoff-top $(subst $(comma), ,$(SIGNOFF_GROUPS))
comma := ,

# $(call signoff_steps,STEPS)
define signoff_steps
for step in $(1); do \
    if $(MAKE) --no-print-directory $$step > build/logs/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
    echo "$$result $$step" | tee -a build/signoff.summary; \
done
endef

.PHONY: signoff signoff-slice signoff-top

signoff:
	@mkdir -p build/logs; rm -f build/signoff.summary
	@$(MAKE) --no-print-directory slice
	@( $(call signoff_steps,signoff-slice) ) & slice=$$!; \
	$(MAKE) --no-print-directory top; status=$$?; wait $$slice; exit $$status
	@$(MAKE) --no-print-directory $(SCAN_CELLS)
	@$(call signoff_steps,signoff-top)
	@for group in $(SIGNOFF_GROUPS); do \
	    ( $(call signoff_steps,$$(echo $$group | tr $(comma) ' ')) ) & \
	done; wait
	@for step in $(SIGNOFF_STEPS); do \
	    grep -q " $$step$$" build/signoff.summary || { echo "FAIL $$step: no result" | tee -a build/signoff.summary; }; \
	done
	@! grep -q '^FAIL' build/signoff.summary

# The slice's run shares the machine with the top's layout.
SIGNOFF_SLICE_JOBS ?= 6

signoff-slice: slice
	signoff run -j $(SIGNOFF_SLICE_JOBS) signoff/hcu_slice.toml

signoff-top: top
	signoff run signoff/hcu.toml

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

# Every view comes from the signed-off databases, so make signoff must
# have run. The flow is not run again here, since that would leave the
# views newer than their sign-off.
HANDOFF          = build/handoff
HANDOFF_TOP     ?= build/hcu
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SCRIPTS  = scripts/handoff
HANDOFF_MODES    = func bist shift
HANDOFF_RUN      = THREADS=1 timeout 3600
# Largest difference between the hcu model's port slack and flat timing's,
# derived in the hand-off run record
HANDOFF_TOLERANCE_PS = 0.025

.PHONY: handoff handoff-check handoff-check-bad

# $(call handoff_step,NAME,COMMAND)
define handoff_step
	@echo "handoff: $(1)"; \
	if ! ( $(2) ) > $(HANDOFF)/logs/$(1).log 2>&1; then \
	    tail -n 20 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF)/logs/$(1).log"; exit 1; \
	fi
endef

# $(call handoff_sdc,LEVEL)
define handoff_sdc
	$(call handoff_step,sdc_$(1),for mode in $(HANDOFF_MODES); do \
	    LEVEL=$(1) MODE=$$mode DATABASE=$(HANDOFF_SIGNOFF)/$(1)/layout/final.odb \
	    PARASITICS=$(HANDOFF_SIGNOFF)/$(1)/parasitics BLOCK_VIEWS=$(HANDOFF)/hcu_slice \
	    SDC=$(HANDOFF)/$(1)/$(1)_$$mode.sdc FIGURES=$(HANDOFF)/work/$(1)_$$mode.figures \
	    $(HANDOFF_RUN) $(OPENROAD) $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF)/logs/sdc_$(1)_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status)
endef

handoff:
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/hcu $(HANDOFF)/hcu_slice $(HANDOFF)/work $(HANDOFF)/logs
	@for file in $(HANDOFF_TOP)/7_final.gds $(foreach level,hcu hcu_slice,$(HANDOFF_SIGNOFF)/$(level)/layout/final.odb \
	    $(HANDOFF_SIGNOFF)/$(level)/layout/final.v $(foreach corner,$(CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef)); do \
	    test -s $$file || { echo "handoff: missing $$file, run make signoff first"; exit 1; }; \
	done
	$(call handoff_step,copy,cp $(HANDOFF_TOP)/7_final.gds $(HANDOFF)/hcu/hcu.gds && \
	    for level in hcu hcu_slice; do \
	        cp $(HANDOFF_SIGNOFF)/$$level/layout/final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	        cp $(dir $(HANDOFF_TOP))$$level/scan_chains.txt $(HANDOFF)/$$level/ || exit 1; \
	        for corner in $(CORNERS); do \
	            cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	        done; \
	    done)
	$(call handoff_sdc,hcu_slice)
	$(call handoff_step,views_hcu_slice,$(HANDOFF_RUN) tclsh $(HANDOFF_SCRIPTS)/views.tcl hcu_slice \
	    $(HANDOFF_SIGNOFF)/hcu_slice/layout/final.odb $(HANDOFF_SIGNOFF)/hcu_slice/parasitics \
	    $(HANDOFF)/hcu_slice/hcu_slice_func.sdc $(HANDOFF)/hcu_slice "$(CORNERS)" $(HANDOFF)/hcu_slice)
	$(call handoff_sdc,hcu)
	@mkdir -p $(HANDOFF)/work/nested
# The flow's abstract script runs at SS for the top's LEF alone. Its model
# of the top rests on the slice models and stays in the work folder.
	$(call handoff_step,views_hcu,( $(HANDOFF_RUN) tclsh $(HANDOFF_SCRIPTS)/views.tcl hcu \
	    $(HANDOFF_SIGNOFF)/hcu/layout/final.odb $(HANDOFF_SIGNOFF)/hcu/parasitics \
	    $(HANDOFF)/hcu/hcu_func.sdc $(HANDOFF)/hcu_slice SS $(HANDOFF)/work/nested > $(HANDOFF)/logs/lef_hcu.log 2>&1 & \
	    pids=$$!; \
	    for corner in SS FF; do \
	        CORNER=$$corner HANDOFF=$(HANDOFF) SDC=$(HANDOFF)/hcu/hcu_func.sdc OUTPUT=$(HANDOFF)/hcu/hcu_$$corner.lib \
	        $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/unit_model.tcl > $(HANDOFF)/logs/model_hcu_$$corner.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    CORNER=TT HANDOFF=$(HANDOFF) SDC=$(HANDOFF)/hcu/hcu_func.sdc OUTPUT=$(HANDOFF)/hcu/hcu_TT.lib \
	    $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/unit_model.tcl > $(HANDOFF)/logs/model_hcu_TT.log 2>&1 || status=1; \
	    mv $(HANDOFF)/work/nested/hcu.lef $(HANDOFF)/hcu/hcu.lef || status=1; \
	    exit $$status ))
	@cd $(HANDOFF) && find hcu hcu_slice -type f | sort | xargs sha256sum > manifest.txt
	@cd $(HANDOFF) && find hcu hcu_slice -type f | sort | xargs ls -l | awk '{printf "%12d  %s\n", $$5, $$9}'

# ------------------------------------------------------------------------------
#  Hand-off checks
# ------------------------------------------------------------------------------

HANDOFF_CHECK = $(HANDOFF)/check
HANDOFF_BAD   = build/handoff_bad
HANDOFF_ITEMS = lef liberty_sta_hcu_slice liberty_sta_hcu liberty_openroad_hcu_slice liberty_openroad_hcu \
                spef_hcu_slice spef_hcu $(foreach level,hcu_slice hcu,$(foreach mode,$(HANDOFF_MODES),sdc_$(level)_$(mode))) \
                slack gds

# $(call handoff_check,NAME,COMMAND)
# Every check runs and leaves its verdict in its own log.
define handoff_check
	@start=$$(date +%s); if ( $(2) ) > $(HANDOFF_CHECK)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	echo "$$result $(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_CHECK)/summary.txt
endef

# $(call handoff_liberty,TOOL,LEVEL)
define handoff_liberty
	$(call handoff_check,liberty_$(1)_$(2),MODULE=$(2) NETLIST=$(HANDOFF)/$(2)/$(2).v SDC=$(HANDOFF)/$(2)/$(2)_func.sdc \
	    LIBERTY="$(foreach corner,$(CORNERS),$(HANDOFF)/$(2)/$(2)_$(corner).lib)" \
	    $(HANDOFF_RUN) $(if $(filter sta,$(1)),$(STA) -no_splash -exit,$(OPENROAD)) $(HANDOFF_SCRIPTS)/check_liberty.tcl)
endef

# $(call handoff_slack,ROLE,CORNER)
handoff_slack = ROLE=$(1) CORNER=$(2) HANDOFF=$(HANDOFF) OUTPUT=$(HANDOFF_CHECK)/slack/$(1)_$(2).txt \
    $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/port_slack.tcl > $(HANDOFF_CHECK)/slack/$(1)_$(2).log 2>&1

handoff-check:
	@test -s $(HANDOFF)/manifest.txt || { echo "handoff-check: no hand-off in $(HANDOFF), run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_CHECK); mkdir -p $(HANDOFF_CHECK)/slack
	$(call handoff_check,lef,LEFS="$(HANDOFF)/hcu_slice/hcu_slice.lef $(HANDOFF)/hcu/hcu.lef" \
	    NETLISTS="$(HANDOFF)/hcu_slice/hcu_slice.v $(HANDOFF)/hcu/hcu.v" \
	    $(HANDOFF_RUN) $(OPENROAD) $(HANDOFF_SCRIPTS)/check_lef.tcl)
	$(call handoff_liberty,sta,hcu_slice)
	$(call handoff_liberty,sta,hcu)
	$(call handoff_liberty,openroad,hcu_slice)
	$(call handoff_liberty,openroad,hcu)
	$(call handoff_check,spef_hcu_slice,LEVEL=hcu_slice HANDOFF=$(HANDOFF) \
	    $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/check_spef.tcl)
	$(call handoff_check,spef_hcu,LEVEL=hcu HANDOFF=$(HANDOFF) \
	    $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/check_spef.tcl)
	@for mode in $(HANDOFF_MODES); do ( \
	    start=$$(date +%s); \
	    if LEVEL=hcu_slice MODE=$$mode HANDOFF=$(HANDOFF) $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl \
	        > $(HANDOFF_CHECK)/sdc_hcu_slice_$$mode.log 2>&1; then result=pass; else result=FAIL; fi; \
	    echo "$$result sdc_hcu_slice_$$mode $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_CHECK)/summary.txt ) & \
	done; wait
	@for mode in $(HANDOFF_MODES); do ( \
	    start=$$(date +%s); \
	    if LEVEL=hcu MODE=$$mode HANDOFF=$(HANDOFF) $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl \
	        > $(HANDOFF_CHECK)/sdc_hcu_$$mode.log 2>&1; then result=pass; else result=FAIL; fi; \
	    echo "$$result sdc_hcu_$$mode $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_CHECK)/summary.txt ) & \
	done; wait
	$(call handoff_check,slack,\
	    ( $(call handoff_slack,flat,SS) ) & pids=$$!; ( $(call handoff_slack,flat,FF) ) & pids="$$pids $$!"; \
	    $(call handoff_slack,model,SS) && $(call handoff_slack,model,FF) || status=1; \
	    for pid in $$pids; do wait $$pid || status=1; done; test -z "$$status" && \
	    tclsh $(HANDOFF_SCRIPTS)/compare_slack.tcl $(HANDOFF)/hcu/hcu_func.sdc $(HANDOFF_TOLERANCE_PS) \
	        $(foreach corner,SS FF,$(HANDOFF_CHECK)/slack/flat_$(corner).txt $(HANDOFF_CHECK)/slack/model_$(corner).txt))
	$(call handoff_check,gds,$(KLAYOUT) -zz -rd gds=$(HANDOFF)/hcu/hcu.gds \
	    -rd lefs="$(HANDOFF)/hcu_slice/hcu_slice.lef $(HANDOFF)/hcu/hcu.lef" -rd netlist=$(HANDOFF)/hcu/hcu.v \
	    -r $(HANDOFF_SCRIPTS)/check_gds.py)
	@status=0; for item in $(HANDOFF_ITEMS); do \
	    grep -q "^pass $$item " $(HANDOFF_CHECK)/summary.txt || { echo "handoff-check: $$item failed, see $(HANDOFF_CHECK)/$$item.log"; status=1; }; \
	done; exit $$status

# $(call handoff_bad,NAME,COMMAND,PATTERN)
# A case passes when its check exits non-zero and prints the line that
# PATTERN matches, so a crash or a miss on another item does not count.
define handoff_bad
	@log=$(HANDOFF_BAD)/$(1).log; \
	if ( $(2) ) > $$log 2>&1; then \
	    echo "FAIL $(1): the check passed a broken view" | tee -a $(HANDOFF_BAD)/summary.txt; \
	elif grep -q -E '$(strip $(3))' $$log; then \
	    echo "pass $(1): $$(grep -E '$(strip $(3))' $$log | head -n 1 | cut -c1-120)" | tee -a $(HANDOFF_BAD)/summary.txt; \
	else \
	    tail -n 5 $$log; echo "FAIL $(1): the check failed for another reason" | tee -a $(HANDOFF_BAD)/summary.txt; \
	fi
endef

# The broken model is compared with the flat slack of the last handoff-check.
handoff-check-bad:
	@for file in $(foreach corner,SS FF,$(HANDOFF_CHECK)/slack/flat_$(corner).txt) $(HANDOFF_CHECK)/slack/model_FF.txt; do \
	    test -s $$file || { echo "handoff-check-bad: missing $$file, run make handoff-check"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	tclsh $(HANDOFF_SCRIPTS)/make_bad.tcl $(HANDOFF) $(HANDOFF_BAD)/views
	$(call handoff_bad,liberty_truncated,MODULE=hcu_slice NETLIST=$(HANDOFF)/hcu_slice/hcu_slice.v \
	    SDC=$(HANDOFF)/hcu_slice/hcu_slice_func.sdc LIBERTY=$(HANDOFF_BAD)/views/liberty/hcu_slice_SS.lib \
	    $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/check_liberty.tcl,hcu_slice_SS.lib line [0-9]+, )
	$(call handoff_bad,lef_pin_removed,LEFS="$(HANDOFF)/hcu_slice/hcu_slice.lef $(HANDOFF_BAD)/views/lef/hcu.lef" \
	    NETLISTS="$(HANDOFF)/hcu_slice/hcu_slice.v $(HANDOFF)/hcu/hcu.v" \
	    $(HANDOFF_RUN) $(OPENROAD) $(HANDOFF_SCRIPTS)/check_lef.tcl,^FAIL hcu.lef: port lane_bin.49. of the netlist has no pin)
	$(call handoff_bad,model_arc_shifted,ROLE=model CORNER=SS HANDOFF=$(HANDOFF) MODEL=$(HANDOFF_BAD)/views/model/hcu_SS.lib \
	    OUTPUT=$(HANDOFF_BAD)/model_SS.txt $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/port_slack.tcl && \
	    tclsh $(HANDOFF_SCRIPTS)/compare_slack.tcl $(HANDOFF)/hcu/hcu_func.sdc $(HANDOFF_TOLERANCE_PS) \
	        $(HANDOFF_CHECK)/slack/flat_SS.txt $(HANDOFF_BAD)/model_SS.txt \
	        $(HANDOFF_CHECK)/slack/flat_FF.txt $(HANDOFF_CHECK)/slack/model_FF.txt,^FAIL setup lane_bin.49.: .*difference -1.000 ps)
	$(call handoff_bad,sdc_missing_pin,LEVEL=hcu_slice MODE=func HANDOFF=$(HANDOFF) SDC=$(HANDOFF_BAD)/views/sdc/hcu_slice_func.sdc \
	    $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl,^FAIL hcu_slice_func.sdc: .*missing_reg)
	$(call handoff_bad,spef_net_removed,LEVEL=hcu_slice HANDOFF=$(HANDOFF) SPEF_SS=$(HANDOFF_BAD)/views/spef/hcu_slice_SS.spef \
	    $(HANDOFF_RUN) $(STA) -no_splash -exit $(HANDOFF_SCRIPTS)/check_spef.tcl,^FAIL SS: [0-9]+ nets without parasitics)
	$(call handoff_bad,gds_slice_empty,$(KLAYOUT) -zz -rd gds=$(HANDOFF_BAD)/views/gds/hcu.gds \
	    -rd lefs="$(HANDOFF)/hcu_slice/hcu_slice.lef $(HANDOFF)/hcu/hcu.lef" -rd netlist=$(HANDOFF)/hcu/hcu.v \
	    -r $(HANDOFF_SCRIPTS)/check_gds.py,^FAIL hcu_slice has no die area shape|^FAIL hcu_slice holds 0)
	@! grep -q '^FAIL' $(HANDOFF_BAD)/summary.txt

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
	        ANNOTATION_REPORT=$(FLAT_DIR)/$${corner}_$${mode}_parasitics.rpt \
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

# Two bad cases, each passing only on flat timing's own verdict: the clock
# tightened to 0.9 ns must give a setup miss, and one slice copy's
# parasitics left out (a SPEF with the clock port's net alone) must stop the
# run at the annotation check.
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad; rm -f $(FLAT_DIR)/bad/*
	@SLICE_NETLIST=$(FLAT_SLICE)/layout/final.v SLICE_SPEF=$(FLAT_SLICE)/parasitics/SS.spef \
	    TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(FLAT_TOP)/parasitics/SS.spef CORNER=SS MODE=func; \
	export SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF CORNER MODE; \
	REPORT=$(FLAT_DIR)/bad/tight_clock.rpt EXTRA_SDC=tests/cases/flat_bad/tight_clock.sdc \
	    timeout 3600 $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/bad/tight_clock.log 2>&1 & \
	REPORT=$(FLAT_DIR)/bad/slice_spef.rpt ANNOTATION_REPORT=$(FLAT_DIR)/bad/slice_spef_parasitics.rpt \
	    SLICE_SPEF_u_slice_se=tests/cases/flat_bad/slice_no_nets.spef \
	    timeout 3600 $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/bad/slice_spef.log 2>&1 & \
	wait
	@status=0; setup=$$(awk '$$1 == "setup_wns_ps" {print $$2}' $(FLAT_DIR)/bad/tight_clock.rpt 2>/dev/null); \
	if [ -z "$$setup" ]; then echo "flat-timing-bad: the tightened clock did not run, see $(FLAT_DIR)/bad/tight_clock.log"; status=1; \
	elif awk -v s=$$setup 'BEGIN {exit !(s < 0)}'; then \
	    echo "flat timing failed the tightened clock (setup $$setup ps), as it must"; \
	else echo "flat timing passed a clock of 0.9 ns (setup $$setup ps)"; status=1; fi; \
	if grep -q '^setup_wns_ps' $(FLAT_DIR)/bad/slice_spef.rpt 2>/dev/null; then \
	    echo "flat timing ran with u_slice_se's parasitics left out"; status=1; \
	elif line=$$(grep -m1 'annotation: [0-9]* drivers \(partly without\|with a load without\) parasitics' $(FLAT_DIR)/bad/slice_spef.log); then \
	    echo "flat timing stopped with u_slice_se's parasitics left out, as it must: $$line"; \
	else echo "flat-timing-bad: the case without u_slice_se's parasitics did not run, see $(FLAT_DIR)/bad/slice_spef.log"; status=1; fi; \
	exit $$status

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
-include scripts/flat_reference.mk
-include scripts/records.mk
