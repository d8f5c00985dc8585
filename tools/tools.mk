# ---------------------------------------------------------------
# tools.mk: commands and options of the team's tools
# ---------------------------------------------------------------
TOOLS_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN       ?= gatesyn
LAYPNR        ?= /usr/local/bin/laypnr
POPPY         ?= poppy
EQCHECK       ?= eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
# The top's layout was closed at 6 threads, and its steps repeat exactly only
# at the count they ran with.
PNR_THREADS_pbc_top ?= 6
EQ_THREADS    ?= 8

# ===============================================================
# Layout
# ===============================================================
# The stock flow runs every layout step in laypnr, which reads OpenROAD's
# commands and Tcl.
PNR_EXE       := $(LAYPNR)

# Bounds of the bank's clock tree, in laypnr's own options of
# clock_tree_synthesis. The skew bound keeps the boundary registers well
# within 42 ps of their mean; a bound of 25 ps cost 60 ps of insertion at
# the slow corner. The slew aim at the register pins leaves room under the
# clock-path limit of 65 ps.
CTS_TOOL_ARGS_pbc_bank := -max_skew 40 -max_slew 60

# Bounds of the top's tree behind its taps. A skew bound of 20 ps gave the
# same tree as 40.
CTS_TOOL_ARGS_pbc_top  := -max_skew 40 -max_slew 60

# The bank's hold repair, after the tree and at global routing, pads only
# the ends that miss the margin. Without this laypnr keeps slack in hand at
# ends that meet it too, which took about 500 hold buffers at global
# routing.
HOLD_REPAIR_OPTIONS_pbc_bank := -hold_missed_only

# ===============================================================
# Synthesis
# ===============================================================
# $(call synthesize,DESIGN,OUT_DIR,SDC,RTL,RESETS,CELL_LIBS,MACRO_LIBS)
# The stages folder guides the equivalence check of later netlists.
define synthesize
	rm -rf $(2)/stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL='$(strip $(4))' \
	SYNTH_RESETS='$(5)' SYNTH_CELL_LIBS='$(strip $(6))' SYNTH_MACRO_LIBS='$(strip $(7))' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) --run-record $(2)/synth.run.json $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
endef

# ===============================================================
# Simulation
# ===============================================================
POPPY_SIM      = $(POPPY) sim
POPPY_VERILATE = $(POPPY) verilate

# ===============================================================
# Equivalence of the bank's last CI netlist with its RTL
# ===============================================================
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below. The scan
# outputs leave both designs: the reference ties them low, the stitched
# netlist will not. Only exit 0 is a pass.
EQ_BANK_DIR    = $(FLOW_BUILD)/pbc_bank/eqcheck
EQ_BANK_BUDGET ?= 1800

equiv-bank: gp-bank
	rm -rf $(EQ_BANK_DIR)
	mkdir -p $(EQ_BANK_DIR)/in
	$(GATESYN) ref --top pbc_bank $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQ_BANK_DIR)/in/reference.found \
	  -o $(EQ_BANK_DIR)/in/reference.v $(BANK_RTL) > $(EQ_BANK_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQ_BANK_DIR)/reference.log; exit 1; }
	cp -r $(FLOW_BUILD)/pbc_bank/synth/stages $(EQ_BANK_DIR)/in/stages
	python3 $(TOOLS_DIR)/eqcheck_job.py --design pbc_bank --clock clk --constant scan_en=0 \
	  --remove-output scan_out --budget $(EQ_BANK_BUDGET) --threads $(EQ_THREADS) \
	  --netlist $(call results_of,pbc_bank)/3_3_place_gp.v --dir $(EQ_BANK_DIR) \
	  $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib))
	cd "$$(realpath $(EQ_BANK_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; exit $$status

.PHONY: equiv-bank
