# ---------------------------------------------------------------
# flow.mk: synthesis and layout of both levels
# ---------------------------------------------------------------
FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_ROOT)/flow/kit.mk

FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_HOOKS := $(FLOW_ROOT)/flow/scripts

# ===============================================================
# Sources
# ===============================================================
RTL_DIR    := $(FLOW_ROOT)/rtl
BANK_RTL   := $(addprefix $(RTL_DIR)/, \
                pbc_bank_pkg.sv pbc_clock_gate.sv pbc_sram_256x128.sv pbc_sram_256x64.sv \
                pbc_sram_64x28.sv pbc_bank_write.sv pbc_bank_lookup.sv pbc_bank_read.sv \
                pbc_rsp_queue.sv pbc_bank.sv)
TOP_RTL    := $(addprefix $(RTL_DIR)/, \
                pbc_clock_gate.sv pbc_clock_mux.sv pbc_sync.sv \
                pbc_sram_256x64.sv pbc_reset.sv pbc_stagger.sv pbc_cfg.sv pbc_ingress.sv \
                pbc_splitter.sv pbc_alloc.sv pbc_write_bus.sv pbc_tail.sv pbc_desc.sv \
                pbc_read_dispatch.sv pbc_rsp_merge.sv pbc_top.sv)

BANK_SDC   ?= $(FLOW_ROOT)/constraints/pbc_bank.sdc
TOP_SDC    ?= $(FLOW_ROOT)/constraints/pbc_top.sdc

# The flow's constraints source neighbours from their own folder and the
# sign-off helper, so a stage counts those files among its inputs, and no
# other level's or mode's constraints.
sdc_sourced = $(addprefix $(dir $(1)),$(shell sed -n 's/^source [$$]constraints_dir\/\([^ ]*\)$$/\1/p' $(1)))
sdc_inputs  = $(sort $(1) $(call sdc_sourced,$(1))) /opt/signoff/sdc.tcl

# ===============================================================
# Content stamps
# ===============================================================
# A stamp holds the checksums of a stage's inputs and its settings, and is
# rewritten only when they change, so a stage reruns on a change of content
# and never on a mere touch.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && printf '%s\n' $(foreach value,$(3),'$(value)'); } > $(1).new
	@cmp -s $(1).new $(1) || mv $(1).new $(1)
	@rm -f $(1).new
endef

.PHONY: FORCE
FORCE:

# ===============================================================
# Layout steps
# ===============================================================
# Each level runs the stock flow's steps one by one, by their do- targets,
# which check no dates; the stamps above decide what runs. The flow drops
# SDC_FILE after the floorplan, so the hooks that read the constraints
# again find them under LAYOUT_SDC.
orfs_steps = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
               WORK_HOME=$(FLOW_BUILD)/$(1) \
               FLOW_VARIANT=base \
               OPENROAD_EXE=$(PNR_EXE) \
               NUM_CORES=$(or $(PNR_THREADS_$(1)),$(PNR_THREADS)) \
               DONT_USE_CELLS='$(LAYOUT_DONT_USE_$(1))' \
               RTL_CELLS='$(RTL_CELLS)' \
               CTS_TOOL_ARGS='$(CTS_TOOL_ARGS_$(1))' \
               HOLD_REPAIR_OPTIONS='$(HOLD_REPAIR_OPTIONS_$(1))' \
               SDC_FILE=$(2) \
               LAYOUT_SDC=$(2) \
               VERILOG_FILES=$(FLOW_BUILD)/$(1)/synth/$(1).v \
               BANK_VIEWS_DIR=$(BANK_ABSTRACT) \
               $(3)

# A script of our own runs with the same settings through the stock flow's
# run target, and its log goes with the others.
orfs_script = $(call orfs_steps,$(1),$(2),run RUN_SCRIPT=$(strip $(3)) RUN_LOG_NAME_STEM=$(strip $(4)) $(5))

results_of = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# ===============================================================
# Stages of one level
# ===============================================================
# $(1) level name (bank, top), $(2) design, $(3) RTL, $(4) SDC, $(5) resets,
# $(6) floorplan scripts, $(7) views of the partitions
define level_stages

$(2)_DIR     := $(FLOW_BUILD)/$(2)
$(2)_RESULTS := $(call results_of,$(2))

# Synthesis
$$($(2)_DIR)/stamps/synth.sha: $(7) FORCE
	$$(call content_stamp,$$@,$(3) $(call sdc_inputs,$(4)) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/flow/kit.mk $(7), \
	  $(SYNTH_VTS) $(SYNTH_DONT_USE) $(5))

$$($(2)_DIR)/synth/$(2).v: $$($(2)_DIR)/stamps/synth.sha
	@mkdir -p $$(@D)
	$$(call synthesize,$(2),$$(@D),$(4),$(3),$(5),$$(SYNTH_CELL_LIBS_$(2)),$$(SYNTH_MACRO_LIBS_$(2)))

synth-$(1): $$($(2)_DIR)/synth/$(2).v

# Floorplan, macros, taps, power grid and scan swap
# The constraints source their neighbours from their own folder, so the
# flow's copy of them only sources the file in place.
$$($(2)_DIR)/stamps/floorplan.sha: $$($(2)_DIR)/synth/$(2).v $(7) FORCE
	$$(call content_stamp,$$@,$$< $(call sdc_inputs,$(4)) $(FLOW_ROOT)/flow/$(2)/config.mk $(FLOW_ROOT)/flow/kit.mk \
	  $(addprefix $(FLOW_HOOKS)/,$(6)) $(7),$(LAYOUT_DONT_USE_$(2)) $(PNR_EXE))

$$($(2)_DIR)/floorplan.done: $$($(2)_DIR)/stamps/floorplan.sha
	@mkdir -p $$($(2)_RESULTS)
	cp $$($(2)_DIR)/synth/$(2).v $$($(2)_RESULTS)/1_2_yosys.v
	echo "source $(4)" > $$($(2)_RESULTS)/1_2_yosys.sdc
	$$(call orfs_steps,$(2),$(4),do-1_synth do-floorplan)
	touch $$@

floorplan-$(1): $$($(2)_DIR)/floorplan.done

# Global placement, then the flow's own checks and the netlist for the
# equivalence check
$$($(2)_DIR)/stamps/gp.sha: $$($(2)_DIR)/floorplan.done FORCE
	$$(call content_stamp,$$@,$$($(2)_RESULTS)/2_floorplan.odb $$($(2)_RESULTS)/2_floorplan.sdc \
	  $(FLOW_ROOT)/flow/$(2)/config.mk $(FLOW_HOOKS)/scan_stitch.tcl $(FLOW_HOOKS)/spare_cells.tcl $(FLOW_HOOKS)/flow_checks.tcl,$(LAYOUT_DONT_USE_$(2)) $(RTL_CELLS))

$$($(2)_DIR)/gp.done: $$($(2)_DIR)/stamps/gp.sha
	$$(call orfs_steps,$(2),$(4),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$$(call orfs_script,$(2),$(4),$(FLOW_HOOKS)/flow_checks.tcl,3_3_flow_checks,FLOW_STAGE=3_3_place_gp)
	touch $$@

gp-$(1): $$($(2)_DIR)/gp.done

# Resizing, detailed placement and setup repair, then the placed reports
$$($(2)_DIR)/stamps/place.sha: $$($(2)_DIR)/gp.done FORCE
	$$(call content_stamp,$$@,$$($(2)_RESULTS)/3_3_place_gp.odb $(FLOW_ROOT)/flow/$(2)/config.mk \
	  $(FLOW_HOOKS)/place_repair.tcl $(FLOW_HOOKS)/place_report.tcl $(wildcard $(FLOW_HOOKS)/$(1)_place_*.tcl), \
	  $(LAYOUT_DONT_USE_$(2)))

$$($(2)_DIR)/place.done: $$($(2)_DIR)/stamps/place.sha
	$$(call orfs_steps,$(2),$(4),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$$(call orfs_script,$(2),$(4),$(FLOW_HOOKS)/place_report.tcl,3_6_place_report,FLOW_STAGE=3_place)
	touch $$@

place-$(1): $$($(2)_DIR)/place.done

# Clock tree, with the SRAM clocks, the level's own trunks and scan enable
# tree and the repair in its hooks
$$($(2)_DIR)/stamps/cts.sha: $$($(2)_DIR)/place.done FORCE
	$$(call content_stamp,$$@,$$($(2)_RESULTS)/3_place.odb $$($(2)_RESULTS)/3_place.sdc $(call sdc_inputs,$(4)) \
	  $(FLOW_ROOT)/flow/$(2)/config.mk $(FLOW_HOOKS)/cts_prepare.tcl $(FLOW_HOOKS)/cts_repair.tcl \
	  $(if $(HOLD_REPAIR_OPTIONS_$(2)),$(FLOW_HOOKS)/hold_options.tcl) \
	  $(wildcard $(FLOW_HOOKS)/$(1)_clock_*.tcl $(FLOW_HOOKS)/$(1)_scan_*.tcl), \
	  $(LAYOUT_DONT_USE_$(2)) $(CTS_TOOL_ARGS_$(2)) $(HOLD_REPAIR_OPTIONS_$(2)))

$$($(2)_DIR)/cts.done: $$($(2)_DIR)/stamps/cts.sha
	$$(call orfs_steps,$(2),$(4),do-4_1_cts do-4_cts)
	touch $$@

cts-$(1): $$($(2)_DIR)/cts.done

# Global route with its repair, then detailed route
$$($(2)_DIR)/stamps/route.sha: $$($(2)_DIR)/cts.done FORCE
	$$(call content_stamp,$$@,$$($(2)_RESULTS)/4_cts.odb $$($(2)_RESULTS)/4_cts.sdc \
	  $(FLOW_ROOT)/flow/$(2)/config.mk $(FLOW_HOOKS)/grt_repair.tcl \
	  $(if $(HOLD_REPAIR_OPTIONS_$(2)),$(FLOW_HOOKS)/hold_options.tcl), \
	  $(LAYOUT_DONT_USE_$(2)) $(HOLD_REPAIR_OPTIONS_$(2)))

$$($(2)_DIR)/route.done: $$($(2)_DIR)/stamps/route.sha
	$$(call orfs_steps,$(2),$(4),do-5_1_grt do-5_2_route)
	touch $$@

route-$(1): $$($(2)_DIR)/route.done

# Filler cells, final database, DEF, netlist and report, then the GDS
$$($(2)_DIR)/stamps/finish.sha: $$($(2)_DIR)/route.done FORCE
	$$(call content_stamp,$$@,$$($(2)_RESULTS)/5_2_route.odb $$($(2)_RESULTS)/5_1_grt.sdc \
	  $(FLOW_ROOT)/flow/$(2)/config.mk,$(LAYOUT_DONT_USE_$(2)))

$$($(2)_DIR)/finish.done: $$($(2)_DIR)/stamps/finish.sha
	$$(call orfs_steps,$(2),$(4),do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report do-gds)
	touch $$@

finish-$(1): $$($(2)_DIR)/finish.done

.PHONY: synth-$(1) floorplan-$(1) gp-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1)
endef

# ===============================================================
# Levels
# ===============================================================
BANK_ABSTRACT  := $(FLOW_BUILD)/pbc_bank/abstract
BANK_VIEWS     := $(BANK_ABSTRACT)/pbc_bank.lef $(foreach corner,slow typical fast,$(BANK_ABSTRACT)/pbc_bank_$(corner).lib)
BANK_FLOORPLAN := barred_cells.tcl bank_macros.tcl bank_pins.tcl bank_pdn.tcl scan_swap.tcl
TOP_FLOORPLAN  := barred_cells.tcl top_macros.tcl top_regions.tcl top_pins.tcl top_pdn.tcl scan_swap.tcl

SYNTH_CELL_LIBS_pbc_bank  = $(SYNTH_CELL_LIBS)
SYNTH_MACRO_LIBS_pbc_bank = $(SRAM_LIBS)
SYNTH_CELL_LIBS_pbc_top   = $(SYNTH_CELL_LIBS)
# The bank's timing view makes it a library cell of the top's synthesis.
SYNTH_MACRO_LIBS_pbc_top  = $(SRAM_LIBS) $(BANK_ABSTRACT)/pbc_bank_slow.lib

$(eval $(call level_stages,bank,pbc_bank,$(BANK_RTL),$(BANK_SDC),rst_n,$(BANK_FLOORPLAN),))
$(eval $(call level_stages,top,pbc_top,$(TOP_RTL),$(TOP_SDC),rst_n cfg_rst_n,$(TOP_FLOORPLAN),$(BANK_VIEWS)))

# ===============================================================
# Bank abstract
# ===============================================================
# The routed bank's LEF and one Liberty view for each corner. Each corner
# runs in a session of its own, with only that corner's libraries, and the
# constraints without their driving cells.
BANK_CORNERS := slow typical fast

$(FLOW_BUILD)/pbc_bank/stamps/abstract.sha: $(FLOW_BUILD)/pbc_bank/finish.done FORCE
	$(call content_stamp,$@,$(pbc_bank_RESULTS)/6_final.odb $(pbc_bank_RESULTS)/6_final.sdc \
	  $(FLOW_HOOKS)/abstract.tcl $(FLOW_ROOT)/flow/pbc_bank/config.mk,$(BANK_CORNERS))

$(BANK_VIEWS): $(FLOW_BUILD)/pbc_bank/abstract.done

$(FLOW_BUILD)/pbc_bank/abstract.done: $(FLOW_BUILD)/pbc_bank/stamps/abstract.sha
	@mkdir -p $(BANK_ABSTRACT)
	$(foreach corner,$(BANK_CORNERS),$(call orfs_script,pbc_bank,$(BANK_SDC),$(FLOW_HOOKS)/abstract.tcl, \
	  abstract_$(corner),CORNERS=$(corner) ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(BANK_ABSTRACT)) &&) true
	touch $@

abstract-bank: $(FLOW_BUILD)/pbc_bank/abstract.done

.PHONY: abstract-bank

# ===============================================================
# Counts and floorplan check
# ===============================================================
count-flops: synth-bank
	python3 $(FLOW_ROOT)/scripts/count_flops.py --bank $(pbc_bank_DIR)/synth/pbc_bank.v \
	  $(if $(wildcard $(pbc_top_DIR)/synth/pbc_top.v),--top $(pbc_top_DIR)/synth/pbc_top.v)

# The check reads the detailed placement, or with CHECK_STAGE=3_3_place_gp
# the global placement of the CI flow.
CHECK_STAGE ?= 3_place
check_target = $(if $(filter 3_place,$(CHECK_STAGE)),place-$(1),gp-$(1))

check-floorplan: check-floorplan-bank

check-floorplan-bank: $(call check_target,bank)
check-floorplan-top: $(call check_target,top)
check-floorplan-bank check-floorplan-top: check-floorplan-%:
	$(call orfs_script,pbc_$*,$(if $(filter bank,$*),$(BANK_SDC),$(TOP_SDC)),$(FLOW_ROOT)/scripts/check_floorplan.tcl, \
	  check_floorplan,CHECK_LEVEL=$* CHECK_ODB=$(if $(CHECK_ODB),$(CHECK_ODB),$(call results_of,pbc_$*)/$(CHECK_STAGE).odb))

# Bad inputs
# A copy of the bank's detailed placement with u_data2 turned R180 on its
# own footprint and rd_rsp_data[5] on the south edge must fail on that
# macro and on the port edges alone. It reads the placement at hand and
# rebuilds nothing.
FLOORPLAN_CASES    := $(FLOW_ROOT)/tests/cases/floorplan
FLOORPLAN_NEGATIVE := $(FLOW_BUILD)/floorplan_negative
FLOORPLAN_EXPECTED := ports on their edges .*rd_rsp_data.5. .south, not north|macro u_data2.u_macro R180

check-floorplan-negative:
	@mkdir -p $(FLOORPLAN_NEGATIVE)
	CASE_ODB=$(call results_of,pbc_bank)/3_place.odb CASE_OUTPUT=$(FLOORPLAN_NEGATIVE)/3_place.odb \
	  $(PNR_EXE) -no_init -no_splash -exit $(FLOORPLAN_CASES)/turned_macro.tcl > $(FLOORPLAN_NEGATIVE)/case.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_NEGATIVE)/case.log; exit 1; }
	$(call orfs_script,pbc_bank,$(BANK_SDC),$(FLOW_ROOT)/scripts/check_floorplan.tcl,check_floorplan_negative, \
	  CHECK_LEVEL=bank CHECK_ODB=$(FLOORPLAN_NEGATIVE)/3_place.odb) > $(FLOORPLAN_NEGATIVE)/check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL  |check_floorplan: )' $(FLOORPLAN_NEGATIVE)/check.log; \
	  test $$status -ne 0 && test "$$(grep -c '^FAIL ' $(FLOORPLAN_NEGATIVE)/check.log)" -eq 2 \
	    && test "$$(grep -cE '^FAIL  ($(FLOORPLAN_EXPECTED))' $(FLOORPLAN_NEGATIVE)/check.log)" -eq 2

.PHONY: count-flops check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-negative
