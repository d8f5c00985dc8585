# ---------------------------------------------------------------
# eco.mk: hold and VT ECO of the top's routed database
# ---------------------------------------------------------------
ECO_BASE         := $(pbc_top_RESULTS)
ECO_RESULTS      := $(FLOW_BUILD)/pbc_top/results/asap7/pbc_top/eco
# Each mode's constraints are pbc_top_MODE.sdc; func is read as a grade's.
ECO_MODES        := shift capture func_1200
ECO_VT_MODES     := shift capture func_1250
ECO_SDCS         := $(foreach mode,$(sort $(ECO_MODES) $(ECO_VT_MODES)),$(FLOW_ROOT)/constraints/pbc_top_$(mode).sdc)

# Hold repair
# Both corners are loaded in every repair mode. Hold is repaired at the
# fast corner to the hold margin, which covers the gap between the layout
# tool's extraction and sign-off's (4.4 ps on the scan hop into
# u_cfg.status_read_q[6]). No delay cell may take setup at the slow corner
# under the guard, in ps, with the functional mode at the 1.2 GHz grade's
# 833 ps. The 1.25 GHz grade's functional mode is timed beside them and
# only lists the fixes that take its setup under the guard. The delay cells
# are tried at each place, and the one that costs least setup stays.
ECO_CORNERS      := slow fast
ECO_GRADE_MODE   := func_1250
ECO_HOLD_MARGIN  ?= 10
ECO_SETUP_GUARD  ?= 10
ECO_DELAY_CELLS  ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L \
                    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Threshold swaps
# SLVT cells go back to LVT where every path through them keeps the VT
# margin of setup slack at the slow corner, in ps. The repairs before
# routing make far more cells SLVT than the routed top needs (35% against
# the specification's 28% in release 1.1). SLVT then goes on the worst ends
# under that margin at 800 ps, up to the share, in percent of the logic
# cells, where a swap gains setup and keeps the cell's hold slack at the
# fast corner above the hold margin in every mode. Only the worst ends are
# taken, which bounds the run time; on the 800 ps base nearly every cell
# of their paths was SLVT already.
ECO_VT_MARGIN    ?= 60
ECO_VT_SHARE     ?= 28
ECO_VT_ENDS      ?= 400

# Sign-off's fast-corner SPEF of the routed top, if one is at hand; the
# script extracts the layout without it.
ECO_SPEF         ?=

# ===============================================================
# ECO of the routed top
# ===============================================================
# The ECO reads the final database of the base variant and writes the fill
# step's database of the variant eco, from which the stock final report and
# GDS steps make 6_final.odb, .def, .v, .spef and .gds. The VT swap rewrites
# that database in place, since it changes no footprint and no route. The stock fill
# step must not follow, since it copies the route step's database over it.
# The variant's settings follow the base ones on make's command line, where
# the later ones win.
eco_variant = FLOW_VARIANT=eco $(1)

$(pbc_top_DIR)/stamps/eco.sha: $(pbc_top_DIR)/finish.done FORCE
	$(call content_stamp,$@,$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(ECO_SDCS) $(wildcard $(ECO_SPEF)) \
	  $(FLOW_HOOKS)/eco_vt.tcl $(FLOW_HOOKS)/eco_hold.tcl $(FLOW_ROOT)/flow/pbc_top/config.mk $(FLOW_ROOT)/flow/eco.mk, \
	  $(ECO_MODES) $(ECO_VT_MODES) $(ECO_GRADE_MODE) $(ECO_CORNERS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_GUARD) \
	  $(ECO_DELAY_CELLS) $(ECO_VT_MARGIN) $(ECO_VT_SHARE) $(ECO_VT_ENDS) $(LAYOUT_DONT_USE_pbc_top))

$(pbc_top_DIR)/eco.done: $(pbc_top_DIR)/stamps/eco.sha
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs_script,pbc_top,$(TOP_SDC),$(FLOW_HOOKS)/eco_hold.tcl,6_0_eco_hold, \
	  $(call eco_variant,CORNERS='$(ECO_CORNERS)' ECO_ODB=$(ECO_BASE)/6_final.odb ECO_MODES='$(ECO_MODES)' \
	    ECO_GRADE_MODE=$(ECO_GRADE_MODE) ECO_SDC_DIR=$(FLOW_ROOT)/constraints ECO_SPEF=$(ECO_SPEF) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_DELAY_CELLS='$(ECO_DELAY_CELLS)'))
	$(call orfs_script,pbc_top,$(TOP_SDC),$(FLOW_HOOKS)/eco_vt.tcl,6_1_eco_vt, \
	  $(call eco_variant,CORNERS='$(ECO_CORNERS)' ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_MODES='$(ECO_VT_MODES)' \
	    ECO_SDC_DIR=$(FLOW_ROOT)/constraints ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_VT_SHARE=$(ECO_VT_SHARE) ECO_VT_ENDS=$(ECO_VT_ENDS) ECO_VT_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb))
	$(call orfs_steps,pbc_top,$(TOP_SDC),$(call eco_variant,do-6_report do-gds))
	touch $@

eco-top: $(pbc_top_DIR)/eco.done

# $(call final_of,DESIGN): the results folder of a level's final layout
final_of = $(if $(filter pbc_top,$(1)),$(ECO_RESULTS),$(call results_of,$(1)))

.PHONY: eco-top
