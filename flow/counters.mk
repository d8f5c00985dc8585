# ---------------------------------------------------------------
# counters.mk: release 1.2 clear-on-read ECO of the top
# ---------------------------------------------------------------
# Release 1.1's RTL, model and bench stay as they are. The patches in eco/
# are applied to a copy, from which the ECO's synthesis, bench and
# sign-off read.
ECO_PATCHES := $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_SOURCE  := $(FLOW_ROOT)/build/eco/source

# ===============================================================
# Patched sources
# ===============================================================
$(FLOW_ROOT)/build/eco/stamps/source.sha: FORCE
	$(call content_stamp,$@,$(ECO_PATCHES) $(wildcard $(RTL_DIR)/*.sv) \
	  $(FLOW_ROOT)/model/pbc_model_pkg.sv $(FLOW_ROOT)/tb/pbc_tb.sv,)

$(ECO_SOURCE)/patched.done: $(FLOW_ROOT)/build/eco/stamps/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(RTL_DIR) $(FLOW_ROOT)/model $(FLOW_ROOT)/tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --fuzz=0 -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCE)/patched.done

.PHONY: eco-sources

# ===============================================================
# Synthesis of the patched RTL
# ===============================================================
# The netlist is the reference of the ECO's equivalence check. Its gates
# are not copied into the layout, since its cones would replace the
# saturating adders that release 1.1's layout keeps.
ECO_SYNTH   := $(FLOW_ROOT)/build/eco/synth
ECO_TOP_RTL := $(patsubst $(RTL_DIR)/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))

$(FLOW_ROOT)/build/eco/stamps/synth.sha: $(ECO_SOURCE)/patched.done $(BANK_VIEWS) FORCE
	$(call content_stamp,$@,$(ECO_TOP_RTL) $(call sdc_inputs,$(TOP_SDC)) $(FLOW_ROOT)/tools/synth.tcl \
	  $(FLOW_ROOT)/flow/kit.mk $(BANK_VIEWS),$(SYNTH_VTS) $(SYNTH_DONT_USE) rst_n cfg_rst_n)

$(ECO_SYNTH)/pbc_top.v: $(FLOW_ROOT)/build/eco/stamps/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,pbc_top,$(@D),$(TOP_SDC),$(ECO_TOP_RTL),rst_n cfg_rst_n,$(SYNTH_CELL_LIBS_pbc_top), \
	  $(SYNTH_MACRO_LIBS_pbc_top))

eco-synth: $(ECO_SYNTH)/pbc_top.v

.PHONY: eco-synth

# ===============================================================
# ECO of release 1.1's final top
# ===============================================================
# The ECO starts from the final database of release 1.1's hold and VT
# stage. The gates go in first, then only their nets are routed, with every
# other net held, and the stock final report and GDS steps make the
# variant's 6_final.odb, .def, .v, .spef and .gds.
COUNTERS_RESULTS := $(FLOW_BUILD)/pbc_top/results/asap7/pbc_top/counters
counters_variant  = FLOW_VARIANT=counters $(1)

$(pbc_top_DIR)/stamps/counters.sha: $(pbc_top_DIR)/eco.done FORCE
	$(call content_stamp,$@,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc \
	  $(FLOW_HOOKS)/eco_counters.tcl $(FLOW_ROOT)/flow/pbc_top/config.mk $(FLOW_ROOT)/flow/counters.mk,)

$(pbc_top_DIR)/counters_gates.done: $(pbc_top_DIR)/stamps/counters.sha
	rm -rf $(COUNTERS_RESULTS)
	mkdir -p $(COUNTERS_RESULTS)
	$(call orfs_script,pbc_top,$(TOP_SDC),$(FLOW_HOOKS)/eco_counters.tcl,6_0_counters_gates, \
	  $(call counters_variant,ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_NETS=$(COUNTERS_RESULTS)/6_0_counters_nets.txt \
	    ECO_OUTPUT_ODB=$(COUNTERS_RESULTS)/6_0_counters_gates.odb ECO_OUTPUT_DEF=$(COUNTERS_RESULTS)/6_0_counters_gates.def))
	touch $@

# Only the new gates' nets are routed; every other net keeps its wiring.
$(pbc_top_DIR)/counters.done: $(pbc_top_DIR)/counters_gates.done $(FLOW_HOOKS)/eco_route.tcl
	rm -f $(COUNTERS_RESULTS)/6_1_fill.odb $(COUNTERS_RESULTS)/6_final.*
	cp $(ECO_RESULTS)/6_final.sdc $(COUNTERS_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(COUNTERS_RESULTS)/6_final.sdc
	$(call orfs_script,pbc_top,$(TOP_SDC),$(FLOW_HOOKS)/eco_route.tcl,6_0_counters_route, \
	  $(call counters_variant,ECO_ODB=$(COUNTERS_RESULTS)/6_0_counters_gates.odb \
	    ECO_NETS=$(COUNTERS_RESULTS)/6_0_counters_nets.txt ECO_OUTPUT_ODB=$(COUNTERS_RESULTS)/6_1_fill.odb))
	$(call orfs_steps,pbc_top,$(TOP_SDC),$(call counters_variant,do-6_report do-gds))
	touch $@

counters-gates: $(pbc_top_DIR)/counters_gates.done
counters-top: $(pbc_top_DIR)/counters.done

.PHONY: counters-gates counters-top

# The top's final layout for the scan netlists, views and pictures is the
# ECO's.
final_of = $(if $(filter pbc_top,$(1)),$(COUNTERS_RESULTS),$(call results_of,$(1)))

# ===============================================================
# Wiring kept
# ===============================================================
# Every net that the ECO does not change keeps release 1.1's wiring, power
# included.
ECO_WIRING      := $(FLOW_ROOT)/build/ownchecks/eco_wiring
ECO_WIRING_ARGS := --changed $(COUNTERS_RESULTS)/6_0_counters_nets.txt --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

check-eco-wiring: $(pbc_top_DIR)/counters.done
	@mkdir -p $(ECO_WIRING)
	python3 $(FLOW_ROOT)/scripts/compare_wiring.py $(ECO_RESULTS)/6_final.def $(COUNTERS_RESULTS)/6_final.def \
	  $(ECO_WIRING_ARGS) > $(ECO_WIRING)/compare.log; \
	  status=$$?; cat $(ECO_WIRING)/compare.log; exit $$status

# Bad input: a copy of the ECO's DEF with one M3 segment of a held net
# moved by one track must fail on that net alone.
ECO_WIRING_NET := _00001_

check-eco-wiring-negative: $(pbc_top_DIR)/counters.done
	@mkdir -p $(ECO_WIRING)
	python3 $(FLOW_ROOT)/tests/cases/eco_wiring/shift_segment.py $(COUNTERS_RESULTS)/6_final.def \
	  $(ECO_WIRING)/shifted.def --net $(ECO_WIRING_NET)
	python3 $(FLOW_ROOT)/scripts/compare_wiring.py $(ECO_RESULTS)/6_final.def $(ECO_WIRING)/shifted.def \
	  $(ECO_WIRING_ARGS) > $(ECO_WIRING)/shifted.log; \
	  status=$$?; cat $(ECO_WIRING)/shifted.log; \
	  test $$status -ne 0 && grep -q ', 1 differ$$' $(ECO_WIRING)/shifted.log \
	    && grep -q '^  NETS        $(ECO_WIRING_NET): ' $(ECO_WIRING)/shifted.log

.PHONY: check-eco-wiring check-eco-wiring-negative
