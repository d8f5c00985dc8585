# ---------------------------------------------------------------
# stagger.mk: stagger controller bench in the simulator
# ---------------------------------------------------------------
STAGGER_BUILD   := $(FLOW_ROOT)/build/stagger
STAGGER_BENCH   := $(FLOW_ROOT)/tests/stagger/pbc_stagger_tb.sv
STAGGER_GATES   := $(RTL_DIR)/pbc_clock_gate.sv $(FLOW_ROOT)/sim/cells/ICGx1_ASAP7_75t_R.sv
STAGGER_SEEDS   ?= 1 2 3 4 5 6 7 8
STAGGER_THREADS ?= 4

# $(call stagger_simulate,RUN_DIR,CONTROLLER,OPTIONS,VERDICT)
# Without a verdict only exit 0 is a pass: the simulator exits 1 on $error.
define stagger_simulate
	@mkdir -p $(1)
	cd $(1) && $(POPPY_SIM) --threads $(STAGGER_THREADS) --top pbc_stagger_tb $(2) $(STAGGER_GATES) \
	  $(STAGGER_BENCH) $(3) > stagger.log 2>&1; \
	  status=$$?; grep -v '^ *Time:' stagger.log | tail -16; $(if $(4),$(4),exit $$status)
endef

# ===============================================================
# Seeds
# ===============================================================
stagger-check:
	$(MAKE) --no-print-directory -k $(STAGGER_SEEDS:%=stagger-seed-%)

$(STAGGER_SEEDS:%=stagger-seed-%): stagger-seed-%:
	$(call stagger_simulate,$(STAGGER_BUILD)/seed_$*,$(RTL_DIR)/pbc_stagger.sv,+seed=$*)

# ===============================================================
# Bad inputs
# ===============================================================
# A copy of the controller that launches group_scan_en on the rising edge
# must fail the settling check. A tester that changes scan_en just after a
# frame's last edge must fail the shift check, while the settling check
# still passes.
STAGGER_RISING := $(STAGGER_BUILD)/rising/pbc_stagger_rising.sv

$(STAGGER_RISING): $(RTL_DIR)/pbc_stagger.sv
	@mkdir -p $(@D)
	sed -e 's/^module pbc_stagger (/module pbc_stagger_rising (/' \
	  -e 's/always_ff @(negedge clk)/always_ff @(posedge clk)/' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 2
	mv $@.new $@

stagger-check-negative:
	$(MAKE) --no-print-directory -k stagger-negative-rising stagger-negative-late

stagger-negative-rising: $(STAGGER_RISING)
	$(call stagger_simulate,$(STAGGER_BUILD)/rising,$(STAGGER_RISING),+define+STAGGER_RISING_COPY +seed=1, \
	  test $$status -ne 0 && grep -q '^STAGGER FAIL: enable settling' stagger.log)

stagger-negative-late:
	$(call stagger_simulate,$(STAGGER_BUILD)/late,$(RTL_DIR)/pbc_stagger.sv,+late_tester +seed=1, \
	  test $$status -ne 0 && grep -q '^STAGGER FAIL: shift enable' stagger.log \
	  && grep -q '^STAGGER PASS: enable settling' stagger.log)

.PHONY: stagger-check stagger-check-negative stagger-negative-rising stagger-negative-late \
  $(STAGGER_SEEDS:%=stagger-seed-%)
