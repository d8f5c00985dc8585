# ---------------------------------------------------------------
# spares.mk: spare cell checks of both levels
# ---------------------------------------------------------------
SPARES_BUILD := $(OWN_BUILD)/spares
SPARES_CASES := $(FLOW_ROOT)/tests/cases/spares

# ===============================================================
# Count, reach and ties
# ===============================================================
# The check reads the detailed placement, or with CHECK_STAGE=3_3_place_gp
# the global placement, or the database that SPARES_ODB names.
check-spares: check-spares-bank check-spares-top

check-spares-bank: $(call check_target,bank)
check-spares-top: $(call check_target,top)
check-spares-bank check-spares-top: check-spares-%:
	$(call own_layout_run,$(SPARES_BUILD)/$*.log,$(FLOW_ROOT)/scripts/check_spares.tcl, \
	  SPARES_LEVEL=$* SPARES_ODB=$(or $(SPARES_ODB),$(call results_of,pbc_$*)/$(CHECK_STAGE).odb) \
	  SPARES_USED=$(SPARES_USED))

# Bad input
# A copy of the bank's detailed placement without three neighbouring
# groups, and with one group's NAND2 driving its inverter, must fail on the
# count, the reach, the open outputs and the tied inputs alone. It reads
# the placement at hand and rebuilds nothing.
SPARES_EXPECTED := bank: [0-9]+ spare cells in [0-9]+ groups, at least|bank: every register within|bank: spare outputs open|bank: spare inputs tied|bank: every used spare is on the ECO.s list

check-spares-negative:
	@mkdir -p $(SPARES_BUILD)/negative
	CASE_ODB=$(call results_of,pbc_bank)/3_place.odb CASE_OUTPUT=$(SPARES_BUILD)/negative/3_place.odb \
	  $(PNR_EXE) -no_init -no_splash -exit $(SPARES_CASES)/missing_groups.tcl > $(SPARES_BUILD)/negative/case.log 2>&1 \
	  || { tail -5 $(SPARES_BUILD)/negative/case.log; exit 1; }
	$(call own_layout_fails,$(SPARES_BUILD)/negative/bank.log,$(FLOW_ROOT)/scripts/check_spares.tcl, \
	  SPARES_LEVEL=bank SPARES_ODB=$(SPARES_BUILD)/negative/3_place.odb,5,$(SPARES_EXPECTED))

# A copy of the ECO's top in which one more spare, off the list, takes a
# pin of a used net must fail on the list and on its tied inputs alone.
SPARES_UNLISTED_EXPECTED := top: every used spare is on the ECO.s list|top: spare inputs tied

check-spares-unlisted: $(pbc_top_DIR)/id.done
	@mkdir -p $(SPARES_BUILD)/unlisted
	CASE_ODB=$(ID_RESULTS)/6_final.odb CASE_OUTPUT=$(SPARES_BUILD)/unlisted/6_final.odb \
	  $(PNR_EXE) -no_init -no_splash -exit $(SPARES_CASES)/unlisted_spare.tcl > $(SPARES_BUILD)/unlisted/case.log 2>&1 \
	  || { tail -5 $(SPARES_BUILD)/unlisted/case.log; exit 1; }
	$(call own_layout_fails,$(SPARES_BUILD)/unlisted/top.log,$(FLOW_ROOT)/scripts/check_spares.tcl, \
	  SPARES_LEVEL=top SPARES_ODB=$(SPARES_BUILD)/unlisted/6_final.odb SPARES_USED=$(ID_LIST),2,$(SPARES_UNLISTED_EXPECTED))

.PHONY: check-spares check-spares-bank check-spares-top check-spares-negative check-spares-unlisted
