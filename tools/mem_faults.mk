# ---------------------------------------------------------------
# mem_faults.mk: memory fault cases on defective RTL
# ---------------------------------------------------------------
MEM_FAULTS_BUILD := $(FLOW_ROOT)/build/mem_faults
MEM_FAULTS_CASES := $(FLOW_ROOT)/tests/cases/mem_faults
MEM_FAULTS_RTL   := $(wildcard $(FLOW_ROOT)/sim/macros/*.sv) $(wildcard $(FLOW_ROOT)/sim/cells/*.sv) \
                    $(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL))
MEM_FAULTS_BENCH := $(FLOW_ROOT)/model/pbc_model_pkg.sv $(FLOW_ROOT)/tb/pbc_tb.sv

# ===============================================================
# Defects
# ===============================================================
# Each defect is a patch of one RTL file. The case named must fail on it
# with the message given, which the model gives for a wrong response.
MEM_FAULTS_DEFECTS := syndrome_bit_word3 check_bit_word5 invalidate_entry_way1 tag_parity_ignored

MEM_FAULTS_FILE_syndrome_bit_word3    := pbc_bank_read.sv
MEM_FAULTS_FILE_check_bit_word5       := pbc_bank_read.sv
MEM_FAULTS_FILE_invalidate_entry_way1 := pbc_bank_write.sv
MEM_FAULTS_FILE_tag_parity_ignored    := pbc_bank_lookup.sv

MEM_FAULTS_CASE_syndrome_bit_word3    := memory_words
MEM_FAULTS_CASE_check_bit_word5       := memory_words
MEM_FAULTS_CASE_invalidate_entry_way1 := memory_invalid
MEM_FAULTS_CASE_tag_parity_ignored    := memory_tags

MEM_FAULTS_WRONG_STATUS := read [0-9]* of [0-9a-f]* (packet [0-9]* line 0, .*): status 2, expected 1
MEM_FAULTS_NOT_MISSED   := read [0-9]* of [0-9a-f]* (accepted cycle [0-9]*): status [0-2], allowed miss

MEM_FAULTS_FAIL_syndrome_bit_word3    := $(MEM_FAULTS_WRONG_STATUS)
MEM_FAULTS_FAIL_check_bit_word5       := $(MEM_FAULTS_WRONG_STATUS)
MEM_FAULTS_FAIL_invalidate_entry_way1 := $(MEM_FAULTS_NOT_MISSED)
MEM_FAULTS_FAIL_tag_parity_ignored    := $(MEM_FAULTS_NOT_MISSED)

# ===============================================================
# Benches
# ===============================================================
# $(call mem_faults_sources,VARIANT): the RTL with the variant's file patched
mem_faults_sources = $(if $(MEM_FAULTS_FILE_$(1)), \
  $(patsubst $(RTL_DIR)/$(MEM_FAULTS_FILE_$(1)),$(MEM_FAULTS_BUILD)/$(1)/$(MEM_FAULTS_FILE_$(1)),$(MEM_FAULTS_RTL)), \
  $(MEM_FAULTS_RTL))

$(MEM_FAULTS_BUILD)/%/obj/bench: $(MEM_FAULTS_RTL) $(MEM_FAULTS_BENCH) $(wildcard $(MEM_FAULTS_CASES)/*.patch)
	rm -rf $(MEM_FAULTS_BUILD)/$*
	mkdir -p $(MEM_FAULTS_BUILD)/$*
	$(if $(MEM_FAULTS_FILE_$*),patch --quiet --fuzz=0 -o $(MEM_FAULTS_BUILD)/$*/$(MEM_FAULTS_FILE_$*) \
	  $(RTL_DIR)/$(MEM_FAULTS_FILE_$*) $(MEM_FAULTS_CASES)/$*.patch)
	$(POPPY_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(MEM_FAULTS_BUILD)/$*/obj --top-module pbc_tb -o bench $(call mem_faults_sources,$*) $(MEM_FAULTS_BENCH) \
	  > $(MEM_FAULTS_BUILD)/$*/build.log 2>&1 || { tail -20 $(MEM_FAULTS_BUILD)/$*/build.log; exit 1; }

# ===============================================================
# Cases
# ===============================================================
# $(call mem_faults_case,VARIANT,CASE,PLUSARGS,VERDICT): shell steps that
# run one case of the cfg run and judge its first verdict line
mem_faults_case = cd $(MEM_FAULTS_BUILD)/$(1) || exit 1; \
  ./obj/bench +test=cfg +case=$(2) $(3) +seed=1 +period_ns=0.833 > $(2)$(subst +,_,$(3)).log 2>&1; \
  verdict="$$(grep -m 1 '^BENCH' $(2)$(subst +,_,$(3)).log)"; \
  if echo "$$verdict" | grep -q '^$(strip $(4))'; then \
    echo "mem-fault-cases: $(1), $(2) $(3): as expected: $$verdict"; \
  else \
    echo "mem-fault-cases: $(1), $(2) $(3): NOT as expected: $${verdict:-no verdict}"; status=1; \
  fi;

# The cases pass on the RTL, fail there without +mem_faults, and fail on
# each defect.
mem-fault-cases: $(addsuffix /obj/bench,$(addprefix $(MEM_FAULTS_BUILD)/,rtl $(MEM_FAULTS_DEFECTS)))
	@status=0; \
	  $(foreach case,memory_words memory_tags memory_invalid, \
	    $(call mem_faults_case,rtl,$(case),+mem_faults,BENCH PASS)) \
	  $(call mem_faults_case,rtl,memory_words,,BENCH FAIL test=cfg cycle=[0-9]*: bench: memory_words needs +mem_faults) \
	  $(foreach defect,$(MEM_FAULTS_DEFECTS), \
	    $(call mem_faults_case,$(defect),$(MEM_FAULTS_CASE_$(defect)),+mem_faults, \
	      BENCH FAIL test=cfg cycle=[0-9]*: $(MEM_FAULTS_FAIL_$(defect)))) \
	  exit $$status

.PHONY: mem-fault-cases
