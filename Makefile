# ---------------------------------------------------------------
# Makefile: build, checks and sign-off of Flense-PBC
# ---------------------------------------------------------------
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/flow.mk
include $(ROOT)/flow/eco.mk
include $(ROOT)/flow/id.mk
include $(ROOT)/flow/id_reports.mk
include $(ROOT)/tools/eco_bench.mk
include $(ROOT)/tools/mem_faults.mk
include $(ROOT)/flow/strobe.mk
include $(ROOT)/tools/scan.mk
include $(ROOT)/flow/scan.mk
include $(ROOT)/tools/xcheck.mk
include $(ROOT)/tools/stagger.mk
include $(ROOT)/tools/shift_macros.mk
include $(ROOT)/tools/rtl_proof.mk
include $(ROOT)/flow/signoff.mk
include $(ROOT)/flow/grade_paths.mk
include $(ROOT)/flow/spares.mk
include $(ROOT)/flow/views.mk
-include $(ROOT)/model/murphi/model.mk

SIGNOFF       ?= signoff
SIGNOFF_OUT   := $(ROOT)/build/signoff
SIGNOFF_CORES ?= 4

# ===============================================================
# Continuous integration
# ===============================================================
# The function checks of both levels at both grades run beside the bank's
# flow; the early checks need the placed bank and the synthesized top.
# Coverage and mutants run at the 1.25 GHz grade, whose bench differs
# from the 1.2 GHz one only in the clock period. Release 2.1's ECO runs
# its lock, design and bench checks on the patched sources. The stagger
# controller's bench runs on good and bad inputs, and the memory fault
# cases on the RTL and on its defective copies.
ci:
	$(MAKE) --no-print-directory -j 4 function-bank-1250 function-top-1250 function-bank-1200 function-top-1200 \
	  function-eco-1200 flow-ci
	$(MAKE) --no-print-directory -j 1 early stagger-check stagger-check-negative mem-fault-cases
	@echo "ci: 10 targets passed"

.PHONY: ci

# ===============================================================
# Function: lock, design files, testbench, coverage and mutants
# ===============================================================
GRADES           := 1200 1250
FUNCTION_CHECKS  ?= lock,design,bench,coverage,mutants
FUNCTION_1200    ?= lock,design,bench
FUNCTION_RUNS    := $(foreach level,bank top,$(GRADES:%=function-$(level)-%))

# $(call grade_word,N): the Nth word of a target's stem, between dashes
grade_word = $(word $(1),$(subst -, ,$*))

$(FUNCTION_RUNS): function-%: | $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/pbc_$(call grade_word,1).toml -D grade=$(call grade_word,2) -j $(SIGNOFF_CORES) \
	  --only $(if $(filter 1200,$(call grade_word,2)),$(FUNCTION_1200),$(FUNCTION_CHECKS)) \
	  --out $(SIGNOFF_OUT)/function-$* > $(SIGNOFF_OUT)-function-$*.log 2>&1; \
	  status=$$?; tail -40 $(SIGNOFF_OUT)-function-$*.log; exit $$status

# Release 2.1's ECO at the 1.2 GHz grade, on the patched RTL and bench
function-eco-1200: eco-sources | $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/pbc_top_eco.toml -D grade=1200 -j $(SIGNOFF_CORES) --only $(FUNCTION_1200) \
	  --out $(SIGNOFF_OUT)/function-eco-1200 > $(SIGNOFF_OUT)-function-eco-1200.log 2>&1; \
	  status=$$?; tail -40 $(SIGNOFF_OUT)-function-eco-1200.log; exit $$status

$(SIGNOFF_OUT):
	mkdir -p $@

.PHONY: $(FUNCTION_RUNS) function-eco-1200

# ===============================================================
# Flow checks of the bank through global placement
# ===============================================================
# The stock flow's step targets of one call have no order among them, so
# the layout runs one job at a time while the function checks go beside it.
flow-ci:
	$(MAKE) --no-print-directory -j 1 gp-bank equiv-bank check-floorplan-bank check-spares-bank CHECK_STAGE=3_3_place_gp
	$(MAKE) --no-print-directory -j 1 scan-report-bank SCAN_STAGE=3_3_place_gp

.PHONY: flow-ci

# ===============================================================
# Early sign-off of every level
# ===============================================================
BANK_GP_DEF := $(FLOW_BUILD)/pbc_bank/3_3_place_gp.def

$(BANK_GP_DEF): $(FLOW_BUILD)/pbc_bank/gp.done
	$(call orfs_script,pbc_bank,$(BANK_SDC),$(FLOW_HOOKS)/export_def.tcl,3_3_export_def, \
	  EXPORT_ODB=$(pbc_bank_RESULTS)/3_3_place_gp.odb EXPORT_DEF=$@)

EARLY_RUNS := $(GRADES:%=early-bank-%) $(GRADES:%=early-top-%)

$(GRADES:%=early-bank-%): early-bank-%: $(BANK_GP_DEF) | $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/pbc_bank.toml -D grade=$* --early $(BANK_GP_DEF) --out $(SIGNOFF_OUT)/early-bank-$*

$(GRADES:%=early-top-%): early-top-%: synth-top | $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/pbc_top.toml -D grade=$* --early $(pbc_top_DIR)/synth/pbc_top.v --out $(SIGNOFF_OUT)/early-top-$*

early: $(EARLY_RUNS)

.PHONY: early $(EARLY_RUNS)
