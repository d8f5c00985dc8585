# ---------------------------------------------------------------
# grade_paths.mk: worst paths by unit at both speed grades
# ---------------------------------------------------------------
# A record, not a check: each level in each mode at SS and FF, func at
# both grades' core periods, shift and capture once. The inputs default
# to the final layouts of this build; another build's come in on the
# command line (GRADE_BANK_SIGNOFF, GRADE_TOP_SIGNOFF, GRADE_BANK_ABSTRACT
# and GRADE_SDC_DIR). Included after signoff.mk, whose settings it takes.
GRADE_BUILD         := $(OWN_BUILD)/grade_paths
GRADE_BANK_SIGNOFF  ?= $(OWN_BANK_SIGNOFF)
GRADE_TOP_SIGNOFF   ?= $(OWN_TOP_SIGNOFF)
GRADE_BANK_ABSTRACT ?= $(BANK_ABSTRACT)
GRADE_SDC_DIR       ?= $(OWN_SDC_DIR)

GRADE_PERIODS ?= 833 800
GRADE_PATHS   ?= 500
GRADE_REPORTS ?= 1
GRADE_JOBS    ?= 4
GRADE_THREADS ?= 1

GRADE_SIGNOFF_bank    = $(GRADE_BANK_SIGNOFF)
GRADE_SIGNOFF_top     = $(GRADE_TOP_SIGNOFF)
GRADE_SPEF_slow       := SS
GRADE_SPEF_fast       := FF
GRADE_LIBS_bank_slow  = $(OWN_LIBS_bank_slow)
GRADE_LIBS_bank_fast  = $(OWN_LIBS_bank_fast)
GRADE_LIBS_top_slow   = $(OWN_LIBS_bank_slow) $(GRADE_BANK_ABSTRACT)/pbc_bank_slow.lib
GRADE_LIBS_top_fast   = $(OWN_LIBS_bank_fast) $(GRADE_BANK_ABSTRACT)/pbc_bank_fast.lib
GRADE_LEFS_bank       = $(OWN_LEFS)
GRADE_LEFS_top        = $(OWN_LEFS) $(GRADE_BANK_ABSTRACT)/pbc_bank.lef

# The sign-off modes' constraint files. The 1.2 GHz grade's func file
# holds the only bare 833 of the set (release 1.2's takes
# GRADE_SDC_top_func=pbc_top_func.sdc and the bank's alike).
GRADE_SDC_bank_func    ?= pbc_bank_func_1200.sdc
GRADE_SDC_bank_shift   := pbc_bank_shift.sdc
GRADE_SDC_bank_capture := pbc_bank_capture.sdc
GRADE_SDC_top_func     ?= pbc_top_func_1200.sdc
GRADE_SDC_top_shift    := pbc_top_shift.sdc
GRADE_SDC_top_capture  := pbc_top_capture.sdc pbc_top_capture_strobe.sdc

# The read request path that release 1.1's hold repair slowed
GRADE_WATCH_FROM_top := rd_req_addr[22]
GRADE_WATCH_TO_top   := u_read_dispatch.request_q[24]*

# One session for each run, named LEVEL-MODE-CORNER, with the period last
# in func
GRADE_RUNS := $(foreach level,$(OWN_LEVELS),$(foreach corner,$(OWN_CORNERS), \
                $(foreach period,$(GRADE_PERIODS),grade-paths-$(level)-func-$(corner)-$(period)) \
                $(foreach mode,shift capture,grade-paths-$(level)-$(mode)-$(corner))))

grade-paths:
	$(MAKE) --no-print-directory -k -j $(GRADE_JOBS) $(GRADE_RUNS)

$(GRADE_RUNS): grade-paths-%:
	@mkdir -p $(GRADE_BUILD)/$*
	@echo "grade_paths.tcl: $(GRADE_BUILD)/$*.log"
	@GRADE_LEVEL=$(call own_word,1) GRADE_MODE=$(call own_word,2) GRADE_CORNER=$(call own_word,3) \
	  GRADE_PERIOD=$(call own_word,4) GRADE_PATHS=$(GRADE_PATHS) GRADE_REPORTS=$(GRADE_REPORTS) \
	  GRADE_WORK=$(GRADE_BUILD)/$* GRADE_SDC_DIR=$(GRADE_SDC_DIR) \
	  GRADE_SDC='$(GRADE_SDC_$(call own_word,1)_$(call own_word,2))' \
	  GRADE_NETLIST=$(GRADE_SIGNOFF_$(call own_word,1))/layout/final.v \
	  GRADE_SPEF=$(GRADE_SIGNOFF_$(call own_word,1))/parasitics/$(GRADE_SPEF_$(call own_word,3)).spef \
	  GRADE_LEFS='$(GRADE_LEFS_$(call own_word,1))' \
	  GRADE_LIBS='$(GRADE_LIBS_$(call own_word,1)_$(call own_word,3))' \
	  GRADE_WATCH_FROM='$(GRADE_WATCH_FROM_$(call own_word,1))' GRADE_WATCH_TO='$(GRADE_WATCH_TO_$(call own_word,1))' \
	  $(PNR_EXE) -no_init -no_splash -exit -threads $(GRADE_THREADS) $(FLOW_ROOT)/scripts/grade_paths.tcl \
	  > $(GRADE_BUILD)/$*.log 2>&1 || { tail -5 $(GRADE_BUILD)/$*.log; exit 1; }
	@grep -E '^(grade|watch) ' $(GRADE_BUILD)/$*.log

.PHONY: grade-paths $(GRADE_RUNS)
