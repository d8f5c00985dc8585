# ---------------------------------------------------------------
# views.mk: hand-off views of both levels
# ---------------------------------------------------------------
VIEWS_BUILD      := $(FLOW_ROOT)/build/views
VIEWS_CORNERS    := slow typical fast
VIEWS_MODES      := func shift capture
VIEWS_THREADS    ?= 4
VIEWS_SDC_DIR    := $(FLOW_ROOT)/constraints
VIEWS_SDC_HELPER := /opt/signoff/sdc.tcl

# ===============================================================
# Top abstract
# ===============================================================
# The top's LEF and timing views come from the bank's script, one session
# a corner on the routed database of the ID register ECO. The top's settings
# name no typical libraries, so they are given here.
TOP_ABSTRACT     := $(FLOW_BUILD)/pbc_top/abstract
TOP_TYPICAL_LIBS := $(TYPICAL_CELL_LIBS) $(SRAM_LIBS) $(BANK_ABSTRACT)/pbc_bank_typical.lib

$(FLOW_BUILD)/pbc_top/stamps/abstract.sha: $(FLOW_BUILD)/pbc_top/id.done FORCE
	$(call content_stamp,$@,$(ID_RESULTS)/6_final.odb $(ID_RESULTS)/6_final.sdc $(BANK_VIEWS) \
	  $(FLOW_HOOKS)/abstract.tcl $(FLOW_ROOT)/flow/pbc_top/config.mk,$(VIEWS_CORNERS) $(TOP_TYPICAL_LIBS))

$(FLOW_BUILD)/pbc_top/abstract.done: private PNR_THREADS = $(VIEWS_THREADS)
$(FLOW_BUILD)/pbc_top/abstract.done: $(FLOW_BUILD)/pbc_top/stamps/abstract.sha
	@mkdir -p $(TOP_ABSTRACT)
	$(foreach corner,$(VIEWS_CORNERS),$(call orfs_script,pbc_top,$(TOP_SDC),$(FLOW_HOOKS)/abstract.tcl, \
	  abstract_$(corner),FLOW_VARIANT=id CORNERS=$(corner) ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  TYPICAL_LIB_FILES='$(TOP_TYPICAL_LIBS)') &&) true
	touch $@

abstract-top: $(FLOW_BUILD)/pbc_top/abstract.done

# ===============================================================
# Views of each level
# ===============================================================
# Each mode's constraints go with the files that they source, which they
# find in their own folder. The port budgets also source the sign-off
# helper from its installed path, which the manifest names with its
# checksum.
# Functional mode is read through the file of a grade, which sets the
# core period, and capture mode reads the scan-out strobe after
# pbc_top_capture.sdc (doc/integration.rst, section 5.5).
VIEWS_GRADES            := 1200 1250
VIEWS_ADDED_SDC_pbc_bank := $(VIEWS_GRADES:%=pbc_bank_func_%.sdc)
VIEWS_ADDED_SDC_pbc_top  := $(VIEWS_GRADES:%=pbc_top_func_%.sdc) pbc_top_capture_strobe.sdc

VIEWS_SDC_pbc_bank := $(VIEWS_MODES:%=pbc_bank_%.sdc) pbc_environment.sdc pbc_clock_transition.sdc pbc_bank_ports.sdc \
                      $(VIEWS_ADDED_SDC_pbc_bank)
VIEWS_SDC_pbc_top  := $(VIEWS_MODES:%=pbc_top_%.sdc) pbc_environment.sdc pbc_clock_transition.sdc pbc_top_ports.sdc \
                      pbc_top_crossings.sdc pbc_top_test_ports.sdc $(VIEWS_ADDED_SDC_pbc_top)

views_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
              $(VIEWS_SDC_$(1))

# $(call views_collect,DESIGN,ABSTRACT_DIR)
define views_collect
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(call final_of,$(1))/6_final.gds $(@D)/$(1).gds
	cp $(call final_of,$(1))/6_final.v $(@D)/$(1).v
	cp $(2)/$(1).lef $(foreach corner,$(VIEWS_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) $(@D)
	cp $(addprefix $(VIEWS_SDC_DIR)/,$(VIEWS_SDC_$(1))) $(@D)
	cd $(@D) && { printf '# %-26s %12s  %s\n' file bytes sha256; \
	  for file in $(call views_files,$(1)) $(VIEWS_SDC_HELPER); do \
	    size=$$(stat -c %s $$file) && sum=$$(sha256sum < $$file) || exit 1; \
	    printf '%-28s %12s  %s\n' $$file $$size $${sum%% *}; \
	  done; } > $(VIEWS_BUILD)/$(1).manifest.new
	mv $(VIEWS_BUILD)/$(1).manifest.new $@
endef

# $(call views_check,DESIGN,ROOT): the check of one level's folder under ROOT
# The top's netlist links against the bank's views beside it.
views_settings = VIEWS_DESIGN=$(1) VIEWS_DIR=$(2)/$(1) VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_MODES='$(VIEWS_MODES)' \
                 VIEWS_ADDED_SDC='$(VIEWS_ADDED_SDC_$(1))' \
                 VIEWS_PARTITIONS='$(if $(filter pbc_top,$(1)),pbc_bank)' \
                 VIEWS_LEFS='$(OWN_LEFS) $(if $(filter pbc_top,$(1)),$(2)/pbc_bank/pbc_bank.lef)'
views_check    = $(call own_layout_run,$(2)/logs/check_$(1).log,$(FLOW_HOOKS)/check_views.tcl, \
                   $(call views_settings,$(1),$(2)))

$(VIEWS_BUILD)/pbc_bank/manifest.txt: $(FLOW_BUILD)/pbc_bank/finish.done $(FLOW_BUILD)/pbc_bank/abstract.done \
                                      $(addprefix $(VIEWS_SDC_DIR)/,$(VIEWS_SDC_pbc_bank))
	$(call views_collect,pbc_bank,$(BANK_ABSTRACT))

$(VIEWS_BUILD)/pbc_top/manifest.txt: $(FLOW_BUILD)/pbc_top/id.done $(FLOW_BUILD)/pbc_top/abstract.done \
                                     $(addprefix $(VIEWS_SDC_DIR)/,$(VIEWS_SDC_pbc_top))
	$(call views_collect,pbc_top,$(TOP_ABSTRACT))

$(VIEWS_BUILD)/pbc_bank.checked: $(VIEWS_BUILD)/pbc_bank/manifest.txt $(FLOW_HOOKS)/check_views.tcl
	$(call views_check,pbc_bank,$(VIEWS_BUILD))
	touch $@

$(VIEWS_BUILD)/pbc_top.checked: $(VIEWS_BUILD)/pbc_top/manifest.txt $(VIEWS_BUILD)/pbc_bank/manifest.txt \
                                $(FLOW_HOOKS)/check_views.tcl
	$(call views_check,pbc_top,$(VIEWS_BUILD))
	touch $@

views: $(VIEWS_BUILD)/pbc_bank.checked $(VIEWS_BUILD)/pbc_top.checked check-bank-views

# ===============================================================
# Bank views of release 2.0
# ===============================================================
# Release 2.1 keeps the bank, so every file of its views must equal
# release 2.0's. The GDS carries the time at which it was streamed, so the
# final DEF that it is streamed from stands for it.
VIEWS_BANK_RELEASE     := $(FLOW_ROOT)/flow/pbc_bank/views_release_2.0.sha256
VIEWS_BANK_DEF_RELEASE := $(FLOW_ROOT)/flow/pbc_bank/def_release_2.0.sha256

check-bank-views: $(VIEWS_BUILD)/pbc_bank.checked
	cd $(VIEWS_BUILD)/pbc_bank && sha256sum -c --quiet $(VIEWS_BANK_RELEASE)
	cd $(call results_of,pbc_bank) && sha256sum -c --quiet $(VIEWS_BANK_DEF_RELEASE)
	@echo "check-bank-views: the bank's views and final DEF equal release 2.0's"

# The two checksum files were written by this target on run 019's build of
# release 2.0.
views-release-sums: $(VIEWS_BUILD)/pbc_bank.checked
	{ echo "# views_release_2.0.sha256: release 2.0's bank views, checksums"; \
	  echo "# Written by make views-release-sums (flow/views.mk) on run 019's build;"; \
	  echo "# sha256sum -c reads the lines below."; \
	  awk 'NR > 1 && $$1 !~ /^\// && $$1 != "pbc_bank.gds" {print $$3 "  " $$1}' $(VIEWS_BUILD)/pbc_bank/manifest.txt; \
	} > $(VIEWS_BANK_RELEASE)
	{ echo "# def_release_2.0.sha256: release 2.0 bank final DEF, run 019"; \
	  cd $(call results_of,pbc_bank) && sha256sum 6_final.def; } > $(VIEWS_BANK_DEF_RELEASE)

# Bad input: a copy of the views whose LEF ends in one more space must
# fail on the LEF alone.
VIEWS_BANK_COPY := $(OWN_BUILD)/bank_views_negative

check-bank-views-negative: $(VIEWS_BUILD)/pbc_bank.checked
	rm -rf $(VIEWS_BANK_COPY)
	cp -r $(VIEWS_BUILD)/pbc_bank $(VIEWS_BANK_COPY)
	printf ' ' >> $(VIEWS_BANK_COPY)/pbc_bank.lef
	cd $(VIEWS_BANK_COPY) && { sha256sum -c --quiet $(VIEWS_BANK_RELEASE) > check.log 2>&1; test $$? -ne 0; } \
	  && cat check.log && grep -q '^pbc_bank.lef: FAILED$$' check.log && test "$$(grep -c FAILED check.log)" -eq 1

# ===============================================================
# Check on its own
# ===============================================================
# The check of views already built, or with VIEWS_CHECK_ROOT of a copy
VIEWS_CHECK_ROOT ?= $(VIEWS_BUILD)

check-views: check-views-bank check-views-top

check-views-bank check-views-top: check-views-%:
	$(call views_check,pbc_$*,$(VIEWS_CHECK_ROOT))

# ===============================================================
# Bad inputs
# ===============================================================
# A copy of the bank's views with its LEF, typical Liberty and SPEF each
# short of one item and its capture constraints empty must fail on those
# four and on the manifest's sizes alone.
VIEWS_CASES    := $(FLOW_ROOT)/tests/cases/views
VIEWS_NEGATIVE := $(OWN_BUILD)/views_negative
VIEWS_EXPECTED := files: .*pbc_bank_capture.sdc|manifest: sizes|LEF: every port|Liberty typical: every port|SPEF typical

check-views-negative:
	python3 $(VIEWS_CASES)/break_views.py --views $(VIEWS_CHECK_ROOT)/pbc_bank -o $(VIEWS_NEGATIVE)/pbc_bank
	$(call own_layout_fails,$(VIEWS_NEGATIVE)/logs/check_pbc_bank.log,$(FLOW_HOOKS)/check_views.tcl, \
	  $(call views_settings,pbc_bank,$(VIEWS_NEGATIVE)),5,$(VIEWS_EXPECTED))

.PHONY: abstract-top views check-views check-views-bank check-views-top check-views-negative check-bank-views \
        check-bank-views-negative views-release-sums
