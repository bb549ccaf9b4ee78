# ============================================================================
# reset.mk : four-state reset simulation in Icarus
# ============================================================================

IVERILOG        ?= iverilog
VVP             ?= vvp
RESET_DIR       := build/reset_sim
RESET_RTL        = $(shell grep -v '^\s*\(#\|$$\)' $(or $(FILE_LIST),rtl/files.f))
RESET_TB        := tests/reset/hcu_reset_tb.sv
RESET_CELLS     := tb/icg_cell.sv
RESET_MACRO     := $(RESET_DIR)/fakeregfile_128x64.sv
RESET_TIMEOUT   ?= 120
RESET_BAD_PATCH := tests/cases/reset_bad/hcu_sequencer.patch
RESET_BAD_FILE  := rtl/hcu_sequencer.sv
RESET_BAD_NAME  := lane_ready

.PHONY: reset-sim reset-sim-bad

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

# $(call reset_run,NAME,RTL FILES)
# Compiles and runs one simulation into RESET_DIR/NAME.log and appends the
# simulator's exit status. The targets read their verdict from that log, so a
# compile error, crash or time-out, which leaves no verdict, never passes.
define reset_run
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/$(1).log $(RESET_DIR)/$(1).vvp
	@start=$$(date +%s); \
	$(IVERILOG) -g2012 -o $(RESET_DIR)/$(1).vvp -s hcu_reset_tb \
	    $(2) $(RESET_MACRO) $(RESET_CELLS) $(RESET_TB) > $(RESET_DIR)/$(1).compile.log 2>&1 \
	    || { grep -v 'sorry: constant selects' $(RESET_DIR)/$(1).compile.log | tail -n 20; \
	         echo "$(1): compile failed"; exit 1; }; \
	timeout $(RESET_TIMEOUT) $(VVP) -n $(RESET_DIR)/$(1).vvp > $(RESET_DIR)/$(1).log 2>&1; \
	echo "$(1): exit $$?, $$(( $$(date +%s) - start )) s" >> $(RESET_DIR)/$(1).log
endef

# ---------------------------------------------------------------- good design
reset-sim:
	$(reset_macro)
	$(call reset_run,reset_sim,$(RESET_RTL))
	@sed -n '/^reset asserted/,$$p' $(RESET_DIR)/reset_sim.log
	@grep -q '^reset_sim: exit 0,' $(RESET_DIR)/reset_sim.log \
	    && [ "$$(grep '^RESET SIM' $(RESET_DIR)/reset_sim.log | tail -n 1)" = "RESET SIM PASS" ] \
	    || { grep '^RESET SIM' $(RESET_DIR)/reset_sim.log | head -n 20; echo "reset-sim failed"; exit 1; }

# ---------------------------------------------------------------- bad design
# The sequencer state loses its reset in a patched copy, so lane_ready must be
# reported unknown. The target passes only on that verdict.
reset-sim-bad:
	$(reset_macro)
	@mkdir -p $(RESET_DIR)/bad
	@rm -f $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE))
	patch -s -o - $(RESET_BAD_FILE) $(RESET_BAD_PATCH) > $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE)).tmp
	@mv $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE)).tmp $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE))
	$(call reset_run,reset_sim_bad,$(patsubst $(RESET_BAD_FILE),$(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE)),$(RESET_RTL)))
	@if grep -q '^RESET SIM PASS' $(RESET_DIR)/reset_sim_bad.log; then \
	    echo "reset-sim passed a design whose sequencer state has no reset"; exit 1; \
	elif grep -q '^RESET SIM FAIL $(RESET_BAD_NAME) unknown' $(RESET_DIR)/reset_sim_bad.log; then \
	    grep '^RESET SIM FAIL' $(RESET_DIR)/reset_sim_bad.log; \
	    echo "reset-sim failed the bad case on $(RESET_BAD_NAME), as it must"; \
	else \
	    tail -n 20 $(RESET_DIR)/reset_sim_bad.log; \
	    echo "reset-sim-bad did not reach the expected verdict"; exit 1; \
	fi
