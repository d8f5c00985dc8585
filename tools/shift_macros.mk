# ---------------------------------------------------------------
# shift_macros.mk: SRAM enables in the bench's shift run
# ---------------------------------------------------------------
SHIFT_MACROS_BUILD   := $(FLOW_ROOT)/build/shift_macros
SHIFT_MACROS_BENCH   := $(FLOW_ROOT)/model/pbc_model_pkg.sv $(FLOW_ROOT)/tb/pbc_tb.sv \
                        $(FLOW_ROOT)/tests/shift_macros/pbc_shift_macros_tb.sv
SHIFT_MACROS_RTL     := $(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL)) $(wildcard $(FLOW_ROOT)/sim/cells/*.sv) \
                        $(SCAN_MACROS)
SHIFT_MACROS_THREADS ?= 2

# $(call shift_macros_simulate,RUN_DIR,RTL,VERDICT)
# The simulator exits 1 on $error. Without a verdict, exit 0 and the pass
# line pass.
define shift_macros_simulate
	@mkdir -p $(1)
	cd $(1) && $(POPPY_SIM) --threads $(SHIFT_MACROS_THREADS) --top pbc_shift_macros_tb $(2) $(SHIFT_MACROS_BENCH) \
	  +test=shift +clk_ps=800 > shift_macros.log 2>&1; \
	  status=$$?; grep -E '^(NOTE|FIGURE|BENCH|SHIFT MACROS)' shift_macros.log | tail -8; \
	  $(if $(3),$(3),test $$status -eq 0 && grep -q '^SHIFT MACROS PASS' shift_macros.log)
endef

shift-macros:
	$(call shift_macros_simulate,$(SHIFT_MACROS_BUILD)/rtl,$(SHIFT_MACROS_RTL))

# ===============================================================
# Bad input
# ===============================================================
# Wrappers that pass the chip enable through in shift must fail, with the
# tag macros enabled by the tag clear that runs during the shift frames.
SHIFT_MACROS_CASES    := $(FLOW_ROOT)/tests/cases/shift_macros
SHIFT_MACROS_UNGATED  := $(SHIFT_MACROS_BUILD)/ungated
SHIFT_MACROS_WRAPPERS := $(addprefix $(RTL_DIR)/,pbc_sram_256x128.sv pbc_sram_256x64.sv pbc_sram_64x28.sv)

shift-macros-negative:
	rm -rf $(SHIFT_MACROS_UNGATED)
	mkdir -p $(SHIFT_MACROS_UNGATED)/rtl
	cp $(SHIFT_MACROS_WRAPPERS) $(SHIFT_MACROS_UNGATED)/rtl/
	patch --quiet --fuzz=0 -d $(SHIFT_MACROS_UNGATED) -p1 < $(SHIFT_MACROS_CASES)/ungated_wrappers.patch
	$(call shift_macros_simulate,$(SHIFT_MACROS_UNGATED)/sim, \
	  $(patsubst $(RTL_DIR)/%,$(SHIFT_MACROS_UNGATED)/rtl/%,$(filter $(SHIFT_MACROS_WRAPPERS),$(SHIFT_MACROS_RTL))) \
	  $(filter-out $(SHIFT_MACROS_WRAPPERS),$(SHIFT_MACROS_RTL)), \
	  test $$status -ne 0 && grep -q '^SHIFT MACROS FAIL: [1-9][0-9]* macro enables in shift' shift_macros.log)

.PHONY: shift-macros shift-macros-negative
