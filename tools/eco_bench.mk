# ---------------------------------------------------------------
# eco_bench.mk: release 2.1 ID cases on release 2.0's RTL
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
# it. Release 2.0 reads 0 at the ID address, so the cases below must fail
# on it with the message given, which names the case's check. The read of
# the addresses around ID must pass.
ECO_BENCH_CFG_CASES   := id_idle id_write id_unlisted id_traffic
ECO_BENCH_RESET_CASES := id_in_reset id_after_reset id_cfg_reset_read id_core_reset_read id_both_reset_read

ECO_ID_ZERO := ID reads 00000000, expected 00000201

ECO_FAIL_id_idle            := ID read while idle: $(ECO_ID_ZERO)
ECO_FAIL_id_write           := ID after a write: $(ECO_ID_ZERO)
ECO_FAIL_id_traffic         := ID read under traffic: $(ECO_ID_ZERO)
ECO_FAIL_id_in_reset        := ID read while rst_n is low: $(ECO_ID_ZERO)
ECO_FAIL_id_after_reset     := ID read in the first cycle after cfg_rst_n: $(ECO_ID_ZERO)
ECO_FAIL_id_cfg_reset_read  := cfg_rst_n in cycle [0-9]* of an ID read: $(ECO_ID_ZERO)
ECO_FAIL_id_core_reset_read := rst_n in cycle [0-9]* of an ID read: $(ECO_ID_ZERO)
ECO_FAIL_id_both_reset_read := both resets in cycle [0-9]* of an ID read: $(ECO_ID_ZERO)

# ===============================================================
# Patched bench on release 2.0
# ===============================================================
# The bench and model come from the patched sources, the RTL from rtl/.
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
  if $(if $(ECO_FAIL_$(2)),echo "$$verdict" | grep -q '^BENCH FAIL test=$(1) cycle=[0-9]*: $(ECO_FAIL_$(2))$$', \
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
