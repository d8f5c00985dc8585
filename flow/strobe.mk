# ---------------------------------------------------------------
# strobe.mk: scan-out strobe after a capture
# ---------------------------------------------------------------
# Each scan output's arrival and slack against the tester's strobe at SS
# and FF, and a check that group g's chains end on bits 8g to 8g + 7.
STROBE_BUILD       := $(FLOW_ROOT)/build/ownchecks/strobe
STROBE_RUNS        := strobe-report-slow strobe-report-fast
STROBE_SDC          = $(OWN_SDC_DIR)/pbc_top_capture.sdc $(OWN_SDC_DIR)/pbc_top_capture_strobe.sdc
STROBE_SPEF_slow   := SS
STROBE_SPEF_fast   := FF

# $(call strobe_run,LOG,CORNER,SDC)
strobe_run = STROBE_CORNER=$(STROBE_SPEF_$(2)) STROBE_NETLIST=$(OWN_NETLIST_top) STROBE_SPEF=$(OWN_SPEF_top_$(2)) \
  STROBE_SDC='$(3)' STROBE_LIBS='$(OWN_LIBS_top_$(2))' \
  $(PNR_EXE) -no_init -no_splash -exit -threads 2 $(FLOW_ROOT)/scripts/strobe_report.tcl > $(1) 2>&1

strobe-report:
	$(MAKE) --no-print-directory -k $(STROBE_RUNS)

$(STROBE_RUNS): strobe-report-%:
	@mkdir -p $(STROBE_BUILD)
	@$(call strobe_run,$(STROBE_BUILD)/$*.log,$*,$(STROBE_SDC)); \
	  status=$$?; grep '^strobe .*: \(group\|FAIL\|every\)' $(STROBE_BUILD)/$*.log; exit $$status

# Bad input: the capture constraints without the strobe file time no scan
# output against the strobe, so every bit must fail.
strobe-report-negative:
	@mkdir -p $(STROBE_BUILD)
	@$(call strobe_run,$(STROBE_BUILD)/negative.log,slow,$(OWN_SDC_DIR)/pbc_top_capture.sdc); \
	  status=$$?; grep '^strobe .*: FAIL' $(STROBE_BUILD)/negative.log | head -3; \
	  test $$status -ne 0 && test $$(grep -c '^strobe SS: FAIL scan_out\[[0-9]*\]: no path that clk captures$$' \
	    $(STROBE_BUILD)/negative.log) -eq 40

.PHONY: strobe-report strobe-report-negative $(STROBE_RUNS)
