# ---------------------------------------------------------------
# eco.mk: hold and VT ECO of the top's routed database
# ---------------------------------------------------------------
ECO_BASE         := $(pbc_top_RESULTS)
ECO_RESULTS      := $(FLOW_BUILD)/pbc_top/results/asap7/pbc_top/eco
# Each mode's constraints are pbc_top_MODE.sdc; func is read as a grade's.
ECO_MODES        := shift capture func_1200
ECO_VT_MODES     := shift capture func_1250
ECO_SDCS         := $(foreach mode,$(sort $(ECO_MODES) $(ECO_VT_MODES)),$(FLOW_ROOT)/constraints/pbc_top_$(mode).sdc)

# Margins in ps at the fast corner
# The hold margin covers the gap between the layout tool's extraction and
# sign-off's (4.4 ps on the scan hop into u_cfg.status_read_q[6]). No hold
# cell goes on a path with less setup slack than the setup margin at the
# fast corner, which keeps the slow corner's setup as it was. At 400 ps,
# 188 ends stayed under the hold margin once the flow left hold repair to
# this stage; 200 ps left none. With the slow corner loaded as well and a
# 20 ps margin there, the repair still took func setup at SS from +14.5 to
# -40.9 ps, and on the next layout left 62 ends under the hold margin.
ECO_CORNERS      := fast
ECO_HOLD_MARGIN  ?= 10
ECO_SETUP_MARGIN ?= 200
ECO_DELAY_CELL   ?= HB1xp67_ASAP7_75t_R

# SLVT cells go back to LVT where every path through them keeps this setup
# slack at the slow corner, in ps. The repairs before routing had made 35%
# of the top's cells SLVT, against the specification's 28%, most of them on
# paths that kept far more slack than that once routed. The swap follows
# the hold repair, whose cells at the D pins of the ingress's first
# registers took up to 70 ps of setup at SS from the paths behind
# tail_ready, which share those pins.
ECO_VT_MARGIN    ?= 60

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
	  $(ECO_MODES) $(ECO_VT_MODES) $(ECO_CORNERS) $(ECO_VT_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_DELAY_CELL) \
	  $(ECO_HOLD_REPAIR_OPTIONS) $(LAYOUT_DONT_USE_pbc_top))

# The session loads the fast corner alone. With the slow corner beside it,
# hold at the fast corner read 5.9 ps worse in shift and capture than in a
# session of that corner alone, as sign-off times it.
$(pbc_top_DIR)/eco.done: $(pbc_top_DIR)/stamps/eco.sha
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs_script,pbc_top,$(TOP_SDC),$(FLOW_HOOKS)/eco_hold.tcl,6_0_eco_hold, \
	  $(call eco_variant,CORNERS='$(ECO_CORNERS)' ECO_ODB=$(ECO_BASE)/6_final.odb ECO_MODES='$(ECO_MODES)' \
	    ECO_SDC_DIR=$(FLOW_ROOT)/constraints ECO_SPEF=$(ECO_SPEF) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
	    ECO_REPAIR_OPTIONS='$(ECO_HOLD_REPAIR_OPTIONS)'))
	$(call orfs_script,pbc_top,$(TOP_SDC),$(FLOW_HOOKS)/eco_vt.tcl,6_1_eco_vt, \
	  $(call eco_variant,CORNERS=slow ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_MODES='$(ECO_VT_MODES)' \
	    ECO_SDC_DIR=$(FLOW_ROOT)/constraints ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_VT_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb))
	$(call orfs_steps,pbc_top,$(TOP_SDC),$(call eco_variant,do-6_report do-gds))
	touch $@

eco-top: $(pbc_top_DIR)/eco.done

# $(call final_of,DESIGN): the results folder of a level's final layout
final_of = $(if $(filter pbc_top,$(1)),$(ECO_RESULTS),$(call results_of,$(1)))

.PHONY: eco-top
