# ---------------------------------------------------------------
# counters_reports.mk: release 1.2 timing records and the strobe check
# ---------------------------------------------------------------
# They read the ECO's sign-off results and the constraints, not the
# layout's inputs, so they stand apart from the ECO stage's rules, whose
# stamp covers counters.mk.

# ===============================================================
# Paths through the new gates
# ===============================================================
# A record, not a check: the worst setup and hold path through the ECO's
# gates in each mode at SS and FF, on the netlist and parasitics of the
# ECO's sign-off run.
ECO_PATHS_BUILD       := $(FLOW_ROOT)/build/ownchecks/eco_paths
ECO_PATHS_SDC_func    := pbc_top_func.sdc
ECO_PATHS_SDC_shift   := pbc_top_shift.sdc
ECO_PATHS_SDC_capture := pbc_top_capture.sdc pbc_top_capture_strobe.sdc
ECO_PATHS_SPEF_slow   := SS
ECO_PATHS_SPEF_fast   := FF
ECO_PATHS_RUNS        := $(foreach mode,func shift capture,$(foreach corner,slow fast,eco-paths-$(mode)-$(corner)))

eco-paths:
	$(MAKE) --no-print-directory -k $(ECO_PATHS_RUNS)

$(ECO_PATHS_RUNS): eco-paths-%:
	@mkdir -p $(ECO_PATHS_BUILD)
	@PATHS_MODE=$(call own_word,1) PATHS_CORNER=$(ECO_PATHS_SPEF_$(call own_word,2)) PATHS_NETLIST=$(OWN_NETLIST_top) \
	  PATHS_SPEF=$(OWN_SPEF_top_$(call own_word,2)) PATHS_SDC='$(addprefix $(OWN_SDC_DIR)/,$(ECO_PATHS_SDC_$(call own_word,1)))' \
	  PATHS_LIBS='$(OWN_LIBS_top_$(call own_word,2))' \
	  $(PNR_EXE) -no_init -no_splash -exit -threads 2 $(FLOW_ROOT)/scripts/eco_paths.tcl \
	  > $(ECO_PATHS_BUILD)/$*.log 2>&1 || { tail -5 $(ECO_PATHS_BUILD)/$*.log; exit 1; }
	@grep '^paths ' $(ECO_PATHS_BUILD)/$*.log

.PHONY: eco-paths $(ECO_PATHS_RUNS)

# ===============================================================
# Scan-out strobe after a capture
# ===============================================================
# Each scan output's arrival and slack against the tester's strobe at SS
# and FF, and a check that group g's chains end on bits 8g to 8g + 7.
STROBE_BUILD := $(FLOW_ROOT)/build/ownchecks/strobe
STROBE_RUNS  := strobe-report-slow strobe-report-fast
STROBE_SDC    = $(OWN_SDC_DIR)/pbc_top_capture.sdc $(OWN_SDC_DIR)/pbc_top_capture_strobe.sdc

# $(call strobe_run,LOG,CORNER,SDC)
strobe_run = STROBE_CORNER=$(ECO_PATHS_SPEF_$(2)) STROBE_NETLIST=$(OWN_NETLIST_top) STROBE_SPEF=$(OWN_SPEF_top_$(2)) \
  STROBE_SDC='$(3)' STROBE_LIBS='$(OWN_LIBS_top_$(2))' \
  $(PNR_EXE) -no_init -no_splash -exit -threads 2 $(FLOW_ROOT)/scripts/strobe_report.tcl > $(1) 2>&1

strobe-report:
	$(MAKE) --no-print-directory -k $(STROBE_RUNS)

$(STROBE_RUNS): strobe-report-%:
	@mkdir -p $(STROBE_BUILD)
	@$(call strobe_run,$(STROBE_BUILD)/$*.log,$*,$(STROBE_SDC)); \
	  status=$$?; grep '^strobe .*: \(group\|FAIL\|every\)' $(STROBE_BUILD)/$*.log; exit $$status

# Bad input: release 1.1's capture constraints alone time no scan output
# against the strobe, so every bit must fail.
strobe-report-negative:
	@mkdir -p $(STROBE_BUILD)
	@$(call strobe_run,$(STROBE_BUILD)/negative.log,slow,$(OWN_SDC_DIR)/pbc_top_capture.sdc); \
	  status=$$?; grep '^strobe .*: FAIL' $(STROBE_BUILD)/negative.log | head -3; \
	  test $$status -ne 0 && test $$(grep -c '^strobe SS: FAIL scan_out\[[0-9]*\]: no path that clk captures$$' \
	    $(STROBE_BUILD)/negative.log) -eq 40

.PHONY: strobe-report strobe-report-negative $(STROBE_RUNS)
