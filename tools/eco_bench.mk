# ---------------------------------------------------------------
# eco_bench.mk: release 1.2 bench cases on release 1.1's RTL
# ---------------------------------------------------------------
ECO_SOURCE      ?= $(FLOW_ROOT)/build/eco/source
ECO_BENCH_BUILD := $(FLOW_ROOT)/build/eco/bench_base
ECO_BENCH_BIN   := $(ECO_BENCH_BUILD)/obj/bench
ECO_BENCH_RTL   := $(wildcard $(FLOW_ROOT)/sim/macros/*.sv) $(wildcard $(FLOW_ROOT)/sim/cells/*.sv) \
                   $(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL))
ECO_BENCH_FILES := $(ECO_SOURCE)/model/pbc_model_pkg.sv $(ECO_SOURCE)/tb/pbc_tb.sv

# ===============================================================
# Cases
# ===============================================================
# Each case runs alone, through the bench's +case, in the run that holds
# it. Release 1.1 never clears a counter, so the cases below must fail on
# it with the message given, which names the case. The others must pass.
ECO_BENCH_CFG_CASES   := event_err_corr event_err_uncorr event_rel_drop event_trunc back_to_back \
                         other_counters saturation writes pkt_count sustained
ECO_BENCH_RESET_CASES := cfg_reset_read core_reset_read both_reset_read

ECO_FAIL_event_err_corr   := ERR_CORR read in the cycle of an event: ERR_CORR reads 1, expected 0
ECO_FAIL_event_err_uncorr := ERR_UNCORR read in the cycle of an event: ERR_UNCORR reads 1, expected 0
ECO_FAIL_event_rel_drop   := REL_DROP read in the cycle of an event: REL_DROP reads 1, expected 0
ECO_FAIL_event_trunc      := TRUNC read in the cycle of an event: TRUNC reads 1, expected 0
ECO_FAIL_back_to_back     := back-to-back reads: ERR_CORR reads 3, expected 0
ECO_FAIL_other_counters   := reads of different counters: REL_DROP reads 2, expected 0
ECO_FAIL_saturation       := saturated counter: REL_DROP reads 65535, expected 0
ECO_FAIL_sustained        := sustained workload: reads of ERR_CORR since rst_n returned [0-9]* events
ECO_FAIL_cfg_reset_read   := cfg_rst_n in cycle [0-9]* of a read of [A-Z_]*: [A-Z_]* reads [1-9]

# ===============================================================
# Bench on release 1.1
# ===============================================================
$(ECO_BENCH_BIN): $(ECO_SOURCE)/patched.done $(ECO_BENCH_RTL)
	rm -rf $(ECO_BENCH_BUILD)
	mkdir -p $(ECO_BENCH_BUILD)
	$(POPPY_VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(ECO_BENCH_BUILD)/obj --top-module pbc_tb -o bench $(ECO_BENCH_RTL) $(ECO_BENCH_FILES) \
	  > $(ECO_BENCH_BUILD)/build.log 2>&1 || { tail -20 $(ECO_BENCH_BUILD)/build.log; exit 1; }

# $(call eco_bench_case,TEST,CASE,SEED): shell steps that run one case
# and judge its verdict
eco_bench_case = ./obj/bench +test=$(1) +case=$(2) +seed=$(3) +period_ns=0.833 > $(2)_$(3).log 2>&1; \
  verdict="$$(grep -m 1 '^BENCH' $(2)_$(3).log)"; \
  if $(if $(ECO_FAIL_$(2)),echo "$$verdict" | grep -q '^BENCH FAIL test=$(1) cycle=[0-9]*: $(ECO_FAIL_$(2))', \
       test "$$verdict" = "BENCH PASS"); then \
    echo "eco-bench-base: $(2), seed $(3), as expected: $$verdict"; \
  else \
    echo "eco-bench-base: $(2), seed $(3), NOT as expected: $${verdict:-no verdict}"; status=1; \
  fi;

# The rst_n sweep takes the odd or the even cycles of a read by the seed,
# so the reset cases run with both seeds.
eco-bench-base: $(ECO_BENCH_BIN)
	@cd $(ECO_BENCH_BUILD) || exit 1; status=0; \
	  $(foreach case,$(ECO_BENCH_CFG_CASES),$(call eco_bench_case,cfg,$(case),1)) \
	  $(foreach case,$(ECO_BENCH_RESET_CASES),$(foreach seed,1 2,$(call eco_bench_case,resets,$(case),$(seed)))) \
	  exit $$status

.PHONY: eco-bench-base
