# ---------------------------------------------------------------
# id.mk: release 2.1 ID register, metal-only ECO of the top
# ---------------------------------------------------------------
# Release 2.0's RTL, model and bench stay as they are. The patches in eco/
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
# The netlist is the reference of the ECO's equivalence check only; no
# gate of it goes into the layout.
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
# ECO of release 2.0's final top
# ===============================================================
# The stage starts from the database of release 2.0's hold and VT stage.
# A trial routes the changed nets with every layer that the top routes on
# and lists each shape on a held layer that it would remove or add. The
# stage proper then routes them below the held layers, and the stock
# final report and GDS steps make the variant's 6_final.odb, .def, .v,
# .spef and .gds.
ID_RESULTS      := $(FLOW_BUILD)/pbc_top/results/asap7/pbc_top/id
ID_TRIAL        := $(FLOW_BUILD)/pbc_top/id_trial
ID_LIST         := $(FLOW_ROOT)/flow/pbc_top/id_eco.txt
ID_HELD_LAYERS  := V5 M6 V6 M7 V7 M8 V8 M9
ID_TOP_LAYER    := M5
ID_TRIAL_LAYER  := M7
id_variant       = FLOW_VARIANT=id $(1)

# $(call id_route,TOP_LAYER,STRICT,REPORTS,OUTPUT,NETS,STEM)
id_route = $(call orfs_script,pbc_top,$(TOP_SDC),$(FLOW_HOOKS)/eco_id.tcl,$(6), \
  $(call id_variant,ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_LIST=$(ID_LIST) ECO_TOP_LAYER=$(1) \
    ECO_HELD_LAYERS='$(ID_HELD_LAYERS)' ECO_HELD_STRICT=$(2) ECO_REPORTS=$(3) ECO_OUTPUT_ODB=$(4) ECO_NETS=$(5)))

$(pbc_top_DIR)/stamps/id.sha: $(pbc_top_DIR)/eco.done FORCE
	$(call content_stamp,$@,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ID_LIST) \
	  $(FLOW_HOOKS)/eco_id.tcl $(FLOW_ROOT)/flow/pbc_top/config.mk $(FLOW_ROOT)/flow/id.mk, \
	  $(ID_HELD_LAYERS) $(ID_TOP_LAYER) $(ID_TRIAL_LAYER))

$(pbc_top_DIR)/id.done: $(pbc_top_DIR)/stamps/id.sha
	rm -rf $(ID_RESULTS) $(ID_TRIAL)
	mkdir -p $(ID_RESULTS) $(ID_TRIAL)
	$(call id_route,$(ID_TRIAL_LAYER),0,$(ID_TRIAL)/6_0_eco_id,$(ID_TRIAL)/trial.odb,$(ID_TRIAL)/nets.txt,6_0_id_trial)
	rm -f $(ID_TRIAL)/trial.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ID_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ID_RESULTS)/6_final.sdc
	$(call id_route,$(ID_TOP_LAYER),1,$(ID_RESULTS)/6_0_eco_id,$(ID_RESULTS)/6_1_fill.odb,$(ID_RESULTS)/6_0_eco_id_nets.txt,6_0_id_route)
	$(call orfs_steps,pbc_top,$(TOP_SDC),$(call id_variant,do-6_report do-gds))
	touch $@

id-top: $(pbc_top_DIR)/id.done

.PHONY: id-top

# The top's final layout for the scan netlists, views, pictures and own
# checks is the ECO's.
final_of = $(if $(filter pbc_top,$(1)),$(ID_RESULTS),$(call results_of,$(1)))

# ===============================================================
# Wiring kept
# ===============================================================
# Every net that the ECO does not change keeps release 2.0's wiring, power
# included. A changed net that only gains pins keeps every shape, and one
# that only loses pins gains none.
ECO_WIRING      := $(FLOW_ROOT)/build/ownchecks/eco_wiring
ECO_WIRING_ARGS := --changed $(ID_RESULTS)/6_0_eco_id_nets.txt --grows $(ID_RESULTS)/6_0_eco_id_gains.txt \
                   --layers-of $(ID_RESULTS)/6_0_eco_id_nets.txt \
                   --shrinks $(ID_RESULTS)/6_0_eco_id_losses.txt --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

check-eco-wiring: $(pbc_top_DIR)/id.done
	@mkdir -p $(ECO_WIRING)
	python3 $(FLOW_ROOT)/scripts/compare_wiring.py $(ECO_RESULTS)/6_final.def $(ID_RESULTS)/6_final.def \
	  $(ECO_WIRING_ARGS) > $(ECO_WIRING)/compare.log; \
	  status=$$?; cat $(ECO_WIRING)/compare.log; exit $$status

# Bad input: a copy of the ECO's DEF with one M3 segment of a held net
# moved by one track must fail on that net alone.
ECO_WIRING_NET := _00001_

check-eco-wiring-negative: $(pbc_top_DIR)/id.done
	@mkdir -p $(ECO_WIRING)
	python3 $(FLOW_ROOT)/tests/cases/eco_wiring/shift_segment.py $(ID_RESULTS)/6_final.def \
	  $(ECO_WIRING)/shifted.def --net $(ECO_WIRING_NET)
	python3 $(FLOW_ROOT)/scripts/compare_wiring.py $(ECO_RESULTS)/6_final.def $(ECO_WIRING)/shifted.def \
	  $(ECO_WIRING_ARGS) > $(ECO_WIRING)/shifted.log; \
	  status=$$?; cat $(ECO_WIRING)/shifted.log; \
	  test $$status -ne 0 && grep -q ', 1 differ$$' $(ECO_WIRING)/shifted.log \
	    && grep -q '^  NETS        $(ECO_WIRING_NET): ' $(ECO_WIRING)/shifted.log

.PHONY: check-eco-wiring check-eco-wiring-negative
