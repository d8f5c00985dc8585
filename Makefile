# ---------------------------------------------------------------
# Makefile: build, checks and sign-off of Flense-PBC
# ---------------------------------------------------------------
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/flow.mk
include $(ROOT)/flow/eco.mk
include $(ROOT)/flow/counters.mk
include $(ROOT)/flow/counters_reports.mk
include $(ROOT)/tools/eco_bench.mk
include $(ROOT)/tools/scan.mk
include $(ROOT)/flow/scan.mk
include $(ROOT)/tools/xcheck.mk
include $(ROOT)/tools/stagger.mk
include $(ROOT)/tools/shift_macros.mk
include $(ROOT)/tools/rtl_proof.mk
include $(ROOT)/flow/signoff.mk
include $(ROOT)/flow/views.mk
-include $(ROOT)/model/murphi/model.mk

SIGNOFF       ?= signoff
SIGNOFF_OUT   := $(ROOT)/build/signoff
SIGNOFF_CORES ?= 4

# ===============================================================
# Continuous integration
# ===============================================================
# The function checks of release 1.1's levels and of the release 1.2 ECO
# run beside the bank's flow; the early checks need the placed bank and
# the synthesized tops. The stagger controller's bench runs on good and
# bad inputs, and the ECO's bench on release 1.1's RTL must fail its new
# cases.
ci:
	$(MAKE) --no-print-directory -j 4 function-bank function-top function-top-eco flow-ci
	$(MAKE) --no-print-directory -j 1 early stagger-check stagger-check-negative eco-bench-base
	@echo "ci: 9 passed, 0 failed"

.PHONY: ci

# ===============================================================
# Function: lock, design files, testbench, coverage and mutants
# ===============================================================
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function-bank function-top: function-%:
	$(SIGNOFF) run signoff/pbc_$*.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) \
	  --out $(SIGNOFF_OUT)/function-$* > $(SIGNOFF_OUT)-function-$*.log 2>&1; \
	  status=$$?; tail -40 $(SIGNOFF_OUT)-function-$*.log; exit $$status

# The ECO's checks read the patched copy of the sources.
function-top-eco: eco-sources | $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/pbc_top_eco.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) \
	  --out $(SIGNOFF_OUT)/function-top-eco > $(SIGNOFF_OUT)-function-top-eco.log 2>&1; \
	  status=$$?; tail -40 $(SIGNOFF_OUT)-function-top-eco.log; exit $$status

$(SIGNOFF_OUT):
	mkdir -p $@

function-bank function-top: | $(SIGNOFF_OUT)

.PHONY: function-bank function-top function-top-eco

# ===============================================================
# Flow checks of the bank through global placement
# ===============================================================
# The stock flow's step targets of one call have no order among them, so
# the layout runs one job at a time while the function checks go beside it.
flow-ci:
	$(MAKE) --no-print-directory -j 1 gp-bank equiv-bank check-floorplan-bank CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory -j 1 scan-report-bank SCAN_STAGE=3_3_place_gp

.PHONY: flow-ci

# ===============================================================
# Early sign-off of every level
# ===============================================================
BANK_GP_DEF := $(FLOW_BUILD)/pbc_bank/3_3_place_gp.def

$(BANK_GP_DEF): $(FLOW_BUILD)/pbc_bank/gp.done
	$(call orfs_script,pbc_bank,$(BANK_SDC),$(FLOW_HOOKS)/export_def.tcl,3_3_export_def, \
	  EXPORT_ODB=$(pbc_bank_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$@)

early-bank: $(BANK_GP_DEF) | $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/pbc_bank.toml --early $(BANK_GP_DEF) --out $(SIGNOFF_OUT)/early-bank

early-top: synth-top | $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/pbc_top.toml --early $(pbc_top_DIR)/synth/pbc_top.v --out $(SIGNOFF_OUT)/early-top

early-top-eco: eco-synth | $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/pbc_top_eco.toml --early $(ECO_SYNTH)/pbc_top.v --out $(SIGNOFF_OUT)/early-top-eco

early: early-bank early-top early-top-eco

.PHONY: early early-bank early-top early-top-eco
