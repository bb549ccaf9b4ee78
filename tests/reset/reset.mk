# ============================================================================
# reset.mk : four-state reset simulation in Icarus
# ============================================================================

IVERILOG         ?= iverilog
VVP              ?= vvp
RESET_DIR        := build/reset_sim
RESET_RTL        = $(shell grep -v '^\s*\(#\|$$\)' $(or $(FILE_LIST),rtl/files.f))
RESET_TB         := tests/reset/hcu_reset_tb.sv
RESET_CELLS      := tb/icg_cell.sv
RESET_MACRO      := $(RESET_DIR)/fakeregfile_128x64.sv
RESET_TIMEOUT    ?= 300
RESET_BAD_PATCH  := tests/cases/reset_bad/hcu_sequencer.patch
RESET_BAD_FILE   := rtl/hcu_sequencer.sv
RESET_BAD_NAME   := lane_ready
RESET_HOLD_PATCH := tests/cases/reset_bad/hcu_sequencer_hold.patch

# The reset during a BIST needs a macro that miscompares before rst_n falls.
# This coupling fault changes a word only when a write sets bit 45 of row 37,
# which the march does and the bench's counts never reach.
RESET_FAULT      := +sram_fault=u_slice_ne.u_bank_1 +sram_fault_kind=coupling

FINAL_TOP_NETLIST     ?= build/signoff/hcu/layout/final.v
FINAL_SLICE_NETLIST   ?= build/signoff/hcu_slice/layout/final.v
FINAL_TOP_CHAINS      ?= build/hcu/scan_chains.txt
FINAL_SLICE_CHAINS    ?= build/hcu_slice/scan_chains.txt
RESET_NETLIST_TIMEOUT ?= 1800
RESET_BAD_TIES        := tests/cases/reset_bad/netlist_ties.txt

.PHONY: reset-sim reset-sim-bad reset-sim-netlist reset-sim-netlist-bad reset-sim-netlist-run \
        reset-sim-netlist-clear

# ---------------------------------------------------------------- macro copy
# The bench's model fills the macro with random words. The copy compiled here
# starts at X instead, and must hold no random source at all. It is made on
# every run because file dates in the checkout mean nothing.
define reset_macro
	@mkdir -p $(RESET_DIR)
	@sed -f tests/reset/sram_unknown.sed tb/fakeregfile_128x64.sv > $(RESET_MACRO)
	@if grep -n '\$$u*random' $(RESET_MACRO); then \
	    echo "the macro model copy still draws random values"; rm -f $(RESET_MACRO); exit 1; \
	fi
endef

# $(call reset_run,NAME,SOURCES,TIMEOUT,OPTIONS,PLUSARGS)
# Compiles and runs one simulation into RESET_DIR/NAME.log and appends the
# simulator's exit status. The targets read their verdict from that log, so a
# compile error, crash or time-out, which leaves no verdict, never passes.
define reset_run
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/$(1).log $(RESET_DIR)/$(1).vvp
	@start=$$(date +%s); \
	$(IVERILOG) -g2012 $(4) -o $(RESET_DIR)/$(1).vvp -s hcu_reset_tb \
	    $(2) $(RESET_MACRO) $(RESET_TB) > $(RESET_DIR)/$(1).compile.log 2>&1 \
	    || { grep -v 'sorry: constant selects' $(RESET_DIR)/$(1).compile.log | tail -n 20; \
	         echo "$(1): compile failed"; exit 1; }; \
	timeout $(3) $(VVP) -n $(RESET_DIR)/$(1).vvp $(RESET_FAULT) $(5) > $(RESET_DIR)/$(1).log 2>&1; \
	echo "$(1): exit $$?, $$(( $$(date +%s) - start )) s" >> $(RESET_DIR)/$(1).log
endef

# $(call reset_verdict,NAME)
define reset_verdict
	@sed -n '/^reset  *asserted/,$$p' $(RESET_DIR)/$(1).log
	@grep -q '^$(1): exit 0,' $(RESET_DIR)/$(1).log \
	    && [ "$$(grep '^RESET SIM' $(RESET_DIR)/$(1).log | tail -n 1)" = "RESET SIM PASS" ] \
	    || { grep '^RESET SIM' $(RESET_DIR)/$(1).log | head -n 20; echo "$(1) failed"; exit 1; }
endef

# $(call reset_bad_verdict,NAME,WHAT,FAILURES)
# The run must fail and name every output or rule in FAILURES.
define reset_bad_verdict
	@if grep -q '^RESET SIM PASS' $(RESET_DIR)/$(1).log; then \
	    echo "$(1): passed a design $(2)"; exit 1; \
	fi; \
	for failure in $(3); do \
	    grep -q "^RESET SIM FAIL $$failure " $(RESET_DIR)/$(1).log || { \
	        tail -n 20 $(RESET_DIR)/$(1).log; \
	        echo "$(1): did not fail on $$failure"; exit 1; }; \
	done; \
	grep '^RESET SIM FAIL' $(RESET_DIR)/$(1).log; \
	echo "$(1): failed on $(3), as it must"
endef

# ---------------------------------------------------------------- good design
reset-sim:
	$(reset_macro)
	$(call reset_run,reset_sim,$(RESET_RTL) $(RESET_CELLS),$(RESET_TIMEOUT))
	$(call reset_verdict,reset_sim)

# ---------------------------------------------------------------- bad design
# The sequencer state loses its reset in a patched copy, so lane_ready must be
# reported unknown.
#
# In the second copy a running flush or BIST holds the sequencer state ahead
# of reset. It passes the reset from power-up and the one in mid-traffic, so
# each of its runs goes straight to one command case, where the held read
# must be acknowledged before the clear is done and, after the BIST, STATUS
# must read BIST_DONE.
reset-sim-bad:
	$(reset_macro)
	@mkdir -p $(RESET_DIR)/bad $(RESET_DIR)/bad_hold
	@rm -f $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE)) $(RESET_DIR)/bad_hold/$(notdir $(RESET_BAD_FILE))
	patch -s -o - $(RESET_BAD_FILE) $(RESET_BAD_PATCH) > $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE)).tmp
	@mv $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE)).tmp $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE))
	patch -s -o - $(RESET_BAD_FILE) $(RESET_HOLD_PATCH) > $(RESET_DIR)/bad_hold/$(notdir $(RESET_BAD_FILE)).tmp
	@mv $(RESET_DIR)/bad_hold/$(notdir $(RESET_BAD_FILE)).tmp $(RESET_DIR)/bad_hold/$(notdir $(RESET_BAD_FILE))
	$(call reset_run,reset_sim_bad,$(patsubst $(RESET_BAD_FILE),$(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE)),$(RESET_RTL)) $(RESET_CELLS),$(RESET_TIMEOUT))
	$(call reset_bad_verdict,reset_sim_bad,whose sequencer state has no reset,$(RESET_BAD_NAME))
	$(call reset_run,reset_sim_bad_flush,$(patsubst $(RESET_BAD_FILE),$(RESET_DIR)/bad_hold/$(notdir $(RESET_BAD_FILE)),$(RESET_RTL)) $(RESET_CELLS),$(RESET_TIMEOUT),,+reset_case=flush)
	$(call reset_bad_verdict,reset_sim_bad_flush,whose flush holds against reset,ack_before_clear)
	$(call reset_run,reset_sim_bad_bist,$(patsubst $(RESET_BAD_FILE),$(RESET_DIR)/bad_hold/$(notdir $(RESET_BAD_FILE)),$(RESET_RTL)) $(RESET_CELLS),$(RESET_TIMEOUT),,+reset_case=bist)
	$(call reset_bad_verdict,reset_sim_bad_bist,whose BIST holds against reset,ack_before_clear register_after_reset)

# ---------------------------------------------------------------- final netlists
# Both levels' netlists with the scan simulation's cell models, which bring
# their own clock gate. Only the package of the RTL is read, for the bench.
RESET_NETLIST_SOURCES = $(SCAN_CELLS) rtl/hcu_pkg.sv $(FINAL_SLICE_NETLIST)

# The second run shifts right after the clear from power-up, so its unload
# shows the flops that reset leaves unknown. Both runs go side by side.
reset-sim-netlist:
	@$(MAKE) --no-print-directory $(SCAN_CELLS)
	$(reset_macro)
	@for file in $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST); do \
	    test -s $$file || { echo "reset-sim-netlist: missing $$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory -j2 reset-sim-netlist-run reset-sim-netlist-clear
	@for run in reset_sim_netlist_clear reset_sim_netlist; do \
	    echo "$$run: unknown flops in the unload"; \
	    python3 tests/reset/unload_flops.py --log $(RESET_DIR)/$$run.log --top-chains $(FINAL_TOP_CHAINS) \
	        --slice-chains $(FINAL_SLICE_CHAINS) --instances u_slice_nw u_slice_ne u_slice_sw u_slice_se \
	        > $(RESET_DIR)/$$run.unload.txt || { cat $(RESET_DIR)/$$run.unload.txt; exit 1; }; \
	    tail -n 1 $(RESET_DIR)/$$run.unload.txt; \
	done

reset-sim-netlist-run:
	$(call reset_run,reset_sim_netlist,$(RESET_NETLIST_SOURCES) $(FINAL_TOP_NETLIST),$(RESET_NETLIST_TIMEOUT),-DNETLIST)
	$(call reset_verdict,reset_sim_netlist)

reset-sim-netlist-clear:
	$(call reset_run,reset_sim_netlist_clear,$(RESET_NETLIST_SOURCES) $(FINAL_TOP_NETLIST),$(RESET_NETLIST_TIMEOUT),-DNETLIST,+shift_after_clear)
	$(call reset_verdict,reset_sim_netlist_clear)

# The top's reset synchronizer loses its asynchronous reset in a copy of the
# netlist, so lane_ready must be reported unknown.
reset-sim-netlist-bad:
	@$(MAKE) --no-print-directory $(SCAN_CELLS)
	$(reset_macro)
	@mkdir -p $(RESET_DIR)/bad
	python3 tests/reset/tie_pins.py --netlist $(FINAL_TOP_NETLIST) --ties $(RESET_BAD_TIES) \
	    --out $(RESET_DIR)/bad/hcu.v
	$(call reset_run,reset_sim_netlist_bad,$(RESET_NETLIST_SOURCES) $(RESET_DIR)/bad/hcu.v,$(RESET_NETLIST_TIMEOUT),-DNETLIST)
	$(call reset_bad_verdict,reset_sim_netlist_bad,whose reset synchronizer has no reset,$(RESET_BAD_NAME))
