# ---------------------------------------------------------------
# signoff.mk: whole sign-off run and the project's own checks
# ---------------------------------------------------------------
FINAL_SIGNOFF := $(FLOW_ROOT)/build/signoff
OWN_BUILD     := $(FLOW_ROOT)/build/ownchecks
OWN_THREADS   ?= 4
OWN_LEVELS    := bank top
OWN_MODES     := func shift capture
OWN_CORNERS   := slow fast

# ===============================================================
# Whole run
# ===============================================================
# Both levels are built to GDS, the bank's views between them and the
# top's hold and VT stage after them, one layout job at a time. Each level
# is then signed off whole at both grades, the banks first, since each top
# run reads the bank run of its grade. The two bank runs go side by side,
# and so do the two top runs (about 12 GB each at their peak). Each whole
# run holds the release bars (--release: no item may stay open), so that a
# pass is both the whole run and the release run. The shift workload's
# power and drop and the own checks follow. Every step after the build
# runs even when one before it failed, so that one run gives every figure.
# Only SIGNOFF PASS passes a run: OPEN exits 0 with its pending items
# still failing.
SIGNOFF_GRADES := 1200 1250
SIGNOFF_FLAGS  ?= --release

signoff:
	$(MAKE) --no-print-directory -j 1 finish-bank abstract-bank finish-top eco-top id-top eco-synth
	status=0; \
	  $(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_GRADES:%=signoff-bank-%) || status=1; \
	  $(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_GRADES:%=signoff-top-%) || status=1; \
	  $(MAKE) --no-print-directory -k -j 2 signoff-shift-bank signoff-shift-top || status=1; \
	  $(MAKE) --no-print-directory -k -j 1 signoff-scripts || status=1; \
	  exit $$status

SIGNOFF_RUNS := $(foreach level,bank top,$(SIGNOFF_GRADES:%=signoff-$(level)-%))

# $(call signoff_whole,CONFIG,NAME,SETTINGS)
define signoff_whole
	@mkdir -p $(FINAL_SIGNOFF)
	$(SIGNOFF) run $(1) $(3) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(FINAL_SIGNOFF)/$(2) \
	  > $(FINAL_SIGNOFF)/$(2).log 2>&1; \
	  status=$$?; tail -40 $(FINAL_SIGNOFF)/$(2).log; \
	  test $$status -eq 0 && tail -1 $(FINAL_SIGNOFF)/$(2).log | grep -q '^SIGNOFF PASS'
endef

# The top is signed off as release 2.1's ECO of release 2.0's top.
SIGNOFF_CONFIG_bank := pbc_bank
SIGNOFF_CONFIG_top  := pbc_top_eco

$(SIGNOFF_RUNS): signoff-%:
	$(call signoff_whole,signoff/$(SIGNOFF_CONFIG_$(call own_word,1)).toml,$(SIGNOFF_CONFIG_$(call own_word,1))-$(call own_word,2), \
	  -D grade=$(call own_word,2))

# The shift workload's power and drop, on the layout of the whole runs. A
# run of two checks ends PARTIAL, so both must pass and nothing may fail.
signoff-shift-bank signoff-shift-top: signoff-shift-%:
	@mkdir -p $(FINAL_SIGNOFF)
	$(SIGNOFF) run signoff/pbc_$*_shift.toml --only power,ir -j $(SIGNOFF_CORES) --out $(FINAL_SIGNOFF)/pbc_$*_shift \
	  > $(FINAL_SIGNOFF)/pbc_$*_shift.log 2>&1; \
	  status=$$?; tail -12 $(FINAL_SIGNOFF)/pbc_$*_shift.log; \
	  test $$status -eq 0 && grep -q '^PASS  power' $(FINAL_SIGNOFF)/pbc_$*_shift.log \
	    && grep -q '^PASS  ir' $(FINAL_SIGNOFF)/pbc_$*_shift.log && ! grep -q '^FAIL' $(FINAL_SIGNOFF)/pbc_$*_shift.log

# Each family of checks runs all of its cases before it fails.
OWN_CHECKS := own-scan xcheck stagger-check shift-macros mutant-proofs rtl-proof check-vt-share check-outline \
              flat-timing clock-split check-clock-slew strobe-report own-spares check-spares-unlisted \
              check-eco-wiring check-eco-wiring-negative eco-bench-base mem-fault-cases

# The spare report on the final layouts of both levels
own-spares:
	status=0; \
	  $(MAKE) --no-print-directory check-spares-bank SPARES_ODB=$(OWN_ODB_bank) || status=1; \
	  $(MAKE) --no-print-directory check-spares-top SPARES_ODB=$(OWN_ODB_top) SPARES_USED=$(ID_LIST) || status=1; \
	  exit $$status

# Proofs that the surviving mutants that no test reaches change no port
mutant-proofs:
	sh $(FLOW_ROOT)/tests/mutants/prove.sh $(FLOW_ROOT)/build/mutants

signoff-scripts:
	$(MAKE) --no-print-directory -k -j 1 $(OWN_CHECKS)

.PHONY: signoff signoff-scripts signoff-shift-bank signoff-shift-top $(SIGNOFF_RUNS) $(OWN_CHECKS)

# ===============================================================
# Final results
# ===============================================================
# The databases are the flow's; the netlists and parasitics are the ones
# that each level's sign-off run of the 1.25 GHz grade wrote and timed.
# The layout is the same in both grades.
GRADE              ?= 1250
OWN_BANK_SIGNOFF   ?= $(FINAL_SIGNOFF)/pbc_bank-$(GRADE)
OWN_TOP_SIGNOFF    ?= $(FINAL_SIGNOFF)/pbc_top_eco-$(GRADE)
OWN_ODB_bank       ?= $(call results_of,pbc_bank)/6_final.odb
OWN_ODB_top        ?= $(ID_RESULTS)/6_final.odb
OWN_NETLIST_bank   ?= $(OWN_BANK_SIGNOFF)/layout/final.v
OWN_NETLIST_top    ?= $(OWN_TOP_SIGNOFF)/layout/final.v
OWN_SPEF_bank_slow    ?= $(OWN_BANK_SIGNOFF)/parasitics/SS.spef
OWN_SPEF_bank_typical ?= $(OWN_BANK_SIGNOFF)/parasitics/TT.spef
OWN_SPEF_bank_fast    ?= $(OWN_BANK_SIGNOFF)/parasitics/FF.spef
OWN_SPEF_top_slow     ?= $(OWN_TOP_SIGNOFF)/parasitics/SS.spef
OWN_SPEF_top_typical  ?= $(OWN_TOP_SIGNOFF)/parasitics/TT.spef
OWN_SPEF_top_fast     ?= $(OWN_TOP_SIGNOFF)/parasitics/FF.spef

# $(call own_sdc,LEVEL,MODE[,GRADE]): a mode's constraints, the grade's in func
own_sdc = $(OWN_SDC_DIR)/pbc_$(1)_$(2)$(if $(filter func,$(2)),_$(or $(3),$(GRADE))).sdc

OWN_SDC_DIR        ?= $(FLOW_ROOT)/constraints
OWN_LEFS           := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS)
OWN_LIBS_bank_slow    := $(SLOW_CELL_LIBS) $(SRAM_LIBS)
OWN_LIBS_bank_typical := $(TYPICAL_CELL_LIBS) $(SRAM_LIBS)
OWN_LIBS_bank_fast    := $(FAST_CELL_LIBS) $(SRAM_LIBS)
OWN_LIBS_top_slow     := $(OWN_LIBS_bank_slow) $(BANK_ABSTRACT)/pbc_bank_slow.lib
OWN_LIBS_top_typical  := $(OWN_LIBS_bank_typical) $(BANK_ABSTRACT)/pbc_bank_typical.lib
OWN_LIBS_top_fast     := $(OWN_LIBS_bank_fast) $(BANK_ABSTRACT)/pbc_bank_fast.lib

# $(call own_word,N): the Nth word of a run's name, between dashes
own_word = $(word $(1),$(subst -, ,$*))

# $(call own_layout_run,LOG,SCRIPT,SETTINGS)
# The layout tool runs a check script with its settings in the environment.
define own_layout_run
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(2)): $(1)"
	@$(strip $(3)) $(PNR_EXE) -no_init -no_splash -exit -threads $(OWN_THREADS) $(2) > $(1) 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|none) ' $(1); tail -1 $(1); exit $$status
endef

# $(call own_layout_fails,LOG,SCRIPT,SETTINGS,COUNT,PATTERN)
# A check on a bad input passes when the script fails with exactly COUNT
# FAIL lines and each of them matches the extended regular expression
# PATTERN.
define own_layout_fails
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(2)): $(1)"
	@$(strip $(3)) $(PNR_EXE) -no_init -no_splash -exit -threads $(OWN_THREADS) $(2) > $(1) 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(1); tail -1 $(1); \
	  test $$status -ne 0 && test "$$(grep -c '^FAIL ' $(1))" -eq $(4) \
	    && test "$$(grep -cE '^FAIL  ($(5))' $(1))" -eq $(4)
endef

# ===============================================================
# Scan chains
# ===============================================================
# Slot shares and chain lengths, then the shift through every chain, on
# the final netlists
own-scan:
	$(MAKE) --no-print-directory scan SCAN_STAGE=6_final

# ===============================================================
# Four-state reset check
# ===============================================================
XCHECK_BENCH := $(FLOW_ROOT)/tests/xcheck/pbc_xcheck_tb.sv
XCHECK_RTL   := $(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL)) $(wildcard $(FLOW_ROOT)/sim/cells/*.sv) $(SCAN_MACROS)

xcheck:
	$(MAKE) --no-print-directory -k xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_simulate,$(OWN_BUILD)/xcheck/rtl,$(XCHECK_RTL) $(XCHECK_BENCH))

xcheck-netlist: $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_CELLS)
	$(call xcheck_simulate,$(OWN_BUILD)/xcheck/netlist, \
	  $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) $(SCAN_CELLS) $(SCAN_MACROS) $(XCHECK_BENCH))

# Bad inputs
# A bank whose rd_rsp_valid has lost its reset must leave that output
# unknown in the clk domain, while cfg_clk stays clean.
XCHECK_CASES    := $(FLOW_ROOT)/tests/cases/xcheck
XCHECK_NO_RESET := $(OWN_BUILD)/xcheck_negative/pbc_bank.sv
XCHECK_EXPECTED := XCHECK FAIL: [1-9][0-9]* unknown control samples in clk, 0 in cfg_clk

$(XCHECK_NO_RESET): $(RTL_DIR)/pbc_bank.sv $(XCHECK_CASES)/no_response_reset.patch
	@mkdir -p $(@D)
	patch --quiet --fuzz=0 -o $@.new $< $(XCHECK_CASES)/no_response_reset.patch
	mv $@.new $@

xcheck-negative: $(XCHECK_NO_RESET)
	$(call xcheck_simulate,$(OWN_BUILD)/xcheck_negative/rtl, \
	  $(patsubst $(RTL_DIR)/pbc_bank.sv,$(XCHECK_NO_RESET),$(XCHECK_RTL)) $(XCHECK_BENCH), \
	  test $$status -ne 0 && grep -q '$(XCHECK_EXPECTED)' xcheck.log)

.PHONY: xcheck-rtl xcheck-netlist xcheck-negative

# ===============================================================
# Threshold share and outline
# ===============================================================
check-vt-share:
	$(MAKE) --no-print-directory -k $(OWN_LEVELS:%=check-vt-share-%)

$(OWN_LEVELS:%=check-vt-share-%): check-vt-share-%:
	$(call own_layout_run,$(OWN_BUILD)/vt_share/$*.log,$(FLOW_ROOT)/scripts/check_vt_share.tcl, \
	  VT_LEVEL=$* VT_ODB=$(OWN_ODB_$*))

check-outline:
	$(MAKE) --no-print-directory -k $(OWN_LEVELS:%=check-outline-%)

$(OWN_LEVELS:%=check-outline-%): check-outline-%:
	$(call own_layout_run,$(OWN_BUILD)/outline/$*.log,$(FLOW_ROOT)/scripts/check_outline.tcl, \
	  OUTLINE_LEVEL=$* OUTLINE_ODB=$(OWN_ODB_$*))

# Bad inputs
# A copy of the bank's layout with every third logic cell made SLVT must
# fail on the share alone. A copy of the top's with a square die and bank 3
# moved 5 um east must fail on the outline and on that channel alone.
VT_CASES      := $(FLOW_ROOT)/tests/cases/vt_share
OUTLINE_CASES := $(FLOW_ROOT)/tests/cases/outline

check-vt-share-negative:
	@mkdir -p $(OWN_BUILD)/vt_share_negative
	CASE_ODB=$(OWN_ODB_bank) CASE_SLVT_LEF=$(filter %_SL_1x_220121a.lef,$(CELL_LEFS)) \
	  CASE_OUTPUT=$(OWN_BUILD)/vt_share_negative/bank.odb \
	  $(PNR_EXE) -no_init -no_splash -exit $(VT_CASES)/slvt_every_third.tcl > $(OWN_BUILD)/vt_share_negative/case.log 2>&1 \
	  || { tail -5 $(OWN_BUILD)/vt_share_negative/case.log; exit 1; }
	$(call own_layout_fails,$(OWN_BUILD)/vt_share_negative/bank.log,$(FLOW_ROOT)/scripts/check_vt_share.tcl, \
	  VT_LEVEL=bank VT_ODB=$(OWN_BUILD)/vt_share_negative/bank.odb,1,bank: SLVT .* at most 28%)

check-outline-negative:
	@mkdir -p $(OWN_BUILD)/outline_negative
	CASE_ODB=$(OWN_ODB_top) CASE_OUTPUT=$(OWN_BUILD)/outline_negative/top.odb \
	  $(PNR_EXE) -no_init -no_splash -exit $(OUTLINE_CASES)/square_die.tcl > $(OWN_BUILD)/outline_negative/case.log 2>&1 \
	  || { tail -5 $(OWN_BUILD)/outline_negative/case.log; exit 1; }
	$(call own_layout_fails,$(OWN_BUILD)/outline_negative/top.log,$(FLOW_ROOT)/scripts/check_outline.tcl, \
	  OUTLINE_LEVEL=top OUTLINE_ODB=$(OWN_BUILD)/outline_negative/top.odb,2,top: die .* 1.6:1 within|top: widest channel)

.PHONY: $(OWN_LEVELS:%=check-vt-share-%) $(OWN_LEVELS:%=check-outline-%) check-vt-share-negative check-outline-negative

# ===============================================================
# Flat timing across the hierarchy
# ===============================================================
# One session for each mode, corner and grade, named MODE-CORNER-GRADE.
# Only func changes with the grade.
FLAT_RUNS := $(foreach corner,$(OWN_CORNERS),$(foreach grade,$(SIGNOFF_GRADES),flat-timing-func-$(corner)-$(grade)) \
               $(foreach mode,shift capture,flat-timing-$(mode)-$(corner)-$(GRADE)))

flat-timing:
	$(MAKE) --no-print-directory -k $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	$(call own_layout_run,$(OWN_BUILD)/flat_timing/$*.log,$(FLOW_ROOT)/scripts/flat_timing.tcl, \
	  FLAT_MODE=$(call own_word,1) FLAT_CORNER=$(call own_word,2) FLAT_GRADE=$(call own_word,3) \
	  FLAT_CONTROLLER='u_stagger.*' \
	  FLAT_SDC=$(call own_sdc,top,$(call own_word,1),$(call own_word,3)) \
	  FLAT_LEFS='$(OWN_LEFS)' FLAT_LIBS='$(OWN_LIBS_bank_$(call own_word,2))' \
	  FLAT_TOP_NETLIST=$(OWN_NETLIST_top) FLAT_TOP_SPEF=$(OWN_SPEF_top_$(call own_word,2)) \
	  FLAT_BANK_NETLIST=$(OWN_NETLIST_bank) FLAT_BANK_SPEF=$(OWN_SPEF_bank_$(call own_word,2)))

.PHONY: $(FLAT_RUNS)

# ===============================================================
# Split of the clock's path at the banks' pins
# ===============================================================
# A record, not a check: the clock's arrival at each bank's pin at each
# corner, from the top's sign-off netlist and parasitics with the bank's
# timing models
SPLIT_CORNERS := slow typical fast
SPLIT_RUNS    := $(SPLIT_CORNERS:%=clock-split-%)
SPLIT_SPEF_slow    := SS
SPLIT_SPEF_typical := TT
SPLIT_SPEF_fast    := FF

clock-split:
	$(MAKE) --no-print-directory -k $(SPLIT_RUNS)

$(SPLIT_RUNS): clock-split-%:
	@mkdir -p $(OWN_BUILD)/clock_split
	SPLIT_CORNER=$(SPLIT_SPEF_$*) SPLIT_NETLIST=$(OWN_NETLIST_top) SPLIT_SPEF=$(OWN_SPEF_top_$*) \
	  SPLIT_SDC=$(call own_sdc,top,func) SPLIT_LIBS='$(OWN_LIBS_top_$*)' \
	  $(PNR_EXE) -no_init -no_splash -exit -threads 2 $(FLOW_ROOT)/scripts/clock_split.tcl \
	  > $(OWN_BUILD)/clock_split/$*.log 2>&1 || { tail -5 $(OWN_BUILD)/clock_split/$*.log; exit 1; }
	@grep '^split ' $(OWN_BUILD)/clock_split/$*.log

.PHONY: clock-split $(SPLIT_RUNS)

# The bank trunks stage by stage at each corner, with the wire, layers, vias
# and loads of each stage: a record of why the trunks differ, not a check.
TRUNK_RUNS := $(SPLIT_CORNERS:%=trunk-report-%)

trunk-report:
	$(MAKE) --no-print-directory -k $(TRUNK_RUNS)

$(TRUNK_RUNS): trunk-report-%:
	@mkdir -p $(OWN_BUILD)/trunk_report
	TRUNK_CORNER=$(SPLIT_SPEF_$*) TRUNK_ODB=$(OWN_ODB_top) TRUNK_SPEF=$(OWN_SPEF_top_$*) \
	  TRUNK_SDC=$(call own_sdc,top,func) TRUNK_LIBS='$(OWN_LIBS_top_$*)' \
	  $(PNR_EXE) -no_init -no_splash -exit -threads 2 $(FLOW_ROOT)/scripts/trunk_report.tcl \
	  > $(OWN_BUILD)/trunk_report/$*.log 2>&1 || { tail -5 $(OWN_BUILD)/trunk_report/$*.log; exit 1; }
	@grep '^trunk ' $(OWN_BUILD)/trunk_report/$*.log

.PHONY: trunk-report $(TRUNK_RUNS)

# ===============================================================
# Clock-tree slew
# ===============================================================
# One session for each level, mode and corner, named LEVEL-MODE-CORNER.
# The typical corner is measured too, since sign-off holds the registers'
# clock pins there.
SLEW_CORNERS := slow typical fast
SLEW_RUNS    := $(foreach level,$(OWN_LEVELS),$(foreach mode,$(OWN_MODES),$(foreach corner,$(SLEW_CORNERS), \
                  check-clock-slew-$(level)-$(mode)-$(corner))))

check-clock-slew:
	$(MAKE) --no-print-directory -k $(SLEW_RUNS)

$(SLEW_RUNS): check-clock-slew-%:
	$(call own_layout_run,$(OWN_BUILD)/clock_slew/$*.log,$(FLOW_ROOT)/scripts/check_clock_slew.tcl, \
	  SLEW_LEVEL=$(call own_word,1) SLEW_MODE=$(call own_word,2) SLEW_CORNER=$(call own_word,3) \
	  SLEW_ODB=$(OWN_ODB_$(call own_word,1)) \
	  SLEW_SDC=$(call own_sdc,$(call own_word,1),$(call own_word,2)) \
	  SLEW_SPEF=$(OWN_SPEF_$(call own_word,1)_$(call own_word,3)) \
	  SLEW_LIBS='$(OWN_LIBS_$(call own_word,1)_$(call own_word,3))')

.PHONY: $(SLEW_RUNS)

# Bad inputs
# Each case runs on the bank's final layout at the slow corner and must fail
# on exactly one check, its own: a mode without the limit, a limit that the
# tree cannot meet, and a clock that reaches no pin.
SLEW_CASES    := $(FLOW_ROOT)/tests/cases/clock_slew
SLEW_NEGATIVE := no_limit over_limit no_pins

check-clock-slew-negative:
	$(MAKE) --no-print-directory -k $(SLEW_NEGATIVE:%=clock-slew-negative-%)

clock-slew-negative-no_limit:   SLEW_EXPECTED = clk has a clock-path slew limit
clock-slew-negative-over_limit: SLEW_EXPECTED = clk slew at most 5 ps
clock-slew-negative-no_pins:    SLEW_EXPECTED = virtual_clk reaches 0 pins

$(SLEW_NEGATIVE:%=clock-slew-negative-%): clock-slew-negative-%:
	@mkdir -p $(OWN_BUILD)/clock_slew_negative
	@echo "check_clock_slew.tcl: $(SLEW_CASES)/$*.sdc"
	@SLEW_LEVEL=bank SLEW_MODE=$* SLEW_CORNER=slow SLEW_ODB=$(OWN_ODB_bank) SLEW_SDC=$(SLEW_CASES)/$*.sdc \
	  SLEW_SPEF=$(OWN_SPEF_bank_slow) SLEW_LIBS='$(OWN_LIBS_bank_slow)' \
	  $(PNR_EXE) -no_init -no_splash -exit -threads $(OWN_THREADS) $(FLOW_ROOT)/scripts/check_clock_slew.tcl \
	  > $(OWN_BUILD)/clock_slew_negative/$*.log 2>&1; \
	  status=$$?; grep -E '^FAIL ' $(OWN_BUILD)/clock_slew_negative/$*.log; \
	  test $$status -ne 0 && test "$$(grep -c '^FAIL ' $(OWN_BUILD)/clock_slew_negative/$*.log)" -eq 1 \
	    && grep -q '^FAIL  bank $* slow: $(SLEW_EXPECTED)' $(OWN_BUILD)/clock_slew_negative/$*.log

.PHONY: check-clock-slew-negative $(SLEW_NEGATIVE:%=clock-slew-negative-%)

# ===============================================================
# Bump feed points
# ===============================================================
# The top's sign-off includes the feed points of its bumps, which follow
# the die in the top's settings.
bumps: $(FLOW_ROOT)/signoff/pbc_top.bumps.toml

$(FLOW_ROOT)/signoff/pbc_top.bumps.toml: $(FLOW_ROOT)/scripts/bump_sources.py $(FLOW_ROOT)/flow/pbc_top/config.mk
	python3 $< --config $(FLOW_ROOT)/flow/pbc_top/config.mk --out $@

.PHONY: bumps

# ===============================================================
# Layout pictures
# ===============================================================
# OpenROAD draws the final DEF of each level at 0.1 um a pixel, and the
# picture is then scaled down to 256 colors. The two PNGs in doc/figures
# are generated by this target. Drawn at its final width, every wire
# would fill a whole pixel and the cells would not be drawn.
# The supplies, the three lowest metals and the names are hidden at both
# levels. The top also hides the banks' pins, whose supply stripes would
# cover the banks, and the bank hides M5, whose north-south bus wiring
# covers its whole logic column.
IMAGE_LEFS_bank  := $(OWN_LEFS)
IMAGE_LEFS_top   := $(OWN_LEFS) $(BANK_ABSTRACT)/pbc_bank.lef
IMAGE_HIDE       := Nets/Power Nets/Ground Misc/Instances/Names \
                    Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3
IMAGE_HIDE_bank  := $(IMAGE_HIDE) Layers/M5 Layers/V4 Layers/V5
IMAGE_HIDE_top   := $(IMAGE_HIDE) Misc/Instances/Pins
IMAGE_WIDTH_bank := 330
IMAGE_WIDTH_top  := 1200
IMAGE_SCALE      ?= magick

layout-images: $(OWN_LEVELS:%=layout-image-%)

$(OWN_LEVELS:%=layout-image-%): layout-image-%:
	@mkdir -p $(OWN_BUILD)/layout_image
	rm -f $(OWN_BUILD)/layout_image/$*.png
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(IMAGE_LEFS_$*)' IMAGE_DEF=$(call final_of,pbc_$*)/6_final.def \
	  IMAGE_HIDE='$(IMAGE_HIDE_$*)' IMAGE_RESOLUTION=0.1 IMAGE_PNG=$(OWN_BUILD)/layout_image/$*.png \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_HOOKS)/layout_image.tcl \
	  > $(OWN_BUILD)/layout_image/$*.log 2>&1 || { tail -20 $(OWN_BUILD)/layout_image/$*.log; exit 1; }
	$(IMAGE_SCALE) $(OWN_BUILD)/layout_image/$*.png -resize $(IMAGE_WIDTH_$*)x -strip -colors 256 \
	  PNG8:$(FLOW_ROOT)/doc/figures/pbc_$*_layout.png

# The ECO's area of the top, drawn from the final DEF: the cells, the used
# and free spares and the wiring of the changed nets alone.
ECO_AREA   := 148 262 180 282
ECO_AREA_LEFS := $(filter %_1x_220121a.lef,$(CELL_LEFS))

layout-image-eco: $(pbc_top_DIR)/id.done
	@mkdir -p $(OWN_BUILD)/layout_image
	python3 $(FLOW_ROOT)/scripts/eco_area.py --def $(ID_RESULTS)/6_final.def --lef $(ECO_AREA_LEFS) \
	  --moves $(ID_LIST) --nets $(ID_RESULTS)/6_0_eco_id_nets.txt --area $(ECO_AREA) --scale 40 \
	  -o $(OWN_BUILD)/layout_image/eco_area.mvg
	$(IMAGE_SCALE) -size 1280x800 mvg:$(OWN_BUILD)/layout_image/eco_area.mvg -strip -colors 256 \
	  PNG8:$(FLOW_ROOT)/doc/figures/pbc_top_id_area.png

layout-images: layout-image-eco

.PHONY: layout-images layout-image-eco $(OWN_LEVELS:%=layout-image-%)

# ===============================================================
# Endpoints between shift groups
# ===============================================================
# A record, not a check: the classes of endpoints that the 4 ns bound
# between group clocks covers in shift mode.
shift-endpoints:
	$(call own_layout_run,$(OWN_BUILD)/shift_endpoints.log,$(FLOW_ROOT)/scripts/shift_endpoints.tcl, \
	  SHIFT_LIBS='$(OWN_LIBS_top_slow)' SHIFT_ODB=$(OWN_ODB_top) \
	  SHIFT_SDC=$(FLOW_ROOT)/constraints/pbc_top_shift.sdc PLATFORM_DIR=$(ASAP7_DIR))
	grep '^shift_endpoints:' $(OWN_BUILD)/shift_endpoints.log

.PHONY: shift-endpoints
