# ---------------------------------------------------------------
# id_reports.mk: timing records of release 2.1's ECO
# ---------------------------------------------------------------
# They read sign-off's results, not the layout's inputs, so they stand
# apart from the ECO stage's rules, whose stamp covers id.mk.

# ===============================================================
# Paths into the changed logic
# ===============================================================
# A record, not a check: the worst setup and hold path in functional mode
# at SS and FF, at both grades, to the read register and the index
# register of the configuration domain and through the used spare gates,
# on the netlist and parasitics of a sign-off run of the top. With
# ECO_PATHS_SIGNOFF at a run of release 2.0's top, the same ends give the
# figures before the ECO.
ECO_PATHS_BUILD     := $(FLOW_ROOT)/build/ownchecks/eco_paths
ECO_PATHS_SIGNOFF   ?= $(OWN_TOP_SIGNOFF)
ECO_PATHS_TO        := rdata_q u_cfg.rdata_q*/D snapshot_index_q u_cfg.snapshot_index_q*/D
ECO_PATHS_THROUGH   ?= $(sort $(shell awk '/^spare_/ {print $$1}' $(ID_LIST)))
ECO_PATHS_SPEF_slow := SS
ECO_PATHS_SPEF_fast := FF
ECO_PATHS_GRADES    := 1200 1250
ECO_PATHS_RUNS      := $(foreach grade,$(ECO_PATHS_GRADES),$(foreach corner,slow fast,eco-paths-$(grade)-$(corner)))

eco-paths:
	$(MAKE) --no-print-directory -k $(ECO_PATHS_RUNS)

$(ECO_PATHS_RUNS): eco-paths-%:
	@mkdir -p $(ECO_PATHS_BUILD)
	@PATHS_MODE=func_$(call own_word,1) PATHS_CORNER=$(ECO_PATHS_SPEF_$(call own_word,2)) \
	  PATHS_NETLIST=$(ECO_PATHS_SIGNOFF)/layout/final.v \
	  PATHS_SPEF=$(ECO_PATHS_SIGNOFF)/parasitics/$(ECO_PATHS_SPEF_$(call own_word,2)).spef \
	  PATHS_SDC=$(call own_sdc,top,func,$(call own_word,1)) PATHS_LIBS='$(OWN_LIBS_top_$(call own_word,2))' \
	  PATHS_TO='$(ECO_PATHS_TO)' PATHS_THROUGH='$(ECO_PATHS_THROUGH)' \
	  $(PNR_EXE) -no_init -no_splash -exit -threads 2 $(FLOW_ROOT)/scripts/eco_paths.tcl \
	  > $(ECO_PATHS_BUILD)/$*.log 2>&1 || { tail -5 $(ECO_PATHS_BUILD)/$*.log; exit 1; }
	@grep '^paths ' $(ECO_PATHS_BUILD)/$*.log

.PHONY: eco-paths $(ECO_PATHS_RUNS)
