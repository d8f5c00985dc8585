# ---------------------------------------------------------------
# stagger.mk: stagger controller bench in the simulator
# ---------------------------------------------------------------
STAGGER_BUILD   := $(FLOW_ROOT)/build/stagger
STAGGER_BENCH   := $(FLOW_ROOT)/tests/stagger/pbc_stagger_tb.sv
STAGGER_GATES   := $(RTL_DIR)/pbc_clock_gate.sv $(FLOW_ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv
STAGGER_SEEDS   ?= 1 2 3 4 5 6 7 8
STAGGER_THREADS ?= 4

# $(call stagger_simulate,RUN_DIR,CONTROLLER,BENCH,OPTIONS,VERDICT)
# Without a verdict only exit 0 is a pass: the simulator exits 1 on $error.
define stagger_simulate
	@mkdir -p $(1)
	cd $(1) && $(POPPY_SIM) --threads $(STAGGER_THREADS) --top pbc_stagger_tb $(2) $(STAGGER_GATES) \
	  $(3) $(4) > stagger.log 2>&1; \
	  status=$$?; grep -v '^ *Time:' stagger.log | tail -16; $(if $(5),$(5),exit $$status)
endef

# ===============================================================
# Seeds
# ===============================================================
# Every seed runs with the controller's clock 250 ps (FF), 450 ps (SS) and
# 600 ps (the largest insertion delay and skew) behind the clk pin.
STAGGER_DELAYS ?= 250 450 600
STAGGER_RUNS   := $(foreach delay,$(STAGGER_DELAYS),$(STAGGER_SEEDS:%=stagger-seed-%-$(delay)))

stagger-check:
	$(MAKE) --no-print-directory -k $(STAGGER_RUNS)

$(STAGGER_RUNS): stagger-seed-%:
	$(call stagger_simulate,$(STAGGER_BUILD)/seed_$*,$(RTL_DIR)/pbc_stagger.sv,$(STAGGER_BENCH), \
	  +seed=$(word 1,$(subst -, ,$*)) +clock_delay_ps=$(word 2,$(subst -, ,$*)))

# ===============================================================
# Bad inputs
# ===============================================================
# Copies of the controller that launch group_scan_en on the falling edge,
# or one edge late, must fail the settling check. A copy that also loads
# the frame kind at a frame's fourth edge must fail the frame kind check.
# A tester that changes scan_en within the clock delay after a frame's last
# edge must fail the frame kind and tester window checks, while the
# settling check still passes.
STAGGER_CASES     := $(FLOW_ROOT)/tests/cases/stagger
STAGGER_FALLING   := $(STAGGER_BUILD)/falling/pbc_stagger.sv
STAGGER_NEXT_EDGE := $(STAGGER_BUILD)/next_edge/pbc_stagger.sv
STAGGER_INNER     := $(STAGGER_BUILD)/inner_edge/pbc_stagger.sv
STAGGER_EARLY     := $(STAGGER_BUILD)/early/pbc_stagger_tb.sv
STAGGER_BAD_DELAY := 450

$(STAGGER_FALLING): $(RTL_DIR)/pbc_stagger.sv $(STAGGER_CASES)/falling_edge.patch
$(STAGGER_NEXT_EDGE): $(RTL_DIR)/pbc_stagger.sv $(STAGGER_CASES)/next_edge.patch
$(STAGGER_INNER): $(RTL_DIR)/pbc_stagger.sv $(STAGGER_CASES)/inner_edge.patch
$(STAGGER_EARLY): $(STAGGER_BENCH) $(STAGGER_CASES)/early_tester.patch

$(STAGGER_FALLING) $(STAGGER_NEXT_EDGE) $(STAGGER_INNER) $(STAGGER_EARLY):
	@mkdir -p $(@D)
	patch --quiet --fuzz=0 -o $@.new $^
	mv $@.new $@

stagger-check-negative:
	$(MAKE) --no-print-directory -k stagger-negative-falling stagger-negative-next-edge \
	  stagger-negative-inner-edge stagger-negative-early

stagger-negative-falling: $(STAGGER_FALLING)
	$(call stagger_simulate,$(STAGGER_BUILD)/falling,$(STAGGER_FALLING),$(STAGGER_BENCH), \
	  +seed=1 +clock_delay_ps=$(STAGGER_BAD_DELAY), \
	  test $$status -ne 0 && grep -q '^STAGGER FAIL: enable settling' stagger.log)

stagger-negative-next-edge: $(STAGGER_NEXT_EDGE)
	$(call stagger_simulate,$(STAGGER_BUILD)/next_edge,$(STAGGER_NEXT_EDGE),$(STAGGER_BENCH), \
	  +seed=1 +clock_delay_ps=$(STAGGER_BAD_DELAY), \
	  test $$status -ne 0 && grep -q '^STAGGER FAIL: enable settling' stagger.log)

stagger-negative-inner-edge: $(STAGGER_INNER)
	$(call stagger_simulate,$(STAGGER_BUILD)/inner_edge,$(STAGGER_INNER),$(STAGGER_BENCH), \
	  +seed=1 +clock_delay_ps=$(STAGGER_BAD_DELAY), \
	  test $$status -ne 0 && grep -q '^STAGGER FAIL: frame kind' stagger.log \
	  && grep -q '^STAGGER PASS: tester window' stagger.log)

stagger-negative-early: $(STAGGER_EARLY)
	$(call stagger_simulate,$(STAGGER_BUILD)/early,$(RTL_DIR)/pbc_stagger.sv,$(STAGGER_EARLY), \
	  +seed=1 +clock_delay_ps=$(STAGGER_BAD_DELAY), \
	  test $$status -ne 0 && grep -q '^STAGGER FAIL: frame kind' stagger.log \
	  && grep -q '^STAGGER FAIL: tester window' stagger.log \
	  && grep -q '^STAGGER PASS: enable settling' stagger.log)

.PHONY: stagger-check stagger-check-negative stagger-negative-falling stagger-negative-next-edge \
  stagger-negative-inner-edge stagger-negative-early $(STAGGER_RUNS)
